# Merge pin placement

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/pins.tcl
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
lassign [geometry::outline merge] width height

# Leaf ports on the north edge, each under its normalizer port
for {set leaf 0} {$leaf < 16} {incr leaf} {
    put_pins_on [geometry::leaf_pins $leaf] [geometry::merge_leaf_slots $leaf] north
}
puts "pins: 16 leaves placed on the north edge"

# Clock in the middle of the north edge, under the channel between the second and third normalizer
put_pins_on clk_core [geometry::tracks M5 [expr {$width / 2}] [expr {$width / 2 + 1}] 0.096] north

# Merged records and the passed time on the south edge, east half
set names {}
foreach name {merged_valid merged_discarded merged_port merged_timestamp merged_descriptor passed_time_valid passed_time} {
    lappend names {*}[bits $block $name]
}
set from [expr {0.75 * $width + 4.0}]
put_pins_on $names [geometry::tracks M5 $from [expr {$from + 20}] 0.096] south
puts "pins: merged records and passed time placed on the south edge from x = $from"

# Scan chains start and end at the west end of their quarter
for {set chain 0} {$chain < 4} {incr chain} {
    set from [expr {$chain * $width / 4 + 1.0}]
    put_pins_on [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [geometry::tracks M5 $from [expr {$from + 2}] 0.192] south
}

# Reset and scan enable in the middle of the south edge
put_pins_on {rst_core_n scan_en} [geometry::tracks M5 [expr {$width / 2}] [expr {$width / 2 + 2}] 0.192] south

check_pins $block
write_db $build/2_3_pins.odb
