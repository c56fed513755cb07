source flow/settings.tcl

# The abstract and both timing views, linked as one instance in an empty top, against the ports of
# the hand-off netlist. Every signal pin must stand in all four with the same name.
set view_dir $::env(HANDOFF_DIR)
set work_dir $view_dir/work

read_lef $tech_lef
read_lef $view_dir/$top.lef
define_corners slow fast
read_liberty -corner slow $view_dir/${top}_SS.lib
read_liberty -corner fast $view_dir/${top}_FF.lib

set wrapper [open $work_dir/wrapper.v w]
puts $wrapper "module ${top}_wrapper;\n  $top u_block ();\nendmodule"
close $wrapper
read_verilog $work_dir/wrapper.v
link_design ${top}_wrapper

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "handoff: the abstract has no $top"
}
set lef_pins [lsort [lmap term [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { list [$term getSigType] [$term getName] }] {^(POWER|GROUND) }] { lindex $term 1 }]]

set liberty_pins {}
foreach library {SS FF} {
    set cell [get_lib_cells ${top}_$library/$top]
    set pins {}
    foreach port [get_lib_pins -of_objects $cell] {
        lappend pins [get_name $port]
    }
    dict set liberty_pins $library [lsort $pins]
}

set file [open $work_dir/netlist_ports.txt]
set netlist_ports [lsort [split [string trim [read $file]] "\n"]]
close $file

set instance_pins [lsort [lmap pin [get_pins u_block/*] { string range [get_full_name $pin] [string length u_block/] end }]]

puts "handoff: abstract [llength $lef_pins] signal pins, netlist [llength $netlist_ports] ports, linked instance [llength $instance_pins] pins"
set misses 0
foreach {view pins} [list "SS timing view" [dict get $liberty_pins SS] "FF timing view" [dict get $liberty_pins FF] "linked instance" $instance_pins "abstract" $lef_pins] {
    if {$pins ne $netlist_ports} {
        set missing [lmap port $netlist_ports { expr {$port in $pins ? [continue] : $port} }]
        set extra [lmap pin $pins { expr {$pin in $netlist_ports ? [continue] : $pin} }]
        puts "handoff: $view differs from the netlist: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
        incr misses
    }
}
if {$misses} {
    error "handoff: the abstract or the timing views don't match the netlist"
}
puts "handoff: abstract, timing views and netlist agree on every pin"
