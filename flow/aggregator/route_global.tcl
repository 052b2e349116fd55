# Aggregator top, global route after the clock tree

source flow/aggregator/load.tcl
source flow/aggregator/backend.tcl
source flow/common/corners.tcl
read_db $build/cts_repair.odb
use_view_copies
read_libraries
set_flow_settings
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the constraints first, so that the router knows the clock nets and routes them ahead of the rest
set ::clock_tree_built 1
read_sdc sdc/aggregator_flow.sdc
set_propagated_clock [all_clocks]

# Keep a share of each layer's tracks for the detailed router
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# CUGR keeps its lowest layer for pin access. Starting it at M1 lets it route on M2, which it otherwise left
# unused, and took its wire overflow from 35,696 to about 1,500. Even with M1's capacity taken away it leaves
# about 1,200 vertical guides on M1, which the detailed router, limited to M2 and above, does not route on.
set_global_routing_layer_adjustment M1 1.0
set_routing_layers -signal M1-[lindex [split $signal_layers -] 1] -clock $clock_layers

# Close the gaps beside the normalizers, then route the clock nets alone in a session of their own, since a
# second global route in one session keeps the nets of the first
close_gaps
exec openroad -no_init -no_splash -exit -threads $::env(AGGREGATOR_THREADS) flow/aggregator/route_clocks.tcl >@ stdout 2>@ stderr

# Route with CUGR, whose layer assignment is three-dimensional. FastRoute put the wires that cross the merge on
# M3, which the merge blocks, and left M7 over it unused: even 202 such nets alone, on an otherwise empty top, kept
# 520 overflow on M3 and none on M7. Its extra rounds then disabled one clock rule after another, for hours.
global_route -use_cugr -allow_congestion -verbose
puts "aggregator: global route done"

# Give the clock nets the guides of their own route
set channel [open $build/clock_guides.txt]
set replaced {}
while {[gets $channel line] >= 0} {
    lassign $line name layer via x0 y0 x1 y1
    set net [$block findNet $name]
    if {![dict exists $replaced $name]} {
        $net clearGuides
        dict set replaced $name 1
    }
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::Rect x $x0 $y0 $x1 $y1] 0
}
close $channel
puts "aggregator: [dict size $replaced] clock nets take the guides of their own route"

# Lay the clock trunk's guides straight, along M6 in the channel and up or down M7, three gcells wide so that
# an M7 strap cannot close one. CUGR sent one 90 um trunk segment through the gap beside a normalizer, along
# the north strip and back, 567 um in all, and the eastern normalizers' clock pins came 640 ps later than
# the tree had planned.
set gcell [tcl::mathfunc::min {*}[lmap guide [[$block findNet clock_trunk_0_out] getGuides] {
    expr {min([[$guide getBox] dx], [[$guide getBox] dy])}
}]]
puts "aggregator: gcells of [ord::dbu_to_microns $gcell] um"
set die [$block getDieArea]
proc trunk_guide {net layer via x0 y0 x1 y1} {
    global tech gcell die
    set box [odb::Rect x [expr {max([$die xMin], min($x0, $x1) - $gcell)}] [expr {max([$die yMin], min($y0, $y1) - $gcell)}] \
        [expr {min([$die xMax], max($x0, $x1) + 2 * $gcell)}] [expr {min([$die yMax], max($y0, $y1) + 2 * $gcell)}]]
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
}
proc trunk_stack {net x y top} {
    for {set level 1} {$level < $top} {incr level} {
        trunk_guide $net M$level M[expr {$level + 1}] $x $y $x $y
    }
}
set relaid 0
foreach net [$block getNets] {
    if {![string match clock_trunk_*_out [$net getName]]} continue
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set driver_x [expr {$x / $gcell * $gcell}]
    set driver_y [expr {$y / $gcell * $gcell}]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    trunk_stack $net $driver_x $driver_y 6
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set sink_x [expr {$x / $gcell * $gcell}]
        set sink_y [expr {$y / $gcell * $gcell}]
        trunk_guide $net M6 M6 $driver_x $driver_y $sink_x $driver_y
        trunk_guide $net M6 M7 $sink_x $driver_y $sink_x $driver_y
        trunk_guide $net M7 M7 $sink_x $driver_y $sink_x $sink_y
        trunk_guide $net M6 M7 $sink_x $sink_y $sink_x $sink_y
        trunk_guide $net M6 M6 $sink_x $sink_y $sink_x $sink_y
        trunk_stack $net $sink_x $sink_y 6
    }
    incr relaid
}
puts "aggregator: $relaid clock trunk nets given straight guides"

# Time on the global routes, with the budgets read again from the routed tree
estimate_parasitics -global_routing
read_sdc sdc/aggregator_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
lassign [cell_counts $block] cells slvt
puts [format "aggregator: on global routes, %d cells, setup %.1f ps, TNS %.1f ps, hold %.1f ps" $cells \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/grt_hold.rpt

# The shared detailed route, fill and final stages take the database under this name.
write_db $build/5_1_grt.odb
puts "aggregator: wrote $build/5_1_grt.odb"
