# Aggregator top, last repair on the extracted drive repair

source flow/aggregator/load.tcl
source flow/aggregator/backend.tcl
source flow/common/corners.tcl
source flow/aggregator/route_changed.tcl
source flow/aggregator/route_around.tcl
read_db $build/5_5_drive.odb
use_view_copies
read_libraries
set_flow_settings
set block [ord::get_db_block]

# Time the drive repair's route as its extraction read it. The drive repair reroutes the nets around its
# buffers and sized cells, thousands of them, without timing its own result: on the base built from commit
# ffd4710 it took setup at SS from +13.4 ps to -63.5 ps on the configuration receiver and left three pins
# over the slew limit. This stage mends what is left and routes only the nets that it changes.
estimate_parasitics -placement
read_spef -corner SS $build/5_5_drive.spef
read_spef -corner FF $build/5_5_drive.spef
set ::clock_tree_built 1
set constraints sdc/aggregator_flow.sdc
set launch_margin 0.0
if {[info exists ::env(AGGREGATOR_REVISION)]} {
    set constraints sdc/aggregator_$::env(AGGREGATOR_REVISION)_flow.sdc
    set launch_margin 18.0
}
read_sdc $constraints
set_propagated_clock [all_clocks]
proc report_state {label} {
    puts [format "fix: %s, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF, %d slew and %d capacitance violations" \
        $label [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "on the drive repair's route"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/route_fix_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/route_fix_hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/route_fix_drv_before.rpt

# Master and place of every instance before the changes
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Hold endpoints, read before any setup search, with the route repair's targets
set target 3.0
set view_margin 27.0
set capture_margin 8.0
set step 8.0
set setup_floor 40.0
set endpoints [hold_endpoints $target $view_margin $launch_margin $capture_margin]
puts "fix: [llength $endpoints] endpoints under their hold targets"

# Changes are routed globally from here, by FastRoute on the kept wires
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# Repair slew and capacitance without margin, so that only the nets over the limits change. The clock tree
# stays as built, and sizing and buffers use LVT and RVT only.
set_dont_use {*_SL}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
repair_design -max_wire_length $max_wire_length -slew_margin 0 -cap_margin 0
report_state "design rules repaired"

# Repair setup with a margin, by sizing first and then with buffers where sizing falls short. The margin
# covers the detours that the new routes of the changed nets take.
set setup_margin 15.0
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_state "cells sized"
if {[sta::worst_slack -max -scene SS] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
    report_state "paths buffered"
}

# Put a chain of RVT buffers in front of each hold endpoint, where its setup slack allows
set touched {}
set added 0
foreach entry $endpoints {
    lassign $entry name hold wanted setup
    set setup [get_property [get_pins $name] slack_max]
    set count [expr {int(ceil(($wanted - $hold) / $step))}]
    if {$setup ne "" && $setup < $setup_floor * $count} {
        puts [format "fix: %s keeps its hold of %.1f ps, with %.1f ps of setup" $name $hold $setup]
        continue
    }
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    dict set touched [[$iterm getNet] getName] 1
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name route_fix_hold_ -net_name route_fix_hold_net_
        incr added
    }
    puts [format "fix: %s, hold %.1f ps, setup %.1f ps, %d buffers" $name $hold $setup $count]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 0
    }
}
report_state "$added hold buffers added"

# Cells that the repairs added or resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [footprint [dict get $masters $name]] ne [footprint [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}
puts "fix: [llength $changed] cells added or resized"

# Legalize with only those cells free to move. The fillers go out until the route is done.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Clear the wires of the nets that reach a changed cell, and of the cells whose pins an earlier attempt of
# this stage could not reach with the nets around them, and route them among the kept ones
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set changed_nets [dict keys $touched]
set unreached [unreached_cells $build/reports/route_fix_unreached.txt]
foreach inst $unreached {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set touched [$net getName] 1
        }
    }
}
if {[llength $unreached]} {
    foreach name [nets_around $unreached 8.0 2.0] {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "fix: wires of [dict size $touched] nets cleared"
guide_changed_nets $changed_nets
clear_clock_port_nets
detail_route_open_nets $build/reports/route_fix_drc.rpt

# Fill again
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
write_db $build/5_6_fix.odb
puts "fix: wrote $build/5_6_fix.odb"
