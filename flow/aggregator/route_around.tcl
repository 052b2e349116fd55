# Aggregator top, route of the nets around changed cells

# Name the signal nets of the cells within reach_x and reach_y um of any of the given cells. The detailed
# router, working among kept wires, stopped with DRT-1231 on kept scan enable pins near new cells (7 um from
# a drive buffer on the base, and in the ECO's repair), pins that it reaches once their nets are routed afresh.
proc nets_around {cells reach_x reach_y} {
    set block [ord::get_db_block]
    set reach_x [ord::microns_to_dbu $reach_x]
    set reach_y [ord::microns_to_dbu $reach_y]
    set nets {}
    set neighbours 0
    foreach cell $cells {
        set box [$cell getBBox]
        foreach inst [$block getInsts] {
            if {$inst eq $cell || [[$inst getMaster] isBlock]} continue
            set other [$inst getBBox]
            if {[$other xMax] < [$box xMin] - $reach_x || [$other xMin] > [$box xMax] + $reach_x ||
                [$other yMax] < [$box yMin] - $reach_y || [$other yMin] > [$box yMax] + $reach_y} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || ![llength [$net getGuides]]} continue
                dict set nets [$net getName] 1
            }
            incr neighbours
        }
    }
    puts "route: $neighbours cells around [llength $cells] changed ones"
    return [dict keys $nets]
}

# Guides of a net, and their length in um
proc net_guides {net} {
    lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
proc guides_length {guides} {
    set length 0
    foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1
        incr length [expr {$x1 - $x0 + $y1 - $y0}]
    }
    return [ord::dbu_to_microns $length]
}
proc set_net_guides {net guides} {
    set tech [[ord::get_db] getTech]
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::Rect x $x0 $y0 $x1 $y1] 0
    }
}

# Route the changed nets globally twice and give each the shorter of its two routes, while every other net
# keeps its own guides. FastRoute, incremental on the kept wires from a session that the stage starts
# before its changes, does not use M7 over the merge: it sent a drive buffer's net round the merge's east
# end on M2 and M4, 400 um for a 31 um span, with 1.2 ns of slew at its load. CUGR routes every net afresh
# and crosses the merge on M7, but in the crowded middle channel it laid a drive buffer's 20-pin net twice
# as long as FastRoute did (5 pins over the slew limit). The nets cleared around the changed cells keep
# their own guides, since CUGR laid some of them two to three times as long as their old wires.
proc guide_changed_nets {changed} {
    global signal_layers clock_layers layer_adjustments
    set block [ord::get_db_block]
    global_route -end_incremental -allow_congestion
    set fresh {}
    foreach name $changed {
        dict set fresh $name [net_guides [$block findNet $name]]
    }
    set kept {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $fresh [$net getName]] || ![llength [$net getGuides]]} continue
        dict set kept [$net getName] [net_guides $net]
    }
    dict for {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    set_global_routing_layer_adjustment M1 1.0
    set_routing_layers -signal M1-[lindex [split $signal_layers -] 1] -clock $clock_layers
    global_route -use_cugr -allow_congestion -verbose
    dict for {name guides} $kept {
        set_net_guides [$block findNet $name] $guides
    }
    set from_cugr 0
    dict for {name guides} $fresh {
        set net [$block findNet $name]
        set cugr [guides_length [net_guides $net]]
        set fastroute [guides_length $guides]
        if {$fastroute <= $cugr} {
            set_net_guides $net $guides
        } else {
            incr from_cugr
        }
        puts [format "route: %s, guides of %.1f um from FastRoute and %.1f um from CUGR" $name $fastroute $cugr]
    }
    puts "route: [dict size $fresh] changed nets, $from_cugr of them on CUGR's guides; [dict size $kept] nets keep their own"
}

# Cells whose pins an earlier attempt of this stage left without an access point (DRT-1231), from the file
# that the make recipe writes when the router stops. Their nets and the nets around them are cleared too.
proc unreached_cells {file} {
    set cells {}
    if {![file exists $file]} {
        return $cells
    }
    set channel [open $file]
    foreach pin [split [string trim [read $channel]] "\n"] {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "route: no cell $name for the unreached pin $pin"
        }
        lappend cells $inst
    }
    close $channel
    puts "route: [llength $cells] cells with pins that an earlier attempt could not reach"
    return $cells
}
