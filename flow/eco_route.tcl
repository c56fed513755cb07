source flow/settings.tcl

set ::clock_tree_built 1
open_stage 1_patch 1 $corners
set_routing_layers -signal $route_layers -clock $route_clock_layers
set report_dir $stage_dir/reports
file mkdir $report_dir

# the router keeps the start wiring and routes the nets whose wires the patch took away
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antennas} {
    error "$antennas antenna violations on the routed ECO"
}
check_wiring

filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage 15_fill
