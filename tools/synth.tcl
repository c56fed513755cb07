source flow/platform.tcl
set top bru_top
set lanes $::env(LANES)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
set_dont_use $dont_use_cells
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

# sources
# file list: one path a line from the repository root, # or // for comments, +incdir+ for include folders
set sources {}
set include_dirs {}
set list_file [open rtl/files.f]
foreach line [split [read $list_file] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dirs]} {
        lappend include_dirs {*}[split [string trimright $dirs +] +]
        continue
    }
    lappend sources $line
}
close $list_file
set include_options [concat {*}[lmap dir $include_dirs { list -include $dir }]]
read_rtl -top $top -parameter LANES=$lanes {*}$include_options {*}$sources

# registers stay as written, so that the register check and equivalence pair them by name
set_register_policy keep
set_keep_registers

# no register may hold its complement, or equivalence can't pair it
set_design_rules -same_polarity

# modules stay apart in the netlist's names only, so that cells can be counted by unit
set_keep_hierarchy -all -across -min_size 1500

# constants from tie cells of their own, so that scan outputs can be rewired one at a time
set_tie_cells -per_port

link_design $top
read_sdc -read_dir /opt/signoff constraints/bru_func.sdc

# gatesyn holds scan_mode only at its own pins, so clk_core still reaches the APB registers through
# the test clock mux; these paths of a clock that the mux does not pass in func are cut here alone
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_false_path -from $apb_inputs -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -to $apb_outputs

synthesize -effort high -stages $out/stages

write_netlist -flat -paths $out/$top.v
report_cell_usage > $out/cell_usage.rpt
report_cell_usage -flat > $out/cell_usage_flat.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/checks.rpt

# cells by unit, from the instance path up to its first u_ level
set counts [dict create]
set netlist [open $out/$top.v]
foreach line [split [read $netlist] "\n"] {
    if {![regexp {^\s+(\S+_ASAP7_75t_\S+|fake\S+)\s+\\?(\S+)} $line -> cell name]} continue
    set unit top
    set path {}
    foreach level [split $name ./] {
        lappend path $level
        if {[string match u_* $level]} {
            set unit [join $path .]
            break
        }
    }
    dict incr counts $unit
}
close $netlist
set report [open $out/unit_counts.txt w]
set total 0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-32s %8d" $unit [dict get $counts $unit]]
    incr total [dict get $counts $unit]
}
puts $report [format "%-32s %8d" total $total]
close $report
