source flow/settings.tcl

# Macro clock arrival against the register mean, and the clock-gating checks of the macro gates,
# at one corner of one database.
set corner $::env(MACRO_CLOCKS_CORNER)
set database $::env(MACRO_CLOCKS_DB)
set report $::env(MACRO_CLOCKS_REPORT)

# clocks are ideal before the tree
set ::clock_tree_built [expr {![string match *9_placed.odb $database]}]
read_libraries $corner
read_db $database
read_sdc $func_sdc
set_wire_values
if {[string match *final.odb $database]} {
    set_routing_layers -signal $route_layers -clock $route_clock_layers
    extract_parasitics -ext_model_file $extraction_rules -for_timing
} else {
    estimate_parasitics -placement
}

proc clock_pin_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "arrival of clk_core at $pin can't be read"
    }
    expr {($early + $late) / 2}
}

set out [open $report w]
if {$::clock_tree_built} {
    # register mean
    # registers that clk_core reaches only through the test clock mux have no arrival in func
    set middles {}
    set cut_off 0
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $macro_masters} continue
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
        set middle [clock_pin_arrival [get_full_name $pin]]
        if {$middle eq ""} {
            incr cut_off
            continue
        }
        lappend middles $middle
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]

    # macro clock pins by master
    puts $out "corner $corner, database [file tail $database], clk_core register mean [format %.1f $mean] ps over [llength $middles] registers ($cut_off without an arrival in func)"
    puts $out [format "%-20s %5s %9s %9s %9s" master pins low_ps mean_ps high_ps]
    set macro_pins 0
    set by_master [dict create]
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] ni $macro_masters} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin name] ni $macro_clock_pins} continue
            set middle [clock_pin_arrival [get_full_name $pin]]
            if {$middle eq ""} {
                error "no arrival of clk_core at [get_full_name $pin]"
            }
            dict lappend by_master [get_property $cell ref_name] [expr {$middle - $mean}]
            incr macro_pins
        }
    }
    set all {}
    dict for {master offsets} $by_master {
        lappend all {*}$offsets
        puts $out [format "%-20s %5d %9.1f %9.1f %9.1f" $master [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
            [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets]]
    }
    puts $out [format "%-20s %5d %9.1f %9.1f %9.1f" all $macro_pins [tcl::mathfunc::min {*}$all] \
        [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all]]
    if {$macro_pins != 54} {
        error "found $macro_pins macro clock pins, expected 54"
    }
} else {
    puts $out "corner $corner, database [file tail $database], clocks ideal before the tree"
}

# clock-gating checks at the macro gates
set enables [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == $macro_gate_cell" *clock_gate.u_cell] \
    -filter "name == ENA"]
puts $out "macro gates [llength $enables]"
if {[llength $enables]} {
    foreach property {slack_max slack_min} {
        set worst ""
        set worst_pin ""
        foreach pin $enables {
            set slack [get_property $pin $property]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin [get_full_name $pin]
            }
        }
        puts $out [format "gating %s worst %.1f ps at %s" [dict get {slack_max setup slack_min hold} $property] $worst $worst_pin]
    }
}
close $out
