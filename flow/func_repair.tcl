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

set antennas [check_antennas -report_file $report_dir/antennas_func.rpt]
if {$antennas} {
    error "$antennas antenna violations after the functional repair"
}
check_wiring

save_stage 14_func_repair
