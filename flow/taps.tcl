# Well taps

source flow/platform.tcl
set build $::env(BUILD_DIR)

read_views slow
read_db $build/pdn.odb

# Tap every row within 25 um, endcaps at every row end
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

global_connect
write_db $build/taps.odb
