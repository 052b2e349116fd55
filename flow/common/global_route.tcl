# Global route

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/settings.tcl
source flow/$level/backend.tcl
read_db $build/4_2_cts_repair.odb
read_corners
set_wire_estimates
set_flow_dont_use
set block [ord::get_db_block]

# Read the constraints first, so that the router knows the clock nets and routes them ahead of the rest
set ::clock_tree_built 1
read_constraints sdc/${level}_flow.sdc
set_propagated_clock [all_clocks]

# Route on the partition's own layers, the power straps' M6 included
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
puts "grt: global route done"

# Time on the global routes, with the budgets read again from the routed tree
estimate_parasitics -global_routing
read_constraints sdc/${level}_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grt: on global routes, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

lassign [cell_counts $block] cells slvt
puts [format "grt: %d cells, SLVT %.1f%%" $cells $slvt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/grt_hold.rpt

write_db $build/5_1_grt.odb
