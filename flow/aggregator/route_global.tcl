# Aggregator top, global route after the clock tree

source flow/aggregator/load.tcl
source flow/aggregator/backend.tcl
source flow/common/corners.tcl
read_db $build/cts_repair.odb
use_view_copies
read_libraries
set_flow_settings
set block [ord::get_db_block]

# Read the constraints first, so that the router knows the clock nets and routes them ahead of the rest
set ::clock_tree_built 1
read_sdc sdc/aggregator_flow.sdc
set_propagated_clock [all_clocks]

# Keep a quarter of each layer's tracks for the detailed router
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
pin_access

# CUGR keeps its lowest layer for pin access. Starting it at M1 lets it route on M2, which it otherwise left
# unused, and took its wire overflow from 35,696 to about 1,500. Even with M1's capacity taken away it leaves
# about 1,200 vertical guides on M1, which the detailed router, limited to M2 and above, does not route on.
set_global_routing_layer_adjustment M1 1.0
set_routing_layers -signal M1-[lindex [split $signal_layers -] 1] -clock $clock_layers

# Route with CUGR, whose layer assignment is three-dimensional. FastRoute put the wires that cross the merge on
# M3, which the merge blocks, and left M7 over it unused: even 202 such nets alone, on an otherwise empty top, kept
# 520 overflow on M3 and none on M7. Its extra rounds then disabled one clock rule after another, for hours.
global_route -use_cugr -allow_congestion -verbose
puts "aggregator: global route done"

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
