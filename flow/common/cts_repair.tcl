# Repair after the clock tree

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/settings.tcl
source flow/$level/backend.tcl
read_db $build/4_1_cts.odb
read_corners
set_wire_estimates
set_flow_dont_use
set block [ord::get_db_block]

# Read the budgets, counted from the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints sdc/${level}_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Restitch the scan chains along the clock leaves
source flow/common/scan_restitch.tcl

puts "cts: before repair, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair slew and capacitance with a margin, since the routed wires read up to a quarter slower than the
# placement estimate, then setup, then hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "cts: setup repaired, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Hold buffers come from LVT and RVT only, so the SLVT share does not grow
set_dont_use {*_SL}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "cts: hold repaired, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Legalize what repair added
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
lassign [cell_counts $block] cells slvt
puts [format "cts: %d cells, SLVT %.1f%%, setup %.1f ps, hold %.1f ps" $cells $slvt [sta::worst_slack -max] [sta::worst_slack -min]]
report_clock_arrivals cts clk_core
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/cts_setup.rpt

write_db $build/4_2_cts_repair.odb
