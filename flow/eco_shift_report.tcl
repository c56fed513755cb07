source flow/settings.tcl

# Shift-mode hold of an ECO layout, one corner a session. With both corners in one session the
# shift clock, which reaches the APB side through the test clock mux, takes the slow corner's
# latency up to the mux at the fast corner too, and new paths from inputs to APB-side flops then
# read some 30 ps worse at the fast corner than sign-off, which times one corner at a time.
set ::clock_tree_built 1
set corner $::env(SHIFT_CORNER)
open_stage final 1 $corner $shift_sdc
set_routing_layers -signal $route_layers -clock $route_clock_layers
set report_dir $stage_dir/reports
extract_parasitics -ext_model_file $extraction_rules -for_timing

report_worst_slack -min > $report_dir/shift_hold_$corner.rpt
report_tns -min >> $report_dir/shift_hold_$corner.rpt
report_checks -path_delay min -format end -group_path_count 2000 > $report_dir/shift_hold_ends_$corner.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $report_dir/shift_hold_paths_$corner.rpt
