# Aggregator top, scan restitch by clock leaf

source flow/aggregator/load.tcl
source flow/aggregator/backend.tcl
source flow/common/corners.tcl
read_db $build/cts.odb
use_view_copies
read_libraries
set_flow_settings
set block [ord::get_db_block]

# Time the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc sdc/aggregator_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

set corners {FF SS}

source flow/common/restitch.tcl

# Collect the members of each chain
foreach {chain clock} $scan_chains {
    set members($chain) {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend members($chain) $inst
        restitch_member $inst $clock $chain
    }
    puts "restitch: chain $chain on $clock has [llength $members($chain)] flops"
}
foreach {chain clock} $scan_chains {
    walk_clock_tree $members($chain) $clock
}

# Scan inputs of both chains
set si_pins {}
foreach {chain clock} $scan_chains {
    foreach inst $members($chain) {
        lappend si_pins [get_pins [$inst getName]/SI]
    }
}
report_scan_hold "before restitch"
fit_launch

# Restitch each chain
set merge_top [microns [[[lindex [instances_of merge] 0] getBBox] yMax]]
set link 15.0
foreach {chain clock} $scan_chains {
    set ends [chain_ends $block $chain $members($chain)]

    # Group the flops by clock leaf on each side of the merge, and order the groups. The walk runs east north
    # of the merge and back west south of it, so that the chain crosses the merge once, at its east end.
    set sequence {}
    foreach side {north south} {
        set insts {}
        foreach inst $members($chain) {
            if {($y($inst) >= $merge_top) == ($side eq "north")} {
                lappend insts $inst
            }
        }
        set groups [leaf_groups $insts $link]
        set keys {}
        foreach group $groups {
            set sum_x 0.0
            foreach inst $group {
                set sum_x [expr {$sum_x + $x($inst)}]
            }
            set mean_x [expr {$sum_x / [llength $group]}]
            lappend keys [expr {$side eq "north" ? $mean_x : -$mean_x}]
        }
        lassign [sequence_groups $groups $keys] side_sequence moved
        puts "restitch: chain $chain, [llength $groups] groups on the $side side, $moved moves"
        set sequence [concat $sequence $side_sequence]
    }

    set order [order_flops $sequence [dict get $ends head_point] [dict get $ends tail_point]]
    stitch_chain $block $chain $order $ends $members($chain)
}

# Report
estimate_parasitics -placement
report_scan_hold "after restitch"
puts [format "restitch: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage scan_restitch
