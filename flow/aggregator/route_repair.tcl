# Aggregator top, timing repair on the routed design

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

# Time the routed wires as the extraction stage read them from this database. Every net is estimated
# first, so that the nets that repair changes have parasitics, and the extracted ones are read over them.
estimate_parasitics -placement
read_spef -corner SS $build/5_3_fill.spef
read_spef -corner FF $build/5_3_fill.spef
set ::clock_tree_built 1
read_sdc sdc/aggregator_flow.sdc
set_propagated_clock [all_clocks]
puts [format "repair: on the routed wires, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF]]

# Master and place of every instance before repair
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Endpoints under their hold targets. The partitions' input pins are endpoints too, through their views'
# checks. On paths from one partition to another, the views read hold 22 to 26 ps better than flat timing
# does (the merge's leaf inputs on the eighth pass), since both the launching view's clock-to-output arc and the capturing view's
# hold arc come from their partitions' late paths. Those paths take that much more target. Paths from the
# top's registers into a partition read 5.1 ps worse in flat timing than through the views (sync master time
# into u_normalizer_0, -2.9 ps flat at FF against +2.2 ps in sign-off, on the rebuild of commit ebad3f4),
# so they take 8 ps more.
set target 3.0
set view_margin 27.0
set capture_margin 8.0
set step 8.0
set setup_floor 40.0
set endpoints [hold_endpoints $target $view_margin 0.0 $capture_margin]
puts "repair: [llength $endpoints] endpoints under their hold targets ($target ps, [expr {$target + $capture_margin}] ps into a partition, [expr {$target + $view_margin}] ps between partitions)"

# Changes are routed globally from here, by FastRoute on the kept wires, as the routes of the nets that
# repair touches are short
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# Repair slew and capacitance on the routed wires, then setup by sizing alone. The eighth pass left 24 pins
# over the slew limit at SS, on long-wire buffers whose input nets the route lengthened. The clock tree stays
# as built. Sizing and buffers use LVT and RVT only, so the SLVT share does not grow. The capture port
# buffers stay as placed under their pins, since they are held.
set_dont_use {*_SL}
puts "repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 0
    }
}
puts "repair: after repair of the design rules, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
puts [format "repair: cells sized, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF]]
set endpoints [hold_endpoints $target $view_margin 0.0 $capture_margin]

# Put a chain of RVT buffers, about step ps each at FF, in front of each such endpoint, where its setup
# slack allows
set added {}
set skipped 0
set touched {}
foreach entry $endpoints {
    lassign $entry name hold wanted setup
    set count [expr {int(ceil(($wanted - $hold) / $step))}]
    if {$setup ne "" && $setup < $setup_floor * $count} {
        puts [format "repair: %s keeps its hold of %.1f ps, with %.1f ps of setup" $name $hold $setup]
        incr skipped
        continue
    }
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    dict set touched [[$iterm getNet] getName] 1
    for {set i 0} {$i < $count} {incr i} {
        set index [llength $added]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name route_hold_$index -net_name route_hold_${index}_net
        lappend added route_hold_$index
    }
    puts [format "repair: %s, hold %.1f ps, setup %.1f ps, %d buffers" $name $hold $setup $count]
}
puts "repair: [llength $added] buffers added, $skipped endpoints left for want of setup"

# Find the cells that repair added or resized. A swap between threshold twins keeps the footprint and
# every pin, so those cells keep their wires.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [footprint [lindex [dict get $places $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}
puts "repair: [llength $changed] cells added or resized"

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

# Clear the wires of the nets that reach a changed cell or lost a load to a buffer, and route them among
# the kept ones. The router stopped with DRT-1231 on a kept scan enable pin near a resized cell on the
# rebuild from ebad3f4, so the nets of the cells whose pins an earlier attempt could not reach, and the nets
# around them, are cleared as well.
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set unreached [unreached_cells $build/reports/route_repair_unreached.txt]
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
puts "repair: wires of [dict size $touched] nets cleared"
global_route -end_incremental -allow_congestion
clear_clock_port_nets
detail_route_open_nets $build/reports/route_repair_drc.rpt

# Fill again
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
write_db $build/5_4_eco.odb
