source flow/settings.tcl

# tie wiring from the scratch session into the placement stage's database, then fill
open_stage 1_place
set block [ord::get_db_block]
set report_dir $stage_dir/reports
source $stage_dir/spare_ties.tcl

set tie_nets [lsearch -all -inline -glob [lmap net [$block getNets] { $net getName }] spare_*]
if {$tie_nets_wired != [llength $tie_nets]} {
    error "$tie_nets_wired of [llength $tie_nets] tie nets have wiring from the scratch session"
}

set antennas [check_antennas -report_file $report_dir/spare_antennas.rpt]
if {$antennas} {
    error "$antennas antenna violations on the tie nets"
}
check_wiring

filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage 15_fill
