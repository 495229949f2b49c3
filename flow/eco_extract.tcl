# Extraction of the routed database for the timing ECO

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/6_2_supply.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_3_eco_input.spef
