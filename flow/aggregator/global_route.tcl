# Aggregator top, global route

source flow/aggregator/load.tcl
open_stage repair

# Keep a share of each layer's tracks for the detailed router
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

save_stage global_route
