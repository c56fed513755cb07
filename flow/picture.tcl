source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $eco_lef $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and signal wires, without the supply grid
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Layers/V7 false} \
    -display_option {Layers/V8 false} \
    $::env(PICTURE)
