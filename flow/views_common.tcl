# Hand-off views shared by the corners

source flow/platform.tcl
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)

read_views slow
read_db $build/final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/grossular_tai.spef
write_abstract_lef -bloat_occupied_layers $views/grossular_tai.lef
puts "Views: grossular_tai.spef and grossular_tai.lef written"
