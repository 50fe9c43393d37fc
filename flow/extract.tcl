source flow/config.tcl
source flow/util.tcl
set_thread_count $threads
suppress_message STA 1212

# EXTRACT_DB names the checkpoint, whose SPEF is written beside it
set name $::env(EXTRACT_DB)
read_libraries
read_db $build_dir/$name.odb

source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$name.spef
