source flow/settings.tcl

set ::clock_tree_built 1
open_stage 15_fill 1 $corners
set report_dir $stage_dir/reports
file mkdir $report_dir

# the DEF and netlist go out before extraction, which drops the router's patches
write_def $stage_dir/final.def
write_verilog -remove_cells $filler_masters $stage_dir/final.v
save_stage final

# reports on extracted wires
set_routing_layers -signal $route_layers -clock $route_clock_layers
drt::check_drc -output_file $report_dir/final_drc.rpt
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_worst_slack -max > $report_dir/final_wns.rpt
report_tns -max >> $report_dir/final_wns.rpt
report_worst_slack -min >> $report_dir/final_wns.rpt
report_tns -min >> $report_dir/final_wns.rpt
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/final_hold_$corner.rpt
    report_checks -corner $corner -path_delay max -format end -group_path_count 2000 > $report_dir/final_setup_ends_$corner.rpt
    report_checks -corner $corner -path_delay min -format end -group_path_count 2000 > $report_dir/final_hold_ends_$corner.rpt
}
report_clock_latency > $report_dir/final_latency.rpt
report_clock_skew >> $report_dir/final_latency.rpt
# limits with scan_en freed, as sign-off judges them: slews stop at a constant
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_checks.rpt
set_case_analysis 0 [get_ports scan_en]
report_design_area > $report_dir/final_area.rpt
report_cell_usage > $report_dir/final_cells.rpt
