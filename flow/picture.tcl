# Layout picture

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# Draw the cells, macros and pins without the supply grid
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} \
    $::env(PICTURE)
