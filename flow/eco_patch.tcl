source flow/settings.tcl

# functional ECO on the routed start database: the cones of scripts/eco_cones.py are copied in,
# the dead gates swept, and only the new cells placed
set ::clock_tree_built 1
# the session times only the clock leaves' late arrivals at the fast corner, which bound hold
read_libraries fast
read_db $::env(ECO_START_DB)
read_sdc $func_sdc
set_wire_values
set_dont_use $dont_use_cells
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set log [open $report_dir/eco_patch.rpt w]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}

proc new_net {} {
    set name "eco1_net_[incr ::net_count]"
    return [odb::dbNet_create $::block $name]
}

proc new_inst {master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master "eco1_cell_[incr ::cell_count]"]
    lappend ::added $inst
    return $inst
}

proc loads {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set net_count 0
set cell_count 0
set added {}
set changed_nets {}

# start cells and their places
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts $log "start cells: [dict size $start_places]"

global_route -start_incremental

# cone inputs
# A read input is taken after its hold buffers and input buffer, where the other read inputs' logic
# taps it. The one input read for the first time gets an input buffer of its own under its pin.
set net_map [dict create]
set new_flop_names [lmap flop $eco_flops { if {[lindex $flop 1] eq ""} { lindex $flop 0 } else continue }]
foreach edge $eco_edges {
    lassign $edge name kind ref pin
    switch $kind {
        register - cell {
            if {$ref in $new_flop_names} continue
            set net [[[find_inst $ref] findITerm $pin] getNet]
        }
        port {
            set port_net [[$block findBTerm $ref] getNet]
            set net $port_net
            while {[llength [loads $net]] == 1} {
                set sink [lindex [loads $net] 0]
                if {![string match BUF* [[[$sink getInst] getMaster] getName]]} break
                set net [[[$sink getInst] findITerm Y] getNet]
            }
            if {[llength [loads $net]] == 0} {
                set buffer [new_inst BUFx2_ASAP7_75t_R]
                $buffer rename "eco1_input_[regsub -all {\W} $ref _]"
                set pin_box [[lindex [[$block findBTerm $ref] getBPins] 0] getBBox]
                $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [dbu 1.0]}]
                [$buffer findITerm A] connect $port_net
                set net [new_net]
                [$buffer findITerm Y] connect $net
                lappend changed_nets [$port_net getName]
                puts $log "input buffer [$buffer getName] on $ref"
            }
        }
        default {
            error "cone input $name of kind $kind"
        }
    }
    dict set net_map $name $net
}

# new flops, and the changed flops' data pins
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name release_name master pins outputs peers
    if {$release_name eq ""} {
        regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master -> flavour
        set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
        lappend added $inst
        foreach {pin net_name} $outputs {
            set net [new_net]
            [$inst findITerm $pin] connect $net
            dict set net_map $net_name $net
        }
        lappend new_flops [list $inst $pins $peers]
        puts $log "new flop $name ([[$inst getMaster] getName])"
    } else {
        set inst [find_inst $release_name]
        lappend new_flops [list $inst $pins {}]
    }
}

# cone gates, in order; an inverter already on its input net serves in place of a copy
set reused 0
foreach gate $eco_gates {
    lassign $gate name master pins
    set output_pins {}
    set input_nets {}
    foreach {pin net_name} $pins {
        if {$pin in {Y CON SN}} {
            lappend output_pins $pin $net_name
        } else {
            if {![dict exists $net_map $net_name]} {
                error "gate $name: input $net_name has no net"
            }
            lappend input_nets $pin [dict get $net_map $net_name]
        }
    }
    if {[string match INV* $master]} {
        set input_net [lindex $input_nets 1]
        set twin ""
        foreach sink [loads $input_net] {
            if {[string match INV* [[[$sink getInst] getMaster] getName]] && [$sink getInst] ni $added} {
                set twin [$sink getInst]
                break
            }
        }
        if {$twin ne ""} {
            dict set net_map [lindex $output_pins 1] [[$twin findITerm Y] getNet]
            lappend changed_nets [[[$twin findITerm Y] getNet] getName]
            incr reused
            continue
        }
    }
    set inst [new_inst $master]
    foreach {pin net} $input_nets {
        [$inst findITerm $pin] connect $net
        lappend changed_nets [$net getName]
    }
    foreach {pin net_name} $output_pins {
        set net [new_net]
        [$inst findITerm $pin] connect $net
        dict set net_map $net_name $net
    }
}
puts $log "cone gates: [llength $eco_gates], inverters taken from the start database: $reused"

# flops' data pins; the old cones of the changed flops lose their load here
set swept_candidates {}
foreach entry $new_flops {
    lassign $entry inst pins peers
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend swept_candidates $old
        }
        $iterm connect [dict get $net_map $net_name]
        lappend changed_nets [[dict get $net_map $net_name] getName]
    }
}

# sweep of the gates that drive nothing any more
set swept [dict create]
while {[llength $swept_candidates]} {
    set net [lindex $swept_candidates 0]
    set swept_candidates [lrange $swept_candidates 1 end]
    if {[llength [loads $net]] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDF* [$master getName]] || [$master isBlock] || [$inst isDoNotTouch]} continue
        set dead 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [loads [$output getNet]]]} {
                set dead 0
            }
        }
        if {!$dead} continue
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {$input_net ne "NULL" && ![$input isOutputSignal] && [$input_net getSigType] eq "SIGNAL"} {
                lappend swept_candidates $input_net
                lappend changed_nets [$input_net getName]
            }
        }
        dict lappend swept [$master getName] [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
dict for {master names} $swept {
    puts $log "swept [llength $names] $master: $names"
}

# first places: the mean of the pins each new cell connects to, three times over so that chains
# settle; the cells given as fixed (the input buffer under its pin, later the placed flops) stay
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc settle {movable fixed} {
    set placed $fixed
    foreach pass {1 2 3} {
        foreach inst $movable {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {$neighbour in $::added && $neighbour ni $placed} continue
                    lassign [centre $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {![llength $xs]} continue
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            if {$inst ni $placed} {
                lappend placed $inst
            }
        }
    }
    foreach inst $movable {
        if {$inst ni $placed} {
            error "new cell [$inst getName] has no placed neighbour"
        }
    }
}
set input_buffers [lmap inst $added { if {[string match eco1_input_* [$inst getName]]} { set inst } else continue }]
settle [lmap inst $added { if {$inst ni $input_buffers} { set inst } else continue }] $input_buffers

# clock, scan enable, chain and place of each new flop
# The candidates are the flops on its clock in the same unit, or any flop of a small clock domain
# (scripts/eco_cones.py), within reach of its first place: 60 um on the core clock, and the whole
# die on the APB clock, whose 10 ns period leaves several ns of setup slack anywhere. A path from
# an APB input has no launch leaf in the tree to cancel its capture leaf's latency, so its hold
# margin comes from the earliest leaf that the domain has. Of the candidates, the one whose clock
# pin arrives first at the fast corner on the late side, where a hold check takes its capture
# edge, lends the new flop its leaf, scan enable and place in the chain, and the new flop is put
# beside it, among the sinks of its leaf, so that its own clock wire stays short. The new paths
# then get their hold margin from the tree and need no hold cells. The arrivals are read on the
# start layout's extracted wires.
set_routing_layers -signal $route_layers -clock $route_clock_layers
extract_parasitics -ext_model_file $extraction_rules -for_timing
set core_reach [dbu 60.0]
set flops_placed {}
foreach entry $new_flops {
    lassign $entry inst pins peers
    if {![llength $peers]} continue
    set clock [get_full_name [lindex [get_property [get_pins "[[find_inst [lindex $peers 0]] getName]/CLK"] clocks] 0]]
    set reach [expr {$clock eq "clk_apb" ? 1e18 : $core_reach}]
    lassign [centre $inst] x y
    set candidates {}
    foreach peer_name $peers {
        set peer [find_inst $peer_name]
        lassign [centre $peer] px py
        lappend candidates [list [expr {abs($px - $x) + abs($py - $y)}] $peer]
    }
    set candidates [lsort -real -index 0 $candidates]
    set near [lmap candidate $candidates { if {[lindex $candidate 0] <= $reach} { set candidate } else continue }]
    if {[llength $near] < 4} {
        set near [lrange $candidates 0 3]
    }
    set nearest ""
    set earliest 1e18
    foreach candidate $near {
        lassign $candidate distance peer
        set arrival [get_property [get_pins "[$peer getName]/CLK"] arrival_max_rise]
        if {$arrival < $earliest} {
            set earliest $arrival
            set nearest $peer
            set best $distance
        }
    }
    set clock_net [[$nearest findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]

    # the new flop goes into the chain just ahead of its neighbour, which shares its clock leaf
    set peer_scan_in [$nearest findITerm SI]
    set scan_net [$peer_scan_in getNet]
    $peer_scan_in disconnect
    [$inst findITerm SI] connect $scan_net
    $peer_scan_in connect [[$inst findITerm QN] getNet]
    foreach net [list $clock_net $scan_net [[$nearest findITerm SE] getNet] [[$inst findITerm QN] getNet]] {
        lappend changed_nets [$net getName]
    }
    puts $log "[$inst getName]: $clock, leaf [$clock_net getName] (late fast arrival [format %.1f $earliest] ps), in the chain ahead of [$nearest getName], [format %.1f [microns $best]] um from its first place"
    $inst setLocation {*}[$nearest getLocation]
    lappend flops_placed $inst
}

# the cone gates follow their flops
settle [lmap inst $added { if {$inst ni $input_buffers && $inst ni $flops_placed} { set inst } else continue }] \
    [concat $input_buffers $flops_placed]

# Repair of the new nets with new buffers only: a new net with loads more than 120 um from its
# driver, as when a flop takes an APB leaf far from its cone, gets one buffer halfway to them,
# which drives those loads, so that the cone's x1 gates keep within the slew limit.
set repair_reach [dbu 120.0]
set repair_count 0
foreach net [$block getNets] {
    if {![string match eco1_net_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    lassign [centre $driver] dx dy
    set far {}
    foreach sink [loads $net] {
        lassign [centre [$sink getInst]] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > $repair_reach} {
            lappend far $sink
        }
    }
    if {![llength $far]} continue
    set xs {}
    set ys {}
    foreach sink $far {
        lassign [centre [$sink getInst]] lx ly
        lappend xs $lx
        lappend ys $ly
    }
    set fx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set fy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [new_inst BUFx4_ASAP7_75t_R]
    $buffer rename "eco1_repair_[incr repair_count]"
    $buffer setLocation [expr {round(($dx + $fx) / 2.0)}] [expr {round(($dy + $fy) / 2.0)}]
    [$buffer findITerm A] connect $net
    set far_net [new_net]
    [$buffer findITerm Y] connect $far_net
    foreach sink $far {
        $sink disconnect
        $sink connect $far_net
    }
    puts $log "repair buffer [$buffer getName] on [$net getName] from [$driver getName], [llength $far] loads beyond [format %.0f [microns $repair_reach]] um"
}

# room for the new cells: fillers under and beside their first places go
set filler_removed 0
set margin_x [dbu 3.0]
set row [dbu $row_height]
set wanted [dict create]
foreach inst $added {
    lassign [centre $inst] x y
    for {set step -2} {$step <= 2} {incr step} {
        dict lappend wanted [expr {$y / $row + $step}] $x
    }
}
foreach other [$block getInsts] {
    if {![string match FILLER* [[$other getMaster] getName]]} continue
    lassign [$other getLocation] ox oy
    set key [expr {($oy + $row / 2) / $row}]
    if {![dict exists $wanted $key]} continue
    foreach x [dict get $wanted $key] {
        if {abs($ox - $x) <= $margin_x} {
            odb::dbInst_destroy $other
            incr filler_removed
            break
        }
    }
}
puts $log "fillers taken out for room: $filler_removed"

# only the new cells move: every start cell is locked around the placement
set start_status [dict create]
set added_names [dict create]
foreach inst $added {
    dict set added_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $added_names [$inst getName]]} {
        $inst setPlacementStatus PLACED
        continue
    }
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] location orient master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $master ne [[$inst getMaster] getName]} {
        puts $log "moved or resized: $name"
        incr moved
    }
}
puts $log "new cells: [llength $added], start cells moved or resized: $moved"
if {$moved} {
    error "$moved start cells moved or were resized"
}

foreach inst $added {
    puts $log "placed [$inst getName] [[$inst getMaster] getName] at [lmap v [centre $inst] { format %.2f [microns $v] }]"
}

# changed nets lose their wires and are routed again
# new nets have no wires yet; new cells' nets are counted with the changed ones
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend changed_nets [$net getName]
        }
    }
}
set rerouted 0
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts $log "changed nets: $rerouted"
global_route -end_incremental
close $log

save_stage 1_patch
