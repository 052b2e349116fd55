# Normalizer power grid

source flow/common/pdn.tcl

# Narrow the M4 side of the vias onto the register files' supply bars to 0.072 um, with one row of cuts.
# pdngen draws it over the whole 0.096 um bar, and since the register file is empty in the GDS, that shape
# stands alone there and breaks M4.W.3, which allows no M4 wire an even multiple of 0.024 um tall.
set tech [[ord::get_db] getTech]
set bar_height [ord::microns_to_dbu 0.096]
set narrow_half [ord::microns_to_dbu 0.036]
set cut_half [ord::microns_to_dbu 0.012]
set narrowed {}
foreach via [$block getVias] {
    set boxes [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] [$box getDX] [$box getDY]}]
    if {[lsort -unique [lmap box $boxes {lindex $box 0}]] ne {M4 M5 V4}} continue
    set bar [lsearch -inline -index 0 $boxes M4]
    if {[lindex $bar 2] != $bar_height} continue
    set half [expr {[lindex $bar 1] / 2}]
    set narrow [odb::dbVia_create $block [$via getName]_narrow]
    odb::dbBox_create $narrow [$tech findLayer M4] -$half -$narrow_half $half $narrow_half
    odb::dbBox_create $narrow [$tech findLayer V4] -$half -$cut_half $half $cut_half
    odb::dbBox_create $narrow [$tech findLayer M5] -$half -$cut_half $half $cut_half
    dict set narrowed [$via getName] $narrow
}

# Put the narrow via in place of each wide one
set replaced 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
            set via [$sbox getBlockVia]
            if {![dict exists $narrowed [$via getName]]} continue
            lassign [$sbox getViaXY] x y
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire [dict get $narrowed [$via getName]] $x $y $shape
            incr replaced
        }
    }
}
if {$macros && !$replaced} {
    error "pdn: no via onto a register file's supply bar was found"
}
puts "pdn: $replaced vias onto the register files' supply bars narrowed to 0.072 um on M4"

write_db $build/2_5_pdn.odb
