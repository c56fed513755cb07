source flow/settings.tcl

set ::clock_tree_built 1
open_stage 11_global_route 1 $corners
set_routing_layers -signal $route_layers -clock $route_clock_layers
set report_dir $stage_dir/reports
file mkdir $report_dir

# M2 end caps on the supply's V1 arrays
# The grid has no M2 rail, so each V1 array under an M5 strap ends in only 5 nm of M2, which the
# kit's rules do not count as an end cap, and a pin via on the next M2 track then stands 27 nm
# from it where 30 nm are needed (V1.S.3). M2 is carried 10 nm past the outer cuts along the rail
# before routing, as an M2 rail would be, so that the 27 nm of a capped cut applies.
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]
set v1 [[ord::get_db_tech] findLayer V1]
set m2_end_cap [dbu 0.010]
set caps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            set cuts {}
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $v1} {
                    lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {![llength $cuts]} continue
            lassign [$wire getViaXY] x y
            set x0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 0 }]]
            set y0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 1 }]]
            set x1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 2 }]]
            set y1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 3 }]]
            lappend caps [list $swire [expr {$x + $x0 - $m2_end_cap}] [expr {$y + $y0}] \
                [expr {$x + $x1 + $m2_end_cap}] [expr {$y + $y1}]]
        }
    }
}
foreach cap $caps {
    lassign $cap swire x0 y0 x1 y1
    odb::dbSBox_create $swire $m2 $x0 $y0 $x1 $y1 STRIPE
}
puts "M2 end caps on supply V1 arrays: [llength $caps]"

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $report_dir/antennas_routed.rpt]
if {$antennas} {
    error "$antennas antenna violations on the routed design"
}

# repair on extracted wires, routed again after each round
repair_routed_timing -setup_margin $repair_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] -skip_antennas -all_gains

detailed_route -output_drc $report_dir/route_drc_final.rpt -verbose 1
check_wiring

save_stage 12_detail_route
