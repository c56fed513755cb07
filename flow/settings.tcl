source flow/platform.tcl

set top bru_top
set variant $::env(VARIANT)
set lanes $::env(LANES)
set stage_dir $::env(FLOW_DIR)
set netlist $::env(NETLIST)
set func_sdc constraints/bru_func.sdc
set shift_sdc constraints/bru_shift.sdc

# floorplan
# The outline holds the cells and macros at the specification's utilization and aspect ratio. The
# cell area is fixed at RTL freeze from the routed area of the first full passes (about 15,800 um2
# of cells and taps), with the rest kept for the north variant's extra hold repair. The north
# variant keeps the width and gives up the strip that brings it to its own limit.
set cell_area 16240.0
set macro_area 39981.0
set aspect_ratio 1.3
set utilization_limit {base 60 north 66}
set occupied_area [expr {$cell_area + $macro_area}]
set base_core_area [expr {100.0 * $occupied_area / [dict get $utilization_limit base]}]
set core_width [expr {sqrt($base_core_area * $aspect_ratio)}]
set base_core_height [expr {$core_width / $aspect_ratio}]
set north_core_height [expr {100.0 * $occupied_area / [dict get $utilization_limit north] / $core_width}]
set north_strip [expr {$base_core_height - $north_core_height}]
set core_height [expr {$variant eq "north" ? $north_core_height : $base_core_height}]
set core_margin 1.35

# macro placement
set channel_min 10.0
set back_to_back_gap 0.54
# stacked macros keep the M4 spacing of wide metal (0.072 um) between their obstructions
set stack_gap 0.096
set macro_halo 1.0
set channel_density 0.5

# pins
set side_pin_layer M4
set side_pin_pitch 0.192
set edge_pin_layer M5
set north_pin_pitch 0.144
set south_pin_pitch 0.192

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.352 pitch 10.8 offset 5.4}
# M8 and M9 straps at the 2 um maximum width with the micron of spacing that long straps need, so
# the two rails fill two thirds of each layer
set m8_strap {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
set m9_strap {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
set m6_m7_cut_pitch 0.078
# no M5 strap runs nearer a macro's pin edge than this
set pin_strap_clearance 0.4
set m8_m9_cut_pitch 0.114
# the block's supply pins are the M9 straps under the chip's bumps, the rails alternating along shared rows
set supply_pad_pitch 50.0
set supply_pad_size 16.0
set signal_layers M1-M7
set clock_layers M4-M7

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_halo 1.0
set row_min_width 5.0

# global placement
set place_density 0.6

# scan
set scan_chain_count 8
set scan_flop_pattern SDFH*
# first stages of the synchronizers, which no chain may end on
set sync_first_stage_regexp {(^|\.)meta(\$|$)}

# repair
set repair_setup_margin 0.0
# percent of the slew limit kept in hand when the scan enable tree is built
set scan_enable_slew_margin 10
set repair_max_passes 10

# clock tree
# the root buffer stands at the centre of the core, where the clock leaves the south pins' channel
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 60
set macro_clock_pins {clk rclk wclk}
# each macro clock pin has a gate of its own, strong enough to drive the pin as a BUFx8 did
set macro_gate_cell ICGx5_ASAP7_75t_L
# Hold is repaired at both corners with a little in hand for the extracted wires. In release 1.0 the
# sign-off's worst hold came out at most 1.8 ps below the flow's own on the same wires.
set hold_margin 5
set corners {slow fast}

# routing
set route_layers M2-M7
set route_clock_layers M4-M7
set antenna_margin 10

# fill
# each threshold flavour fills its own gaps
set filler_masters [concat {*}[lmap flavour [concat $flavours $eco_flavour] { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]

# stage databases
# From the clock tree on, stages time both corners; earlier ones the slow corner alone.
proc read_libraries {{corners slow}} {
    if {[llength $corners] == 1} {
        foreach lib [concat [set ::${corners}_libs] [set ::${corners}_eco_libs] $::macro_libs] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [set ::${corner}_libs] [set ::${corner}_eco_libs] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
    # the kit leaves the supply layers without resistance, which stops the drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_stage {name {timed 0} {corners slow} {sdc ""}} {
    read_libraries $corners
    read_db $::stage_dir/$name.odb
    if {$timed} {
        read_sdc [expr {$sdc eq "" ? $::func_sdc : $sdc}]
        set_wire_values
        set_dont_use $::dont_use_cells
    }
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
