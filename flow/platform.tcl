set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold flavours
# the first flavour gives the taps, ties and hold buffers
set flavours {R L}
set flavour_names {R RVT L LVT SL SLVT}

# corner views
proc flavour_libs {flavour tag} {
    global lib_dir flavour_names
    set vt [dict get $flavour_names $flavour]
    list $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
set slow_libs [concat {*}[lmap flavour $flavours { flavour_libs $flavour SS }]]
set fast_libs [concat {*}[lmap flavour $flavours { flavour_libs $flavour FF }]]

# The super-low threshold flavour is read by the layout alone and barred until the last repair of the
# routed design, which may swap a few cells on the latest paths to it.
set eco_flavour SL
set slow_eco_libs [flavour_libs $eco_flavour SS]
set fast_eco_libs [flavour_libs $eco_flavour FF]

# macros
# their views are in ns and pF, so they are read after the cells, which set the units
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour $flavours { string cat $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set eco_lef $lef_dir/asap7sc7p5t_28_${eco_flavour}_1x_220121a.lef

# barred cells
# flops keep to DFFHQNx1, whose scan twin SDFHx1 is swapped in after the floorplan
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQx4* DFFLQNx2* DFFLQNx3* *_ASAP7_75t_SL}

# layout views
set cell_gds [lmap flavour [concat $flavours $eco_flavour] { string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
set klayout_tech $platform_dir/KLayout/asap7.lyt
set extraction_rules $platform_dir/rcx_patterns.rules

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
