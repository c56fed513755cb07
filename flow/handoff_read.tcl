source flow/settings.tcl

# One mode at one corner, timed either on the project's final database with the project's
# constraints, or in a fresh session from the hand-off views alone. The first writes the
# constraints as it holds them, and the second compares its port slacks with those of the first.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source $::env(HANDOFF_SOURCE)
set view_dir $::env(HANDOFF_DIR)
set work_dir $view_dir/work
set tag [dict get {slow SS fast FF} $corner]
set name ${source}_${mode}_$corner

set ::clock_tree_built 1
if {$source eq "project"} {
    read_libraries $corner
    read_db $stage_dir/final.odb
    set sdc constraints/bru_$mode.sdc
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $eco_lef $macro_lefs] {
        read_lef $lef
    }
    read_libraries $corner
    read_verilog $view_dir/$top.v
    link_design $top
    set sdc $view_dir/bru_${mode}_$tag.sdc
}
set_wire_values
read_spef $view_dir/${top}_$tag.spef
puts "handoff: reading $sdc"
read_sdc $sdc
puts "handoff: read $sdc"
read_spef $view_dir/${top}_$tag.spef
report_parasitic_annotation

# Constraints as this session holds them. The port budgets count from -reference_pin, the register
# clock pin nearest the mean clock arrival at this corner, which the sign-off procedure picks alike
# in its session of one corner. The written file needs no procedure to be read.
# early and late arrival of the clock's rising edge at a register clock pin, empty if it has none
proc clock_pin_arrival {clock pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return {}
    }
    if {[scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "arrival of $clock at $pin can't be read"
    }
    list $early $late
}

if {$source eq "project"} {
    write_sdc -no_timestamp -digits 4 $work_dir/bru_${mode}_${tag}_written.sdc
    set out [open $work_dir/reference_${mode}_$corner.rpt w]
    puts $out [format "%-8s %-6s %10s %10s  %s" clock corner mean_ps pin_ps reference_pin]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set pin [get_full_name [lindex [at_mean_arrival $clock] 3]]
        if {$pin eq ""} {
            error "no reference pin for $clock"
        }
        set arrival [clock_pin_arrival $clock $pin]
        if {![llength $arrival]} {
            error "no arrival of $clock at $pin"
        }
        set mean [mean_clock_arrival $clock]
        puts $out [format "%-8s %-6s %10.3f %10.3f  %s" $clock $corner $mean [expr {([tcl::mathop::+ {*}$arrival]) / 2}] $pin]
    }
    close $out
}

# the netlist's ports, for the abstract's check
if {$source eq "views"} {
    set out [open $work_dir/netlist_ports.txt w]
    puts $out [join [lsort [lmap port [get_ports *] { get_full_name $port }]] "\n"]
    close $out
}

# port slacks
set slack_file $work_dir/$name.slack
set out [open $slack_file w]
foreach {delay property} {max slack_max min slack_min} {
    puts $out [format "worst %s %.3f" $delay [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set slack [get_property $port $property]
        if {$slack eq "" || $slack >= 1e10} continue
        puts $out [format "%s %s %.3f" $delay [get_full_name $port] $slack]
    }
}
close $out

# insertion delays
# Each register's clock arrival is taken midway between early and late, as the port budgets take
# it. Macros and clock gates are no registers of the tree here.
# A register that the clock reaches only through a path that the mode's case analysis blocks has no
# rising arrival of it. It is left out and counted, with its name in the report.
proc clock_arrivals {clock pins skipped_name} {
    upvar $skipped_name skipped
    set found {}
    foreach pin $pins {
        set arrival [clock_pin_arrival $clock $pin]
        if {![llength $arrival]} {
            lappend skipped $pin
            continue
        }
        lassign $arrival early late
        lappend found [list $early $late [expr {($early + $late) / 2}]]
    }
    return $found
}

proc arrival_summary {arrivals} {
    set middles [lmap arrival $arrivals { lindex $arrival 2 }]
    list [llength $arrivals] \
        [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
        [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]] \
        [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]] \
        [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]
}

if {$source eq "project" && $mode eq "func"} {
    set port_inputs [get_ports {west_valid west_data[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
    set port_outputs [get_ports {west_ready east_valid east_data[*] apb_prdata[*] apb_pready apb_pslverr}]
    set port_cells [dict create]
    foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] [get_fanin -to $port_outputs -startpoints_only -only_cells]] {
        dict set port_cells [get_full_name $cell] 1
    }
    set out [open $work_dir/insertion_$corner.rpt w]
    puts $out [format "%-8s %-15s %6s %9s %9s %9s %9s" clock registers count mean_ps early_ps late_ps spread_ps]
    foreach clock {clk_core clk_apb} {
        set all_pins {}
        set port_pins {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro]} continue
            if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
            lappend all_pins [get_full_name $pin]
            if {[dict exists $port_cells [get_full_name $cell]]} {
                lappend port_pins [get_full_name $pin]
            }
        }
        foreach {group pins} [list all $all_pins ports $port_pins] {
            set skipped {}
            lassign [arrival_summary [clock_arrivals $clock $pins skipped]] count mean early late low high
            puts $out [format "%-8s %-15s %6d %9.3f %9.3f %9.3f %9.3f" $clock $group $count $mean $early $late [expr {$high - $low}]]
            if {$group eq "all"} {
                set all_skipped $skipped
            }
        }
        foreach pin $all_skipped {
            puts $out "$clock does not reach $pin in this mode"
        }
    }
    close $out
}

# the hand-off views against the project
if {$source eq "views"} {
    set tolerance 1.0
    proc read_slacks {path} {
        set file [open $path]
        set slacks [dict create]
        foreach line [split [string trim [read $file]] "\n"] {
            dict set slacks [lrange $line 0 1] [lindex $line 2]
        }
        close $file
        return $slacks
    }
    set project [read_slacks $work_dir/project_${mode}_$corner.slack]
    set views [read_slacks $slack_file]
    set worst 0.0
    set misses 0
    foreach key [lsort -unique [concat [dict keys $project] [dict keys $views]]] {
        if {![dict exists $project $key] || ![dict exists $views $key]} {
            puts "handoff: $key timed on one side only"
            incr misses
            continue
        }
        set difference [expr {abs([dict get $project $key] - [dict get $views $key])}]
        set worst [expr {max($worst, $difference)}]
        if {$difference > $tolerance} {
            puts "handoff: $key [dict get $project $key] ps with the project's constraints, [dict get $views $key] ps from the views"
            incr misses
        }
    }
    puts [format "handoff: %d slacks compared, largest difference %.3f ps, %d beyond %.1f ps" [dict size $views] $worst $misses $tolerance]
    if {$misses} {
        error "handoff: the views' timing differs from the project's"
    }
}
