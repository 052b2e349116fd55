# Aggregator top, partition placement

source flow/aggregator/load.tcl
open_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Snap to 0.432 um, a multiple of both the 0.054 um site and the 0.048 um M5 pitch, so partition pins land on tracks.
proc snap {value} {
    return [expr {round($value / 0.432) * 0.432}]
}

# Mean x of a partition's leaf pins for the given ports, in the partition's own coordinates
proc leaf_pin_x {master ports} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {![regexp {^leaf_(valid|absent|discard|credit|key|descriptor)\[(\d+)\]$} [$mterm getName] -> field bit]} continue
        set width [dict get {valid 1 absent 1 discard 1 credit 1 key 64 descriptor 48} $field]
        if {[expr {$bit / $width}] ni $ports} continue
        set box [$mterm getBBox]
        set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        incr count
    }
    if {$count == 0} {
        error "no leaf pins of ports $ports on [$master getName]"
    }
    return [expr {$sum / $count}]
}

# Merge, south of the centre, as wide as the normalizer row
set merge_inst [instances_of merge]
if {[llength $merge_inst] != 1} {
    error "expected one merge instance, found [llength $merge_inst]"
}
set merge_master [$merge_inst getMaster]
set merge_x [snap [expr {([microns [$die xMax]] - [microns [$merge_master getWidth]]) / 2}]]
set merge_y $south_channel
place_macro -macro_name [$merge_inst getName] -location [list $merge_x $merge_y] -orientation $macro_orientation -exact
puts "aggregator: [$merge_inst getName] at $merge_x $merge_y"

# Normalizers in a row along the north edge, each above its four merge leaves
set normalizers [instances_of normalizer]
if {[llength $normalizers] != 4} {
    error "expected four normalizer instances, found [llength $normalizers]"
}
set normalizer_master [[lindex $normalizers 0] getMaster]
set normalizer_y [expr {[microns [$die yMax]] - $north_strip - [microns [$normalizer_master getHeight]]}]
set normalizer_y [format %.3f [expr {floor($normalizer_y / 0.27 + 1e-6) * 0.27}]]
set local_x [leaf_pin_x $normalizer_master {0 1 2 3}]
foreach inst $normalizers {
    regexp {(\d+)} [$inst getName] -> n
    set ports [list [expr {4 * $n}] [expr {4 * $n + 1}] [expr {4 * $n + 2}] [expr {4 * $n + 3}]]
    set x [snap [expr {$merge_x + [leaf_pin_x $merge_master $ports] - $local_x}]]
    place_macro -macro_name [$inst getName] -location [list $x $normalizer_y] -orientation $macro_orientation -exact
    puts "aggregator: [$inst getName] at $x $normalizer_y"
}

# Halos keep cells off the partition edges, where their pins are.
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [concat $normalizers $merge_inst] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBox_create $inst $halo $halo $halo $halo
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep the top's wires out of the strips along each partition's sides that its abstract leaves open, on
# every layer that the abstract blocks. The routed top ran M6 wires into them and shorted them against the
# partitions' own M6.
set strips 0
foreach inst [concat $normalizers $merge_inst] {
    set box [$inst getBBox]
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set covered_west [expr {[$box xMin] + [$obstruction xMin]}]
        set covered_east [expr {[$box xMin] + [$obstruction xMax]}]
        if {$covered_west > [$box xMin]} {
            odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] $covered_west [$box yMax]
            incr strips
        }
        if {$covered_east < [$box xMax]} {
            odb::dbObstruction_create $block $layer $covered_east [$box yMin] [$box xMax] [$box yMax]
            incr strips
        }
    }
}
puts "aggregator: $strips routing obstructions along the partitions' sides"

# Keep global placement out of the north strip, where repair puts the capture ports' buffers under their
# pins. The placer otherwise spread channel logic into it, and legalizing around the buffers moved that logic
# up to 90 um.
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [[[lindex $normalizers 0] getBBox] yMax] [$core xMax] [$core yMax]

# Report the channels
set boxes {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $normalizers] {
    lappend boxes [$inst getBBox]
}
for {set i 1} {$i < 4} {incr i} {
    set gap [microns [expr {[[lindex $boxes $i] xMin] - [[lindex $boxes [expr {$i - 1}]] xMax]}]]
    puts [format "aggregator: channel between normalizers %d and %d: %.3f um" [expr {$i - 1}] $i $gap]
}
set merge_box [$merge_inst getBBox]
puts [format "aggregator: middle channel %.3f um, south channel %.3f um" \
    [microns [expr {[[lindex $boxes 0] yMin] - [$merge_box yMax]}]] [microns [$merge_box yMin]]]
puts [format "aggregator: west gap %.3f um, east gap %.3f um" \
    [microns [expr {min([[lindex $boxes 0] xMin], [$merge_box xMin])}]] \
    [microns [expr {[$die xMax] - max([[lindex $boxes 3] xMax], [$merge_box xMax])}]]]

save_stage macro_place
