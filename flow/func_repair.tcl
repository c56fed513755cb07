source flow/settings.tcl

# The shift session places its hold cells without sight of the functional setup paths, and one
# of them took 31 ps out of a residual adder's sum path, so the functional mode is repaired once
# more on extracted wires.
set ::clock_tree_built 1
open_stage 13_shift_repair 1 $corners
set_routing_layers -signal $route_layers -clock $route_clock_layers
set report_dir $stage_dir/reports
file mkdir $report_dir

# The earlier repairs leave a few FP32 adder paths within a few ps of the clock, where no size of
# the regular and low threshold cells gains more. This last repair may take the super-low
# threshold twins for them.
unset_dont_use [get_lib_cells *_ASAP7_75t_$eco_flavour]

repair_routed_timing -setup_margin $repair_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] -skip_antennas -all_gains \
    -route_args [list -output_drc $report_dir/route_drc_func.rpt]

# scan_en is held by case analysis in both modes, and slews stop at a constant, so no repair so far
# has seen its routed tree; sign-off judges its slew all the same, and on layout-18 the slew grew
# along the tree's chains of buffers to 4% (base) and 8% (north) over the limit at the SE pins. With
# the port freed (it has no input delay, so no path starts there) the limits of the tree are
# repaired on the extracted wires, with 5% of the limit in hand for the sign-off's own extraction.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -skip_hold -skip_antennas -rounds 1 \
    -design_args [list -slew_margin 5] \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -output_drc $report_dir/route_drc_scan_enable.rpt]
set_case_analysis 0 [get_ports scan_en]

set antennas [check_antennas -report_file $report_dir/antennas_func.rpt]
if {$antennas} {
    error "$antennas antenna violations after the functional repair"
}
check_wiring

save_stage 14_func_repair
