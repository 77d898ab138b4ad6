# Fill the rows and write the final database, DEF and netlist

source flow/platform.tcl
set build $::env(BUILD_DIR)

read_views slow
read_db $build/$::env(FINAL_FROM).odb

# Fill every free site, plain fillers only: they carry no metal but the rails
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
