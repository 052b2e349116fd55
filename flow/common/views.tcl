# Abstract views of a routed level, one corner a session

set ::abstract_views 1
source flow/common/setup.tcl
source flow/common/corners.tcl
set corner $::env(CORNER)
# Views come from the routed database and its parasitics. An early set for the top can come from
# the global routes (VIEWS_FROM=5_1_grt), whose clock latency is an estimate.
set source [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "6_final"}]
read_db $build/$source.odb
read_corner $corner

# The top times through its partitions' own models of this corner
if {[string match aggregator* $level]} {
    read_liberty $::env(NORMALIZER_LIB_$corner)
    read_liberty $::env(MERGE_LIB_$corner)
}

set ::clock_tree_built 1
if {$source eq "6_final"} {
    read_spef $build/6_final.spef
} else {
    set_wire_estimates
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}
read_constraints sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
puts "views: $corner from $source into $views"
file mkdir $views

# Timing model of this corner
set library $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $library
puts "views: $library written"

# Report the clock latency as the model gives it
set channel [open $library]
set text [read $channel]
close $channel
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {[regexp $pattern $text -> value]} {
        puts [format "views: %s, %s clock tree path %.1f ps" $corner $kind $value]
    }
}
report_clock_arrivals views clk_core

# Keep the mean register arrival at SS, which the top's tree balance takes as this partition's latency
if {$corner eq "SS"} {
    set mean [lindex [dict get [clock_arrivals clk_core] default] 0]
    set channel [open $views/${level}_latency.txt w]
    puts $channel [format %.1f $mean]
    close $channel
    puts [format "views: latency %.1f ps written to %s" $mean $views/${level}_latency.txt]
}

# Report the largest slew at a pin of the clock tree
set worst 0
set worst_pin ""
foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "views: %s, largest clock pin slew %.1f ps at %s" $corner $worst $worst_pin]

# Layout abstract, once. Every layer that holds a shape is blocked whole, so the top routes over the
# partition on M7 alone, and an abstract from the global routes blocks what a routed one does. It comes
# after the timing reports, because the top's supply pins below change the timer's view of the database.
if {$corner eq "SS"} {
    # Give the top its M9 supply straps as pins, where the chip's bumps land. Its database has no supply
    # pins, and this session never writes it back.
    if {[string match aggregator* $level]} {
        set block [ord::get_db_block]
        set bump_layer [[ord::get_db_tech] findLayer M9]
        foreach name {VDD VSS} type {POWER GROUND} {
            set net [$block findNet $name]
            set bterm [odb::dbBTerm_create $net $name]
            $bterm setSigType $type
            $bterm setIoType INOUT
            set straps 0
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $bump_layer} continue
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $bump_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr straps
                }
            }
            puts "views: $name pins on $straps M9 straps"
        }
    }
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    puts "views: $views/$level.lef written"
}
