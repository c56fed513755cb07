source flow/settings.tcl

# spare groups on the free sites of the routed ECO 1 database, at the places that
# scripts/spare_plan.py found; nothing else is placed, moved or resized
set ::clock_tree_built 1
read_libraries slow
read_db $::env(SPARE_START_DB)
source $::env(SPARE_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

remove_fillers

# start cells locked while the spares go in
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# spare cells, in the orientation of their rows
set orients {N R0 FS MX FN MY S R180}
foreach cell $spare_cells {
    lassign $cell name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# each group's inputs on its own TIELO; outputs and the TIEHI stay open
foreach tie $spare_ties {
    lassign $tie tie_name net_name pins
    set net [odb::dbNet_create $block $net_name]
    [[$block findInst $tie_name] findITerm L] connect $net
    foreach pin $pins {
        lassign [split $pin /] inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "no pin $pin"
        }
        $iterm connect $net
    }
}
global_connect

# no later repair may take or resize a spare
foreach cell $spare_cells {
    [$block findInst [lindex $cell 0]] setDoNotTouch 1
}
foreach tie $spare_ties {
    [$block findNet [lindex $tie 1]] setDoNotTouch 1
}
check_placement -verbose

dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
}

set report [open $report_dir/spare_place.rpt w]
puts $report "spare cells [llength $spare_cells]"
puts $report "tie nets [llength $spare_ties]"
close $report

write_def $stage_dir/spare_placed.def
save_stage 1_place
