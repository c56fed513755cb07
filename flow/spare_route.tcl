source flow/settings.tcl

# Scratch session for the spare ties. Every start net is turned into special wiring with its own
# shapes, so that the router sees it as fixed and can neither move nor repair it, and only the tie
# nets are routed. Their wiring is then copied into the database of the placement stage. The
# session starts from the DEF, because the router stops on a database read back from an .odb.
foreach lef [concat [list $tech_lef] $cell_lefs [list $eco_lef] $macro_lefs] {
    read_lef $lef
}
read_def $stage_dir/spare_placed.def

set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# start nets held as special wiring
set shape [odb::dbShape]
set held 0
set held_shapes 0
set ties {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[string match spare_* [$net getName]]} {
        lappend ties $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held $held start nets ($held_shapes shapes) as special wiring; [llength $ties] tie nets to route"

set_routing_layers -signal $route_layers -clock $route_clock_layers
# the scratch session has no timing views, so no net is routed as critical
global_route -critical_nets_percentage 0 -congestion_report_file $report_dir/spare_congestion.rpt -verbose
detailed_route -output_drc $report_dir/spare_route_drc.rpt -verbose 1

# every tie net routed, and nothing else
set unrouted {}
foreach net $ties {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "tie nets left unrouted: $unrouted"
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![string match spare_* [$net getName]] && [$net getWire] ne "NULL"} {
        error "the router wired the held net [$net getName]"
    }
}

write_def $stage_dir/spare_scratch.def
