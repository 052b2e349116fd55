# Aggregator top, power grid

source flow/aggregator/load.tcl
open_stage tapcell

# Supplies of every cell and partition
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M7 pairs so that one VDD and one VSS strap cross the rows between the first two normalizers, 1.5 um
# inside them. The normalizer pitch is a whole number of strap pitches, so every other gap gets the same.
set core_x [microns [[[ord::get_db_block] getCoreArea] xMin]]
set normalizers [instances_of normalizer]
set gap_west [expr {[microns [[[lindex $normalizers 0] getBBox] xMax]] + $macro_halo}]
set gap_east [expr {[microns [[[lindex $normalizers 1] getBBox] xMin]] - $macro_halo}]
set strap_pitch 10.8
set strap_offset [expr {fmod($gap_west + 1.5 - $core_x, $strap_pitch)}]
foreach inst $normalizers {
    set west [expr {[microns [[$inst getBBox] xMax]] + $macro_halo}]
    set phase [expr {fmod($west + 1.5 - $core_x - $strap_offset, $strap_pitch)}]
    if {min($phase, $strap_pitch - $phase) > 0.01 && $inst ne [lindex $normalizers end]} {
        error "the straps miss the gap east of [$inst getName]"
    }
}
if {$gap_east - $gap_west < 1.5 + 5.4 + 0.544 + 0.5} {
    error "the gap between the normalizers is too narrow for a strap pair"
}
puts [format "aggregator: M7 pairs every %.1f um from %.3f um" $strap_pitch $strap_offset]

# Narrow the partitions' halos for pdngen alone. At the placement halo's full width the rails on its edges got
# no via stack, since each stack would reach into the halo, and the cells on those rows had no path to the
# straps. The rows and blockages keep the full halo. pdngen takes the halos when a grid is defined, so they
# are narrowed ahead of the definitions.
set partitions [concat [instances_of normalizer] [instances_of merge]]
set grid_halo [ord::microns_to_dbu [expr {$macro_halo - 0.135}]]
set placement_halo [ord::microns_to_dbu $macro_halo]
foreach inst $partitions {
    odb::dbBox_destroy [$inst getHalo]
    odb::dbBox_create $inst $grid_halo $grid_halo $grid_halo $grid_halo
}

# Channel rails and the straps over the whole die
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch $strap_pitch -offset $strap_offset

# Lay a VSS and a VDD strap on M8 and M9 every 10 um, VSS centred 4.2 um and VDD 9.2 um from the die's origin,
# so that each rail's bumps (VSS at 24.2 + 50i um, VDD at 49.2 + 50i um) sit where its straps cross. Only the
# supplies use these layers. With one pair every 50 um, 1.6 um wide, the top dropped 2.6% between the bumps
# and the partitions' pins at the runs' power. The deck allows straps up to 2 um wide.
set mesh_width 1.8
set mesh_pitch 10.0
set core_y [microns [[[ord::get_db_block] getCoreArea] yMin]]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset [expr {4.2 - $core_y}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset [expr {4.2 - $core_x}]

# Vias between the rails and the straps
# The cut pitches keep the V2 to V8 arrays at the spacing that the rule deck wants, which pdngen's defaults break.
# Each rail's stack to M7 keeps three cuts across the strap. At the strap's full width its M3 pad blocked 14
# signal tracks at every rail, and the router left its last shorts against those pads in the channels.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 3
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions join the M7 straps from their M6 supply pins
define_pdn_grid -macro -name partitions -cells {normalizer merge} -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
foreach inst $partitions {
    odb::dbBox_destroy [$inst getHalo]
    odb::dbBox_create $inst $placement_halo $placement_halo $placement_halo $placement_halo
}

# The top has no supply pins, since the chip's bumps feed M9 from above.
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}

save_stage pdn
