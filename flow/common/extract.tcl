# Parasitics of a routed database

source flow/common/setup.tcl
set stage $::env(EXTRACT_FROM)
read_db $build/$stage.odb

# Each corner takes its own rule set. The kit has one, which the sign-off also reads at every corner.
set rules [dict create SS $platform/rcx_patterns.rules FF $platform/rcx_patterns.rules]
set spef $build/$stage.spef
set rule_file $platform/rcx_patterns.rules
if {[info exists ::env(EXTRACT_CORNER)]} {
    set corner $::env(EXTRACT_CORNER)
    set rule_file [dict get $rules $corner]
    set spef $build/${stage}_$corner.spef
}

# Extract without writing the database back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rule_file
write_spef $spef
puts "extract: $spef written from $rule_file"
