source flow/settings.tcl

open_stage 8_scan_stitch 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $stage_dir/reports
file mkdir $report_dir
estimate_parasitics -placement

# scan_en is constant in both modes, which would leave its port and net unbuffered; it is freed
# while the ports are buffered and the design rules repaired, so that it gets its buffer tree.
# Later repairs pass over a port net under case analysis, so the tree is built here with a tenth
# of the slew limit in hand for the routed wires (north's ended 1.2% over the limit without).
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $repair_setup_margin -max_passes $repair_max_passes
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $report_dir/placed_wns.rpt
report_tns >> $report_dir/placed_wns.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/placed_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $report_dir/placed_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_checks.rpt
report_design_area > $report_dir/placed_area.rpt
report_cell_usage > $report_dir/placed_cells.rpt

save_stage 9_placed
write_def $stage_dir/placed.def
write_verilog $stage_dir/placed.v
