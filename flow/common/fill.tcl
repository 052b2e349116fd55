# Filler cells

source flow/common/setup.tcl
# Partitions fill their repaired routes, the top its routes as they are
set source [expr {[info exists ::env(FILL_FROM)] ? $::env(FILL_FROM) : "5_2_route"}]
read_db $build/$source.odb
set block [ord::get_db_block]

# Fill every gap in the rows, then join the fillers' rails to the supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
puts "fill: [llength [get_cells -filter {ref_name =~ FILLER*} *]] filler cells placed"

write_db $build/5_3_fill.odb
