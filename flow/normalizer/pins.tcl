# Normalizer pin placement

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/pins.tcl
read_db $build/2_2_macros.odb
set block [ord::get_db_block]
set column $geometry::column_width
lassign [geometry::outline normalizer] width height

# Capture ports on the north edge, each spread over its column. Packed two tracks apart into the column's
# west third, port 0's intake and its capture hold cells overflowed the global route at the northwest corner.
foreach port {0 1 2 3} {
    set names [list "cap_valid\[$port\]" "cap_ready\[$port\]"]
    lappend names {*}[lrange [bits $block cap_timestamp] [expr {64 * $port}] [expr {64 * $port + 63}]]
    lappend names {*}[lrange [bits $block cap_descriptor] [expr {48 * $port}] [expr {48 * $port + 47}]]
    set from [expr {$port * $column + 2.0}]
    put_pins_on $names [geometry::tracks M5 $from [expr {($port + 1) * $column - 0.5}] 0.192] north
}
puts "pins: capture ports placed on the north edge"

# Leaf ports on the south edge, over their merge leaves
foreach port {0 1 2 3} {
    put_pins_on [geometry::leaf_pins $port] [geometry::leaf_slots $port] south
}
puts "pins: leaf ports placed on the south edge"

# Free slots between the leaf groups, mixed M3 and M5
set windows {}
foreach port {0 1 2 3} {
    set from [expr {[lindex [geometry::leaf_slots $port] end] + 0.1}]
    set to [expr {min(($port + 1) * $column, $width - $geometry::inset_x) - 0.1}]
    lappend windows [geometry::edge_slots $from $to]
}

# Put the clock pin on the M5 slot nearest the middle of the edge
set best {}
foreach slot [lindex $windows 1] {
    lassign $slot x layer
    if {$layer eq "M5" && ($best eq "" || abs($x - $width / 2) < abs([lindex $best 0] - $width / 2))} { set best $slot }
}
put_pin clk_core M5 [lindex $best 0] south
lset windows 1 [lsearch -all -inline -not -exact [lindex $windows 1] $best]

# Pins shared by all ports, spread evenly over the four windows
set shared {}
foreach name {sync_valid sync_port sync_local_time sync_master_time merged_time_valid merged_time cfg_valid cfg_clear
    cfg_write cfg_address cfg_data status_port status_capture status_word status_data status_locked event_sync_taken
    event_sync_dropped scan_en rst_core_n} {
    lappend shared {*}[bits $block $name]
}
set share [expr {int(ceil([llength $shared] / 4.0))}]

# Each window takes its port's own pins next to the leaf group, then its share
foreach port {0 1 2 3} {
    set names {}
    foreach name {event_accepted event_late event_absent scan_in scan_out} {
        lappend names "$name\[$port\]"
    }
    lappend names {*}[lrange $shared [expr {$port * $share}] [expr {($port + 1) * $share - 1}]]
    set slots [lindex $windows $port]
    if {[llength $slots] < [llength $names]} { error "window $port: [llength $names] pins, [llength $slots] slots" }
    foreach name $names slot $slots {
        if {$name eq ""} break
        put_pin $name [lindex $slot 1] [lindex $slot 0] south
    }
    puts "pins: window $port holds [llength $names] of [llength $slots] slots"
}

check_pins $block
write_db $build/2_3_pins.odb
