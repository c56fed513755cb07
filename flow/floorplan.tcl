source flow/settings.tcl

read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $eco_lef $macro_lefs] {
    read_lef $lef
}
read_verilog $netlist
link_design $top

# outline snapped to whole rows and sites
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
set core_x1 [expr {$core_margin + $sites * $site_width}]
set core_y1 [expr {$core_margin + $rows * $row_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

puts "core [expr {$core_x1 - $core_margin}] x [expr {$core_y1 - $core_margin}] um, $rows rows"
save_stage 1_floorplan
