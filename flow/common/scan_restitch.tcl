# Partition scan restitch by clock leaf

# Each chain keeps its flops and its ends. Its flops are grouped by clock leaf, and the groups keep the order
# of the placed stitch, taken at the mean position of their flops in the chain. Stitched by place alone,
# 7,089 of the normalizer's 8,393 hops joined flops of different leaves, and 4,087 of them came under the
# hold margin, for some 5,400 hold buffers.
set corners {FF SS}
set link 15.0
source flow/common/restitch.tcl
sta::worst_slack_cmd max

# Follow every scan input back to the flop or the port that drives it
set next_of {}
set heads {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [scan_source [$inst findITerm SI]] driver buffers
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
        dict set next_of [$driver getInst] $inst
        continue
    }
    set net [expr {[llength $buffers] ? [[[lindex $buffers end] findITerm A] getNet] : [[$inst findITerm SI] getNet]}]
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || ![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
        error "the scan input of [$inst getName] comes from neither a flop nor a scan input port"
    }
    dict set heads $chain $inst
}

# Collect each chain from its head
set si_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {![dict exists $heads $chain]} {
        error "no flop takes scan_in\[$chain\]"
    }
    set members($chain) {}
    set inst [dict get $heads $chain]
    while 1 {
        lappend members($chain) $inst
        restitch_member $inst clk_core $chain
        lappend si_pins [get_pins [$inst getName]/SI]
        if {![dict exists $next_of $inst]} break
        set inst [dict get $next_of $inst]
    }
    puts "restitch: chain $chain has [llength $members($chain)] flops"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    walk_clock_tree $members($chain) clk_core
}
report_scan_hold "before restitch"
fit_launch

# Restitch each chain
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set ends [chain_ends $block $chain $members($chain)]
    set position {}
    set index 0
    foreach inst $members($chain) {
        dict set position $inst $index
        incr index
    }
    set groups [leaf_groups $members($chain) $link]
    set keys [lmap group $groups {
        expr {[tcl::mathop::+ {*}[lmap inst $group {dict get $position $inst}]] / double([llength $group])}
    }]
    lassign [sequence_groups $groups $keys] sequence moved
    puts "restitch: chain $chain, [llength $groups] groups, $moved moves"
    set order [order_flops $sequence [dict get $ends head_point] [dict get $ends tail_point]]
    stitch_chain $block $chain $order $ends $members($chain)
}

estimate_parasitics -placement
report_scan_hold "after restitch"
