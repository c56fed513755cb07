source flow/settings.tcl

open_stage 9_placed 1 $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# macro clock gates
# The tree builder would put each macro's gate on a tree of its own, clocked well ahead of the
# registers that talk to the macro. The gates' clock pins are taken off before the tree and hung on
# its leaves after.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "" || [[$gate getMaster] getName] ne $macro_gate_cell} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a $macro_gate_cell"
        }
        set gate_clock [$gate findITerm CLK]
        lappend macro_gates [list $gate $iterm [[$gate_clock getNet] getName]]
        $gate_clock disconnect
    }
}
puts "macro clock gates taken off: [llength $macro_gates]"

# root at the centre of the core
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set root [insert_buffer -buffer_cell $clock_root_buffer -net [get_nets clk_core] \
    -location [list $centre_x $centre_y] -buffer_name clk_core_root -net_name clk_core_root]
set_dont_touch $root
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# macro gates onto the nearest leaf of the tree below their own clock net
proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc leaf_nets {net_name} {
    global block
    set leaves {}
    set open [list [$block findNet $net_name]]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend open [$output getNet]
                    }
                }
            } elseif {[is_register $inst]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# a leaf is as near as the nearest register that its wire already reaches
proc leaf_distance {net x y} {
    set nearest -1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} continue
        lassign [$iterm getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

proc leaf_feed {leaf} {
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return $leaf
}

# a place in the channel that the clock pin faces, clear of the macro's halo
proc beside_pin {iterm} {
    global macro_halo
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    if {$x > [microns [expr {([$box xMin] + [$box xMax]) / 2}]]} {
        set x [expr {$x + $macro_halo + 0.5}]
    } else {
        set x [expr {$x - $macro_halo - 2.0}]
    }
    return [list $x $y]
}

# Each gate stands beside its macro clock pin, fed from the leaf whose registers lie nearest, so that
# the leaf's wire to it stays light and the macro is clocked with those registers.
set leaves_of [dict create]
set index -1
foreach entry $macro_gates {
    incr index
    lassign $entry gate iterm net_name
    if {![dict exists $leaves_of $net_name]} {
        dict set leaves_of $net_name [leaf_nets $net_name]
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_of $net_name] {
        set distance [leaf_distance $leaf $x $y]
        if {$distance < 0} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of $net_name for [$gate getName]"
    }

    # the gate stands in for the leaf's own buffer, so it hangs on the net that feeds the leaf
    set feed [leaf_feed $best]
    [$gate findITerm CLK] connect $feed
    lset macro_gates $index [list $gate $iterm $net_name $feed $best]
    lassign [beside_pin $iterm] gate_x gate_y
    $gate setLocation [dbu $gate_x] [dbu [expr {$gate_y - $row_height / 2}]]
    $gate setPlacementStatus PLACED
    puts [format "%-44s on %s, beside %s, %.1f um from its registers" [$gate getName] [$feed getName] \
        [$best getName] [microns $best_distance]]
}
detailed_placement

# middle of the early and late arrival of the clock's rising edge at a pin, at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival of clk_core at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc driver_output {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# scan chains by clock leaf
# The chains were stitched by location before the tree existed, so neighbours on a chain often sit
# on different leaves, and each such hop needs hold cells on its scan input. They are stitched
# again over the same strips, with the flops of each leaf kept together.
set scan_in_nets {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm Y] getNet]
        }
    }
    lappend scan_in_nets $net
}

# the input that each chain's last flop drives on its way to scan_out
# Placement repair may give the last flop's functional loads and scan_out one buffer tree, so the
# walk stops at the first buffer whose input net serves anything else, and only that buffer moves
# to the new end.
set scan_out_inputs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set input ""
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan_out\[$chain\] has no driver"
        }
        if {[string match $scan_flop_pattern [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set net [$input getNet]
        if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0} break
    }
    if {$input eq ""} {
        error "scan_out\[$chain\] has no buffer behind its port"
    }
    lappend scan_out_inputs $input
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $leaf $inst]
    [$inst findITerm SI] disconnect
}
set count [llength $flops]

# flops of one leaf in a row, the leaves in order of their mean height
proc leaf_order {entries direction} {
    set sums [dict create]
    foreach entry $entries {
        lassign $entry x y leaf
        dict set sums $leaf [expr {[dict exists $sums $leaf] ? [dict get $sums $leaf] + $y : $y}]
        dict incr sizes $leaf
    }
    set keyed {}
    foreach entry $entries {
        set leaf [lindex $entry 2]
        lappend keyed [concat [expr {[dict get $sums $leaf] / [dict get $sizes $leaf]}] $entry]
    }
    set keyed [lsort $direction -integer -index 2 $keyed]
    set keyed [lsort $direction -index 3 $keyed]
    set keyed [lsort $direction -real -index 0 $keyed]
    lmap entry $keyed { lindex $entry 4 }
}

set flops [lsort -integer -index 0 $flops]

# A chain's first and last flops are port registers of the scan ports, and sign-off holds every
# port register's clock to the registers' mean arrival. Each chain therefore starts at the leaf
# group, in its own cyclic order, that puts both of its ends nearest that mean.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
# The flops of the APB domain carry no clk_core arrival in function mode, and a chain must neither
# start nor end on one, since the scan ports are timed against clk_core and the crossing's bound
# would then hold a scan path.
set leaf_arrival [dict create]
set arrival_sum 0.0
set arrival_count 0
foreach entry $flops {
    lassign $entry x y leaf inst
    if {![dict exists $leaf_arrival $leaf]} {
        if {[catch {clock_arrival [get_pins [$inst getName]/CLK]} arrival]} {
            set arrival ""
        }
        dict set leaf_arrival $leaf $arrival
    }
    set arrival [dict get $leaf_arrival $leaf]
    if {$arrival ne ""} {
        set arrival_sum [expr {$arrival_sum + $arrival}]
        incr arrival_count
    }
}
set mean_arrival [expr {$arrival_sum / $arrival_count}]
foreach leaf [dict keys $leaf_arrival] {
    if {[dict get $leaf_arrival $leaf] eq ""} {
        dict set leaf_arrival $leaf 1e9
    }
}
puts [format "mean clk_core arrival of the scan flops %.1f ps" $mean_arrival]

proc leaf_of {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc rotate_to_mean {order} {
    global leaf_arrival mean_arrival
    set starts {0}
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[leaf_of [lindex $order $index]] ne [leaf_of [lindex $order [expr {$index - 1}]]]} {
            lappend starts $index
        }
    }
    set best 0
    set best_cost ""
    foreach start $starts {
        set first [dict get $leaf_arrival [leaf_of [lindex $order $start]]]
        set last [dict get $leaf_arrival [leaf_of [lindex $order [expr {($start - 1) % [llength $order]}]]]]
        set cost [expr {max(abs($first - $mean_arrival), abs($last - $mean_arrival))}]
        if {$best_cost eq "" || $cost < $best_cost - 1e-6} {
            set best $start
            set best_cost $cost
        }
    }
    concat [lrange $order $best end] [lrange $order 0 [expr {$best - 1}]]
}

set hops 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $count / $scan_chain_count}]
    set last [expr {($chain + 1) * $count / $scan_chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [leaf_order [lrange $strip 0 [expr {$half - 1}]] -increasing] \
        [leaf_order [lrange $strip $half end] -decreasing]]
    set order [rotate_to_mean $order]

    # no chain may end on a synchronizer's first stage, whose output would reach scan_out
    set end [expr {[llength $order] - 1}]
    set swap $end
    while {[regexp $sync_first_stage_regexp [[lindex $order $swap] getName]]} {
        incr swap -1
    }
    if {$swap != $end} {
        set moved [lindex $order $swap]
        set order [lreplace $order $swap $swap [lindex $order $end]]
        set order [lreplace $order $end $end $moved]
    }

    set previous [lindex $scan_in_nets $chain]
    set previous_leaf ""
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName].scan_out"]
            [$inst findITerm QN] connect $previous
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} {
            incr hops
        }
        set previous_leaf $leaf
    }
    set input [lindex $scan_out_inputs $chain]
    $input disconnect
    $input connect $previous
    puts [format "chain %d: %d flops, from %s (%.1f ps) to %s (%.1f ps)" $chain [llength $order] \
        [[lindex $order 0] getName] [dict get $leaf_arrival [leaf_of [lindex $order 0]]] \
        [[lindex $order end] getName] [dict get $leaf_arrival [leaf_of [lindex $order end]]]]
}
puts "scan chains stitched again by leaf: [expr {$hops - $scan_chain_count}] hops between leaves"

# buffers that drove scan inputs alone
set removed 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getBTerms] ne ""} continue
    if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}
puts "buffers left without a load: $removed removed"

# port budgets now count from the tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc

# A gate is slower than the buffer that it replaces, so a macro pin can trail its registers' leaf
# by most of a tree level. Such a gate moves up to the net that feeds its own, where the macro pin
# lands nearer its registers. Gates that trail by less stay, because the upper nets run far and a
# gate's wire on them slows every leaf below (one such net took 130 ps where its level took 40).
set raised 0
foreach entry $macro_gates {
    lassign $entry gate iterm net_name feed best
    set leaf_arrivals {}
    foreach sink [$best getITerms] {
        if {![$sink isInputSignal] || ![is_register [$sink getInst]]} continue
        lappend leaf_arrivals [clock_arrival [sta_pin $sink]]
    }
    set leaf_arrival [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
    set lag [expr {[clock_arrival [sta_pin $iterm]] - $leaf_arrival}]
    if {![string match BUF* [[[[driver_output $feed] getInst] getMaster] getName]]} continue
    set parent [leaf_feed $feed]
    set level [expr {[clock_arrival [sta_pin [driver_output $feed]]] - [clock_arrival [sta_pin [driver_output $parent]]]}]
    if {$lag > $level / 2} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $parent
        incr raised
        puts [format "%-44s up to %s, %.1f ps behind its leaf, %.1f ps a level" [$gate getName] [$parent getName] $lag $level]
    }
}
puts "macro gates raised a level: $raised"
foreach entry $macro_gates {
    set_dont_touch [get_cells [[lindex $entry 0] getName]]
}
estimate_parasitics -placement

report_clock_latency > $report_dir/cts_latency.rpt
report_clock_skew >> $report_dir/cts_latency.rpt
report_worst_slack -max > $report_dir/cts_before_repair.rpt
report_worst_slack -min >> $report_dir/cts_before_repair.rpt

repair_timing -setup -setup_margin $repair_setup_margin -max_passes $repair_max_passes
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $report_dir/cts_latency_repaired.rpt
report_clock_skew >> $report_dir/cts_latency_repaired.rpt
report_worst_slack -max > $report_dir/cts_wns.rpt
report_tns -max >> $report_dir/cts_wns.rpt
report_worst_slack -min >> $report_dir/cts_wns.rpt
report_tns -min >> $report_dir/cts_wns.rpt
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/cts_hold_$corner.rpt
}
report_design_area > $report_dir/cts_area.rpt

save_stage 10_clock_tree
