# Aggregator top, ECO revision: repair on the routed wires

source flow/aggregator/load.tcl
source flow/aggregator/backend.tcl
source flow/common/corners.tcl
source flow/aggregator/route_changed.tcl
source flow/aggregator/route_around.tcl
read_db $build/5_3_fill.odb
use_view_copies
read_libraries
set_flow_settings
set block [ord::get_db_block]

# Time the routed wires as the extraction stage read them. Every net is estimated first, so that the nets
# that repair adds have parasitics, and the extracted ones are read over them.
estimate_parasitics -placement
read_spef -corner SS $build/5_3_fill.spef
read_spef -corner FF $build/5_3_fill.spef
set ::clock_tree_built 1
read_sdc sdc/aggregator_eco_flow.sdc
set_propagated_clock [all_clocks]
puts [format "eco: on the routed wires, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF]]
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Master and place of every instance before repair
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Changes are routed globally from here, by FastRoute on the kept wires
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# Repair slew and capacitance on the routed wires. The long nets of the change start at the moved flops,
# whose QN drives the first leg of each net, and the full route lengthened some of the base's nets. The
# clock tree stays as built. Sizing and buffers use LVT and RVT only, so the SLVT share does not grow.
set_dont_use {*_SL}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
puts "eco: after repair of the design rules, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Move each load that its routed wire still leaves over the slew limit to the nearest branch of its own
# buffer tree, where one is driven near it. repair_design estimates wires from the pins, so it misses the
# routes that the change pushed round the moved sync wires (a scan enable branch of the middle channel
# reached three counter flops in the south channel by way of a crossing 36 um west of them). Every branch
# of a buffer tree carries the same signal. Only loads that are not buffers move, so no loop can form.
set branch_reach 20.0
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}
proc tree_root {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        set driver [net_driver $net]
    }
    return $net
}
proc tree_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set rebalanced {}
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    if {[catch {get_pins $name} pin] || ![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance [ord::microns_to_dbu $branch_reach]
    foreach branch [tree_nets [tree_root $net]] {
        set driver [net_driver $branch]
        if {$branch eq $net || $driver eq "NULL"} continue
        lassign [$driver getAvgXY] found branch_x branch_y
        set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
        if {$distance < $best_distance} {
            set best $branch
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        puts "eco: $name has no branch of its tree within $branch_reach um"
        continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set rebalanced [$net getName] 1
    dict set rebalanced [$best getName] 1
    puts [format "eco: %s moved from %s to %s, driven %.1f um away" $name [$net getName] [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}
puts "eco: [dict size $rebalanced] nets rebalanced, [sta::max_slew_violation_count] slew violations"

# Repair setup by sizing alone, then hold with chains of RVT buffers in front of each endpoint under the
# target at either corner, where setup allows
repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
# Paths that start in a partition take more target, by as much as the views read hold better than flat
# timing does there. Between two partitions that is 27 ps (the base's route repair gives the figures). From a
# partition to the top's registers the views read 11 to 18 ps better (the merge's root to the output stage,
# and the normalizers' events to the counters, on the ECO build over the tenth pass's base), and the moved
# flops' load on the output stage's clock leaves makes those paths the ECO's tightest. Paths from the top's
# registers into a partition read about 5 ps worse flat than through the views, as in the base's route repair.
set target 3.0
set view_margin 27.0
set launch_margin 18.0
set capture_margin 8.0
set step 8.0
set setup_floor 40.0
set endpoints [hold_endpoints $target $view_margin $launch_margin $capture_margin]
puts "eco: [llength $endpoints] endpoints under their hold targets"
set added {}
set touched $rebalanced
foreach entry $endpoints {
    lassign $entry name hold wanted setup
    set count [expr {int(ceil(($wanted - $hold) / $step))}]
    if {$setup ne "" && $setup < $setup_floor * $count} {
        puts [format "eco: %s keeps its hold of %.1f ps, with %.1f ps of setup" $name $hold $setup]
        continue
    }
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    dict set touched [[$iterm getNet] getName] 1
    for {set i 0} {$i < $count} {incr i} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_ -net_name eco_hold_net_]
        lappend added [get_full_name $buffer]
    }
}
puts "eco: [llength $added] hold buffers added"
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 0
    }
}

# Cells that repair added or resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [footprint [lindex [dict get $places $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells added or resized"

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

# Clear the wires of the nets that reach a changed cell or lost or gained a load, of the cells whose pins
# an earlier attempt could not reach, and of the nets around those cells and the changed ones, and route
# them among the kept ones
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set changed_nets [dict keys $touched]
set unreached [unreached_cells $build/reports/eco_repair_unreached.txt]
foreach inst $unreached {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [nets_around [concat $changed $unreached] 8.0 2.0] {
    dict set touched $name 1
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: wires of [dict size $touched] nets cleared"
guide_changed_nets $changed_nets
clear_clock_port_nets
detail_route_open_nets $build/reports/eco_repair_drc.rpt

# Fill again
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
write_db $build/5_4_eco.odb
puts "eco: wrote $build/5_4_eco.odb"
