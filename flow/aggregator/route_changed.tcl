# Aggregator top, route of the nets that lost their wires

# Clear the wires of the nets on the clock ports. In the route repair's first run the detailed router,
# working round the hold buffers near the southwest corner, cut the clk_core port off its net without
# counting a violation (the sign-off's open and LVS checks found it). Routed afresh from their guides, as
# in the full route, these nets reach their ports.
proc clear_clock_port_nets {} {
    set cleared {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        lappend cleared [$net getName]
    }
    puts "route: wires of the clock port nets cleared: $cleared"
}

# Route in detail among the kept wires, and check antennas
proc detail_route_open_nets {drc_report} {
    global signal_layers clock_layers route_rounds
    set open 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} {
            incr open
        }
    }
    puts "route: $open nets to route among the kept wires"
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set start [clock seconds]
    detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1 -droute_end_iter $route_rounds
    set violations [detailed_route_num_drvs]
    puts [format "route: detailed route done in %.1f minutes, %d violations" [expr {([clock seconds] - $start) / 60.0}] $violations]
    set antennas [check_antennas -report_file [file rootname $drc_report]_antennas.rpt]
    puts "route: $antennas antenna violations"
    if {$violations} {
        puts "route: WARNING: $violations violations left, see $drc_report"
    }
    return $violations
}

# Base name of a cell without its threshold flavour. A swap between threshold twins keeps the footprint and
# every pin, so such cells keep their wires.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    return $base
}

# Whether a pin lies on a partition. A top port has no cell.
proc in_partition {pin} {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
        return 0
    }
    return [expr {[get_property $cell ref_name] in {normalizer merge}}]
}

# Endpoints that miss hold, or pass it by less than their target, at either corner, each with its worst hold
# slack, its target and its setup slack. Paths that start or end in a partition take more target, by as much
# as the views read hold better than flat timing does there: view_margin between two partitions,
# launch_margin from a partition to the top's registers and capture_margin from the top's registers into a
# partition. The hold paths are read out before any setup slack, since a setup search frees them.
proc hold_endpoints {target view_margin launch_margin capture_margin} {
    set holds {}
    foreach corner {SS FF} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max [expr {$target + $view_margin}] \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            set wanted $target
            if {[in_partition [get_property $path startpoint]]} {
                set wanted [expr {$target + ([in_partition $pin] ? $view_margin : $launch_margin)}]
            } elseif {[in_partition $pin]} {
                set wanted [expr {$target + $capture_margin}]
            }
            if {$slack >= $wanted} continue
            if {![dict exists $holds $name] || $slack < [lindex [dict get $holds $name] 0]} {
                dict set holds $name [list $slack $wanted]
            }
        }
    }
    return [lmap {name entry} $holds {list $name {*}$entry [get_property [get_pins $name] slack_max]}]
}
