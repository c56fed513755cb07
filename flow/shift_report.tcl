source flow/settings.tcl

# shift-mode hold on the final wires, after the functional repair that follows the shift repair
set ::clock_tree_built 1
open_stage final 1 $corners $shift_sdc
set_routing_layers -signal $route_layers -clock $route_clock_layers
set report_dir $stage_dir/reports
extract_parasitics -ext_model_file $extraction_rules -for_timing

report_worst_slack -min > $report_dir/shift_hold.rpt
report_tns -min >> $report_dir/shift_hold.rpt
foreach corner $corners {
    report_checks -corner $corner -path_delay min -format end -group_path_count 2000 > $report_dir/shift_hold_ends_$corner.rpt
}

save_stage final_shift
