source flow/settings.tcl

# Every stage before this one times the functional mode. In shift mode scan_mode hands the register
# file to clk_core, whose registers there stand later than the clock's mean arrival, so the APB
# inputs and the scan inputs are repaired for hold in a session of their own with the shift
# constraints. Their functional paths have budgets of whole APB periods, which the hold cells
# leave intact.
set ::clock_tree_built 1
open_stage 12_detail_route 1 $corners $shift_sdc
set_routing_layers -signal $route_layers -clock $route_clock_layers
set report_dir $stage_dir/reports
file mkdir $report_dir

repair_routed_timing -hold_margin $hold_margin -skip_design -skip_antennas \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -output_drc $report_dir/route_drc_shift.rpt]

set antennas [check_antennas -report_file $report_dir/antennas_shift.rpt]
if {$antennas} {
    error "$antennas antenna violations after the shift repair"
}
check_wiring
report_worst_slack -min > $report_dir/shift_hold.rpt
report_tns -min >> $report_dir/shift_hold.rpt
foreach corner $corners {
    report_checks -corner $corner -path_delay min -format end -group_path_count 2000 > $report_dir/shift_hold_ends_$corner.rpt
}

save_stage 13_shift_repair
