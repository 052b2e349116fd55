# Partition geometry and pin slots

namespace eval geometry {

    # Kit grid
    variable site 0.054
    variable track_offset [dict create M3 0.009 M5 0.012]
    variable track_pitch [dict create M3 0.036 M5 0.048]
    variable pin_size [dict create M3 {0.018 0.144} M5 {0.024 0.192}]

    # Normalizer outline and columns
    variable normalizer_width 119.232
    variable normalizer_height 186.84
    variable column_width [expr {$normalizer_width / 4}]

    # Merge outline, as wide as the normalizer row
    variable channel 10.368
    variable row_pitch [expr {$normalizer_width + $channel}]
    variable merge_width [expr {4 * $normalizer_width + 3 * $channel}]
    variable merge_height 29.43

    # Core inset from the die edge, both levels
    variable inset_x 0.432
    variable inset_y 0.27

    # M5 straps of both grids: one VDD and VSS pair a pitch, from the core origin. The pitch divides
    # the row pitch and the straps sit on tracks, so both levels' straps line up under the leaf pins.
    variable strap_offset 0.288
    variable strap_pitch 5.184
    variable strap_width 0.12
    variable strap_spacing 0.072

    # Normalizer macro stacks. They start 3.84 um up, so that a strip of rows under them holds the
    # registers of the south pins.
    variable macro_width 8.36
    variable macro_height 33.6
    variable macro_y 3.84
    variable macro_halo_east 0.54
    variable macro_halo 0.54
    variable pin_channel 2.16

    # M5 straps over each register file: three VDD and VSS pairs across its width, from its west edge
    variable macro_strap_offset 0.5
    variable macro_strap_pitch 2.592
    variable macro_strap_width 0.216
    variable macro_strap_spacing 0.192

    # Leaf pins: two tracks apart, from this far into each column
    variable leaf_start 0.5
    variable leaf_spacing 0.096
    variable pins_per_leaf 116

    proc outline {level} {
        variable normalizer_width
        variable normalizer_height
        variable merge_width
        variable merge_height
        if {$level eq "normalizer"} {
            return [list $normalizer_width $normalizer_height]
        }
        return [list $merge_width $merge_height]
    }

    proc core {level} {
        variable inset_x
        variable inset_y
        lassign [outline $level] width height
        return [list $inset_x $inset_y [expr {$width - $inset_x}] [expr {$height - $inset_y}]]
    }

    # West edge of local port j's macro stack, on the site grid. The stack is moved west from the east side of
    # its column until it and its halos lie between two strap pairs, so that the rows on both sides end at a
    # strap. Rows that ended 4 um from one were fed along their rails from one side only, and a clock buffer
    # there dropped 0.72% of the supply.
    proc macro_x {port} {
        variable column_width
        variable normalizer_width
        variable inset_x
        variable macro_width
        variable macro_halo
        variable macro_halo_east
        variable site
        variable strap_offset
        variable strap_pitch
        variable strap_width
        variable strap_spacing
        set east [expr {min(($port + 1) * $column_width, $normalizer_width - $inset_x) - $macro_halo_east}]
        set x [expr {$east - $macro_width}]
        set x [expr {$inset_x + floor(($x - $inset_x) / $site + 1e-6) * $site}]
        set first [expr {$inset_x + $strap_offset - $strap_width / 2}]
        set pair [expr {2 * $strap_width + $strap_spacing}]
        while {1} {
            set index [expr {floor(($x - $macro_halo - $pair - $first) / $strap_pitch + 1e-6)}]
            set next [expr {$first + ($index + 2) * $strap_pitch}]
            if {$x + $macro_width + $macro_halo_east <= $next + 1e-6} break
            set x [expr {$x - $site}]
        }

        # Centre it in the gap, to keep both pairs clear of the halos
        set spare [expr {$x - $macro_halo - ($first + $index * $strap_pitch + $pair)}]
        set x [expr {$x - floor($spare / 2 / $site + 1e-6) * $site}]
        return [format %.3f $x]
    }

    # A track is clear when it is neither under a strap pair nor between its two straps
    proc clear_of_straps {x} {
        variable inset_x
        variable strap_offset
        variable strap_pitch
        variable strap_width
        variable strap_spacing
        set centre [expr {$inset_x + $strap_offset + $strap_width / 2}]
        set span [expr {$strap_width + $strap_spacing + $strap_width / 2 + 0.048}]
        set phase [expr {$x - $centre - floor(($x - $centre) / $strap_pitch) * $strap_pitch}]
        return [expr {$phase > $span + 1e-6 && $phase < $strap_pitch - 0.048 - 1e-6}]
    }

    # Track centres of a layer in [from, to], at least spacing apart and clear of straps
    proc tracks {layer from to spacing {shifts {0}}} {
        variable track_offset
        variable track_pitch
        set offset [dict get $track_offset $layer]
        set pitch [dict get $track_pitch $layer]
        set found {}
        set last -1e9
        set index [expr {int(ceil(($from - $offset) / $pitch - 1e-6))}]
        for {set x [expr {$offset + $index * $pitch}]} {$x <= $to + 1e-6} {set x [expr {$x + $pitch}]} {
            if {$x - $last < $spacing - 1e-6} continue
            if {$layer eq "M5"} {
                set clear 1
                foreach shift $shifts {
                    if {![clear_of_straps [expr {$x + $shift}]]} { set clear 0 }
                }
                if {!$clear} continue
            }
            lappend found [format %.3f $x]
            set last $x
        }
        return $found
    }

    # Leaf pin x positions of local port j in normalizer coordinates. A slot is also checked against
    # the merge's straps under each of the four normalizers, so that both ends are straight on M5.
    proc leaf_slots {port} {
        variable column_width
        variable inset_x
        variable leaf_start
        variable leaf_spacing
        variable pins_per_leaf
        variable row_pitch
        set shifts {}
        foreach copy {0 1 2 3} { lappend shifts [expr {$copy * $row_pitch}] }
        set from [expr {max($port * $column_width, $inset_x) + $leaf_start}]
        set slots [lrange [tracks M5 $from [expr {$from + 20}] $leaf_spacing $shifts] 0 $pins_per_leaf-1]
        if {[llength $slots] < $pins_per_leaf} { error "leaf slots of port $port overrun its column" }
        return $slots
    }

    # The same slots in merge coordinates, for merge leaf k
    proc merge_leaf_slots {leaf} {
        variable row_pitch
        set shift [expr {($leaf / 4) * $row_pitch}]
        set slots {}
        foreach x [leaf_slots [expr {$leaf % 4}]] { lappend slots [format %.3f [expr {$x + $shift}]] }
        return $slots
    }

    # Pins of one leaf in slot order
    proc leaf_pins {index} {
        set pins [list "leaf_valid\[$index\]" "leaf_absent\[$index\]" "leaf_discard\[$index\]" "leaf_credit\[$index\]"]
        for {set bit 0} {$bit < 64} {incr bit} { lappend pins "leaf_key\[[expr {64 * $index + $bit}]\]" }
        for {set bit 0} {$bit < 48} {incr bit} { lappend pins "leaf_descriptor\[[expr {48 * $index + $bit}]\]" }
        return $pins
    }

    # Mixed M3 and M5 slots in [from, to], sorted by x: {x layer} pairs
    proc edge_slots {from to} {
        set slots {}
        foreach x [tracks M5 $from $to 0.096] { lappend slots [list $x M5] }
        foreach x [tracks M3 $from $to 0.072] { lappend slots [list $x M3] }
        return [lsort -real -index 0 $slots]
    }
}
