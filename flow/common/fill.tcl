# Filler cells

source flow/common/setup.tcl
read_db $build/5_2_route.odb
set block [ord::get_db_block]

# Fill every gap in the rows, then join the fillers' rails to the supplies. Each threshold has its own
# fillers, because the placer keeps the implant of a gap's neighbours continuous.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
puts "fill: [llength [get_cells -filter {ref_name =~ FILLER*} *]] filler cells placed"

write_db $build/5_3_fill.odb
