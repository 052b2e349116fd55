# Timing repair on the routed database

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/settings.tcl
source flow/$level/backend.tcl
read_db $build/5_2_route.odb
read_corners
set_wire_estimates
set_flow_dont_use
set block [ord::get_db_block]

# Extract the routed wires and time them with the flow constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
read_spef -corner SS $build/5_2_route.spef
read_spef -corner FF $build/5_2_route.spef
set ::clock_tree_built 1
read_constraints sdc/${level}_flow.sdc
set_propagated_clock [all_clocks]
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_clock_arrivals eco clk_core

# Note each net's pins and each cell's place, to find what repair touches
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair setup, then hold with LVT and RVT cells, on the extracted wires; new and changed nets are estimated.
# The hold margin is smaller than after the tree, since the wires are now extracted.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts [format "eco: setup repaired, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set_dont_use {*_SL}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
puts [format "eco: hold repaired, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
detailed_placement
global_connect

# Take the wires off every net whose pins changed or whose cells moved or were resized, and route them again
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
set rewired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental

# Route the touched nets in detail
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/reports/route_repair_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: detailed route done, $violations violations"
lassign [cell_counts $block] cells slvt
puts [format "eco: %d cells, SLVT %.1f%%" $cells $slvt]
if {$violations} {
    puts "eco: WARNING: $violations violations left, see $build/reports/route_repair_drc.rpt"
}
write_db $build/5_2_route_repair.odb
