# Final database, netlist and parasitics

source flow/common/setup.tcl
set final_from 5_3_fill
if {[info exists ::env(FINAL_FROM)]} {
    set final_from $::env(FINAL_FROM)
}
read_db $build/$final_from.odb
set block [ord::get_db_block]
global_connect

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
puts "final: database, DEF and netlist written"

# Extract with the platform's rules. There is one rule set, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
puts "final: $build/6_final.spef written"
