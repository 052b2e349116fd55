# Aggregator top, drive repair on the extracted route

source flow/aggregator/load.tcl
source flow/aggregator/backend.tcl
source flow/common/corners.tcl
source flow/aggregator/route_changed.tcl
source flow/aggregator/route_around.tcl
read_db $build/5_4_eco.odb
use_view_copies
read_libraries
set_flow_settings
set block [ord::get_db_block]

# Time the repaired route as its extraction read it. The ECO revision reads its own constraints.
estimate_parasitics -placement
read_spef -corner SS $build/5_4_eco.spef
read_spef -corner FF $build/5_4_eco.spef
set ::clock_tree_built 1
set constraints sdc/aggregator_flow.sdc
if {[info exists ::env(AGGREGATOR_REVISION)]} {
    set constraints sdc/aggregator_$::env(AGGREGATOR_REVISION)_flow.sdc
}
read_sdc $constraints
set_propagated_clock [all_clocks]
puts [format "drive: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF]]
puts "drive: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Find the nets over the slew or capacitance limit on their extracted wires. Their routes run far longer
# than their pins' spread, most of them round the merge, where the rerouted nets of a repair find the M7
# tracks over it taken. A repair that estimates wires from the pins does not see them.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set weak {}
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    if {![catch {get_pins $name} pin] && [llength $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
        set net [$bterm getNet]
    } else {
        error "drive: no pin or port $name"
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    dict set weak [$net getName] 1
}
puts "drive: [dict size $weak] nets over the limits"

# Master of every instance before the changes
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Drive each of them from a strong buffer beside its driver, so that the long route hangs on the buffer.
# FastRoute follows the changes from here.
global_route -start_incremental -allow_congestion
set added {}
set touched {}
foreach name [dict keys $weak] {
    set net [$block findNet $name]
    set place ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [get_pins [$iterm getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            set place [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    if {$place eq "" || ![llength $loads]} {
        error "drive: net $name has no driver or no load to buffer"
    }
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads -location $place \
        -buffer_name route_drive_ -net_name route_drive_net_]
    set inst [$block findInst [get_full_name $buffer]]
    lappend added $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    puts [format "drive: %s from %s at %.1f %.1f um, %d loads" $name [get_full_name $buffer] {*}$place [llength $loads]]
}
puts [format "drive: %d buffers added, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" [llength $added] \
    [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF]]

# Size the top's own cells for setup with a margin. Flat timing reads the port paths against the mean
# arrival of every port register of the flat design, which on the ninth pass lay 13 ps later than the one
# that the views give, so the sync_valid input path that passed here by 4 ps missed there by 11 ps.
set setup_margin 20.0
set_dont_use {*_SL}
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
set resized 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [lsearch -exact $added $inst] >= 0} continue
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if {$before eq $after} continue
    if {[footprint $before] eq [footprint $after]} {
        incr swapped
        continue
    }
    lappend added $inst
    incr resized
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
puts [format "drive: %d cells resized, %d swapped to another threshold, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    $resized $swapped [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF]]

# Legalize with only the new and resized cells free to move. The fillers go out until the route is done.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set changed_nets [dict keys $touched]

# Route afresh the nets that the repair's route left with violations, on new guides. The repair guides its
# changed nets with FastRoute alone, which sent a hold buffer's net round the merge's west end, through the
# 2.16 um gap beside it, where the router ran into the merge's obstruction for 13 rounds (9 markers on the
# base built from commit ffd4710).
set report $build/reports/route_repair_drc.rpt
if {[info exists ::env(AGGREGATOR_REVISION)]} {
    set report $build/reports/eco_repair_drc.rpt
}
set channel [open $report]
set left {}
foreach name [regexp -all -inline {net:(\S+)} [read $channel]] {
    if {[string match net:* $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set left $name 1
}
close $channel
foreach name [dict keys $left] {
    dict set touched $name 1
    if {[lsearch -exact $changed_nets $name] < 0} {
        lappend changed_nets $name
    }
}
puts "drive: [dict size $left] nets with violations left by the repair's route: [dict keys $left]"

# Clear the nets of the cells whose pins an earlier attempt could not reach, and the nets around those
# cells and the changed ones, and route the cleared nets
set unreached [unreached_cells $build/reports/route_drive_unreached.txt]
foreach inst $unreached {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [nets_around [concat $added $unreached] 8.0 2.0] {
    dict set touched $name 1
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "drive: wires of [dict size $touched] nets cleared"
guide_changed_nets $changed_nets
clear_clock_port_nets
detail_route_open_nets $build/reports/route_drive_drc.rpt

# Fill again
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
write_db $build/5_5_drive.odb
puts "drive: wrote $build/5_5_drive.odb"
