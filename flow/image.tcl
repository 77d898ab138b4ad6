# Layout picture

source flow/platform.tcl
set build $::env(BUILD_DIR)

read_views slow
read_db $build/$::env(STAGE).odb

# Cells and macros only, without the power grid and the pins
save_image -width 1400 \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(IMAGE)
