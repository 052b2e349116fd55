# Aggregator top, global placement and scan stitching

source flow/aggregator/load.tcl
open_stage scan_swap

set block [ord::get_db_block]

# Place for timing alone. The routability mode counts every tile over a partition as blocked, since only M7 is
# free there, and it spent 1,800 iterations without reaching its target. Global route judges congestion instead.
# The critical nets get up to five times the weight of the others, against the default 1.9, because the
# configuration registers that feed the output stage's order check otherwise settle 300 um away, among
# their many non-critical loads in the middle channel.
global_placement -density $place_density -timing_driven \
    -timing_driven_net_weight_max $critical_net_weight

# Supply pins of the placer's own buffers
global_connect

# Stitch one chain for each clock by location, east along the flops north of the merge and back west along those
# south of it, so that both ends lie at the west end beside the pins of chains 20 and 21. A chain that crossed the
# merge between neighbours put some 850 wires on the few M7 tracks over it.
set merge_top [[[lindex [instances_of merge] 0] getBBox] yMax]
foreach {chain clock} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    if {[llength $flops] == 0} {
        error "no scan flops on $clock"
    }
    set outward {}
    set homeward {}
    foreach entry $flops {
        if {[lindex $entry 1] >= $merge_top} {
            lappend outward $entry
        } else {
            lappend homeward $entry
        }
    }
    set flops [concat [lsort -integer -index 0 $outward] [lsort -integer -decreasing -index 0 $homeward]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach entry $flops {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The RTL ties the chain's output low, so move the port from the tie to the last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    puts "aggregator: chain $chain on $clock has [llength $flops] flops"
}

report_design_area
save_stage global_place
