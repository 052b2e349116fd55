# Aggregator top, global route of the clock nets alone

source flow/aggregator/load.tcl
source flow/aggregator/backend.tcl
read_db $build/cts_repair.odb
set block [ord::get_db_block]
close_gaps

# Route on the same layers and reserves as the full route, with every signal net marked special, which the
# router passes over
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment M1 1.0
set_routing_layers -signal M1-[lindex [split $signal_layers -] 1] -clock $clock_layers
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
        $net setSpecial
    }
}
global_route -use_cugr -allow_congestion

# Write the clock nets' guides for the full route to take
set channel [open $build/clock_guides.txt w]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr nets
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $channel [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $channel
puts "aggregator: guides of $nets clock nets routed alone written to $build/clock_guides.txt"
