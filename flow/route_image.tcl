# Routed layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {LVT L RVT R SLVT SL}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(CELL_VT) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $::env(DESIGN_MACROS) {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Show the signal and clock wires over the cells, without the grid, the fill and the taps
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
