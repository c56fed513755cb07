source flow/settings.tcl

# Slack of the paths that the trial touches, one corner a session: through the live net, and from
# and to the registers of the clock leaf.
set ::clock_tree_built 1
set corner $::env(PATHS_CORNER)
source $::env(TRIAL_PICK)
open_stage final 1 $corner
set_routing_layers -signal $route_layers -clock $route_clock_layers
extract_parasitics -ext_model_file $extraction_rules -for_timing

proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

set registers {}
foreach pin [get_pins -of_objects [get_nets $trial_leaf]] {
    if {[get_property $pin direction] eq "input" && ![string match spare_* [get_full_name $pin]]} {
        lappend registers [get_cells -of_objects $pin]
    }
}
set report [open $::env(PATHS_REPORT) w]
puts $report "# $corner corner, functional mode, worst slack (ps)"
foreach delay {max min} {
    puts $report "through $trial_live_net $delay [worst $delay -through [get_nets $trial_live_net]]"
    puts $report "from the registers of $trial_leaf ([llength $registers]) $delay [worst $delay -from $registers]"
    puts $report "to the registers of $trial_leaf ([llength $registers]) $delay [worst $delay -to $registers]"
}
close $report
