# Parasitics of a routed database

source flow/common/setup.tcl
set stage $::env(EXTRACT_FROM)
read_db $build/$stage.odb

# Extract with the platform's rules, without writing the database back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
puts "extract: $build/$stage.spef written"
