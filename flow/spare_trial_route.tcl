source flow/settings.tcl

# the trial's rerouted nets, copied from the scratch session
open_stage 1_trial
set block [ord::get_db_block]
set report_dir $stage_dir/reports
source $stage_dir/trial_wiring.tcl

set names [open $stage_dir/trial_nets.txt]
set touched [split [string trim [read $names]] "\n"]
close $names
if {$tie_nets_wired != [llength $touched]} {
    error "$tie_nets_wired of the [llength $touched] touched nets have wiring from the scratch session"
}

set antennas [check_antennas -report_file $report_dir/trial_antennas.rpt]
if {$antennas} {
    error "$antennas antenna violations on the touched nets"
}
check_wiring
check_placement -verbose

save_stage 15_fill
