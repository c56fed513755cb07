source flow/settings.tcl

# Trial metal-only change on a copy of the spare layout, which alters no function: a spare NAND2
# as an extra load on a live net, its output open, and a spare flop on a clock leaf, its D still
# tied and its output open. The three touched nets lose their wires and are routed again.
set ::clock_tree_built 1
read_libraries slow
read_db $::env(TRIAL_START_DB)
source $::env(TRIAL_PICK)

set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$object eq "NULL"} {
        error "no [string tolower $kind] $name"
    }
    return $object
}

set gate [find_object Inst $trial_gate]
set flop [find_object Inst $trial_flop]
set live [find_object Net $trial_live_net]
set leaf [find_object Net $trial_leaf]
set tie [[$gate findITerm A] getNet]

# the used pins leave the tie net for the live net and the clock leaf
foreach object [list $gate $flop $tie] {
    $object setDoNotTouch 0
}
[$gate findITerm A] disconnect
[$gate findITerm A] connect $live
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $leaf

set touched [list $tie $live $leaf]
set names [open $stage_dir/trial_nets.txt w]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $names [$net getName]
}
close $names

set report [open $report_dir/spare_trial.rpt w]
puts $report "cluster $trial_cluster, $trial_density start cells within the density window"
puts $report "[$gate getName]/A on [$live getName], driven by $trial_live_driver"
puts $report "[$flop getName]/CLK on [$leaf getName], nearest register $trial_leaf_register"
puts $report "nets rerouted [llength $touched]: [lmap net $touched { $net getName }]"
close $report

write_def $stage_dir/trial_placed.def
save_stage 1_trial
