# Layout picture

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw the cells, macros, wires and pins without the supply grid
save_image -width 640 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} \
    $::env(PICTURE)
