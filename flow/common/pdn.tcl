# Power grid

source flow/common/setup.tcl
source flow/common/geometry.tcl
read_db $build/2_4_tapcell.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, block pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $geometry::strap_width -spacing $geometry::strap_spacing \
    -pitch $geometry::strap_pitch -offset $geometry::strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files: three strap pairs of their own on M5 across each one, joined to its M4 supply bars and to
# the M6 straps. The one core pair that crossed each register file left its current to run along up to 4 um
# of bar and 2.7 um of narrow M5 to a cut (0.95% of drop at the sign-off power).
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
if {$macros} {
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
        -halo [lrepeat 4 $geometry::macro_halo]
    add_pdn_stripe -grid macros -layer M5 -width $geometry::macro_strap_width \
        -spacing $geometry::macro_strap_spacing -pitch $geometry::macro_strap_pitch \
        -offset $geometry::macro_strap_offset
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}
}

pdngen
puts "pdn: grid built over $macros macros"

# Keep cells off rail stretches far from every via
# pdngen leaves out the via stack onto an edge row's rail where an M5 pin stands beside the strap, and the
# normalizer's bottom VSS rail then had a via every 20.7 um instead of every 5.2 um. The output buffers
# under its pins read 3.3 mV of drop there, against at most 1.6 mV in every other row. The rows on both
# sides of such a rail are blocked where they lie farther from a via than the east end of a full row.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.8 * $geometry::strap_pitch * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m2 [[$block getTech] findLayer M2]
set blocked 0

# Leave the tap cells their sites, since a blockage over a placed cell fails the placement check
set taps {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set taps [lsort -integer -index 0 $taps]
foreach name {VDD VSS} {
    set rails {}
    set cuts {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[$via getBottomLayer] eq $m2} {
                    lassign [$sbox getViaXY] x y
                    dict lappend cuts $y $x
                }
            } elseif {[$sbox getTechLayer] eq $m2 && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$sbox xMin] [$sbox xMax] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            }
        }
    }

    # Walk each rail from via to via
    foreach rail $rails {
        lassign $rail west east y
        if {$east - $west < 4 * $reach} continue
        set points [list [expr {$west - $reach}]]
        if {[dict exists $cuts $y]} {
            foreach x [lsort -integer [dict get $cuts $y]] {
                if {$x >= $west && $x <= $east} {
                    lappend points $x
                }
            }
        }
        lappend points [expr {$east + $reach}]
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            set from [expr {max($west, $a + $reach)}]
            set to [expr {min($east, $b - $reach)}]
            if {$to <= $from} continue
            set low [expr {$y - $row_height}]
            set high [expr {$y + $row_height}]
            set start $from
            foreach tap $taps {
                lassign $tap tap_west tap_south tap_east tap_north
                if {$tap_north <= $low || $tap_south >= $high || $tap_east <= $start || $tap_west >= $to} continue
                if {$tap_west > $start} {
                    odb::dbBlockage_create $block $start $low $tap_west $high
                }
                set start [expr {max($start, $tap_east)}]
            }
            if {$start < $to} {
                odb::dbBlockage_create $block $start $low $to $high
            }
            puts "pdn: $name rail at y = [expr {$y / double($dbu)}] blocked from x = [expr {$from / double($dbu)}] to [expr {$to / double($dbu)}]"
            incr blocked
        }
    }
}
puts "pdn: $blocked rail stretches blocked"

write_db $build/2_5_pdn.odb
