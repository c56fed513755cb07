source flow/settings.tcl

# Slack of the paths into and out of the ECO's new and changed registers, one corner a session:
# setup at the slow corner and hold at the fast corner, in the functional mode.
set ::clock_tree_built 1
set corner $::env(PATHS_CORNER)
open_stage final 1 $corner
set_routing_layers -signal $route_layers -clock $route_clock_layers
extract_parasitics -ext_model_file $extraction_rules -for_timing
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set report [open $stage_dir/reports/eco_paths_$corner.rpt w]
puts $report "# $delay paths at the $corner corner, functional mode: register, pin, direction, slack (ps)"
foreach register {u_reduce.east_not_finite u_regs.error_gradient_not_finite u_regs.status_clear_gradient u_regs.snapshot[1]} {
    set instance ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$register\$" [string map {\\ ""} [$inst getName]]] == 0} {
            set instance [$inst getName]
        }
    }
    if {$instance eq ""} {
        error "no register $register"
    }
    foreach pin {D SI} {
        set paths [find_timing_paths -path_delay $delay -to [get_pins "$instance/$pin"]]
        foreach path $paths {
            puts $report "$register $pin in [format %.2f [get_property $path slack]]"
        }
    }
    set paths [find_timing_paths -path_delay $delay -from [get_pins "$instance/CLK"]]
    foreach path $paths {
        puts $report "$register QN out [format %.2f [get_property $path slack]] to [get_full_name [get_property $path endpoint]]"
    }
}
close $report
