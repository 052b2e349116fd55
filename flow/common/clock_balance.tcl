# Clock leaf balance

# Add a clock buffer driving a new net from a net, at a location in um
proc add_clock_buffer {master name input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Register count and mean arrival at SS in ps of each leaf net of a clock
proc leaf_arrivals {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set leaves {}
    dict for {pin corners} $pins {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
        dict lappend leaves [$net getName] [expr {[dict get $corners SS] * 1e12}]
    }
    set arrivals {}
    dict for {net times} $leaves {
        dict set arrivals $net [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    return $arrivals
}

# Whether a clock net lies below a clock gate
proc gated_clock_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# Delay each leaf that reaches its registers earlier than the target by a chain of buffers ahead of
# its driver. The target is the arrival below which the given share of the registers lies. The
# builder leaves gated branches up to 50 ps from the free-running ones, and every register pair
# across such branches would otherwise need hold buffers in its data path.
#
# With skip_gated, leaves below a clock gate keep the builder's arrival and do not count toward the
# target. At the top those leaves clock banks that copy other registers in bulk. Balanced at SS they
# came 20 to 45 ps after their sources at FF, since the gates' branches carry more wire, and each of
# their 2,600 bits then needed hold buffers.
proc balance_leaves {clock buffer step share {skip_gated 0}} {
    set block [ord::get_db_block]
    set arrivals [leaf_arrivals $clock]
    if {$skip_gated} {
        set kept {}
        set skipped 0
        dict for {net figure} $arrivals {
            if {[gated_clock_net [$block findNet $net]]} {
                incr skipped [lindex $figure 0]
            } else {
                dict set kept $net $figure
            }
        }
        puts "balance: $clock, $skipped registers below clock gates keep their arrival"
        set arrivals $kept
    }
    set weighted {}
    dict for {net figure} $arrivals {
        lassign $figure registers mean
        lappend weighted [list $mean $registers]
    }
    set total [tcl::mathop::+ {*}[lmap item $weighted {lindex $item 1}]]
    set counted 0
    foreach item [lsort -real -index 0 $weighted] {
        incr counted [lindex $item 1]
        set target [lindex $item 0]
        if {$counted >= $share * $total} break
    }
    puts [format "balance: %s target %.1f ps at SS, %d leaves" $clock $target [dict size $arrivals]]

    # Two rounds: the second adds what the first fell short by. A leaf whose net feeds only registers
    # is delayed ahead of its driver. A net that also feeds the tree below it (a clock gate or a
    # buffer) keeps its driver, and its registers move behind a chain of their own, so that the
    # branches below are not delayed twice.
    set added 0
    foreach round {1 2} {
        dict for {net figure} $arrivals {
            lassign $figure registers mean
            set steps [expr {int(($target - $mean) / $step)}]
            if {$steps <= 0} continue
            set leaf_net [$block findNet $net]
            set driver [$leaf_net getFirstOutput]
            if {$driver eq "NULL"} continue
            set leaf [$driver getInst]
            set register_pins {}
            set tree_pins 0
            foreach iterm [$leaf_net getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[[$iterm getInst] isBlock]} continue
                if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend register_pins $iterm
                } else {
                    incr tree_pins
                }
            }
            lassign [$leaf getLocation] x y
            if {$tree_pins == 0} {
                set input [$leaf findITerm A]
                if {$input eq "NULL"} { set input [$leaf findITerm CLK] }
                for {set index 0} {$index < $steps} {incr index} {
                    set feed [$input getNet]
                    $input disconnect
                    set delay [add_clock_buffer $buffer clock_balance_${clock}_$added $feed [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                    $input connect [[$delay findITerm Y] getNet]
                    incr added
                }
            } else {
                set feed $leaf_net
                for {set index 0} {$index < $steps} {incr index} {
                    set delay [add_clock_buffer $buffer clock_balance_${clock}_$added $feed [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                    set feed [[$delay findITerm Y] getNet]
                    incr added
                }
                foreach iterm $register_pins {
                    $iterm disconnect
                    $iterm connect $feed
                }
            }
        }
        detailed_placement
        estimate_parasitics -placement
        set measured [leaf_arrivals $clock]
        set arrivals {}
        dict for {net figure} $measured {
            if {!$skip_gated || ![gated_clock_net [$block findNet $net]]} { dict set arrivals $net $figure }
        }
        set early 0
        set late 0
        dict for {net figure} $arrivals {
            lassign $figure registers mean
            if {$mean < $target - $step / 2.0} { incr early $registers }
            if {$mean > $target + $step} { incr late $registers }
        }
        puts "balance: $clock round $round, $added buffers in all, $early registers still early, $late later than the target"
    }
}

# Split each buffered clock net whose slowest sink slew is over the limit: a copy of its driver, fed from
# the same net, takes the half of the sinks that lies furthest along the net's longer side. The branch
# keeps its depth, so the balance that follows has little to mend. The builder sizes leaves by load alone,
# and a leaf that spans 80 um of M5 reaches 110 ps at its far sinks whatever drives it.
proc split_slow_clock_nets {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach round {1 2 3} {
        estimate_parasitics -placement
        set slow {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set worst 0
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {$pin eq ""} continue
                set worst [expr {max($worst, [get_property $pin slew_max])}]
                lappend sinks $iterm
            }
            if {$worst > $limit && [llength $sinks] >= 2} { lappend slow [list $net $inst $sinks $worst] }
        }
        if {![llength $slow]} break
        foreach item $slow {
            lassign $item net inst sinks worst
            set box [$net getTermBBox]
            set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
            set ordered [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
            set half [lrange $ordered [expr {[llength $ordered] / 2}] end]
            set x 0
            set y 0
            foreach entry $half {
                lassign [[lindex $entry 0] getAvgXY] found sink_x sink_y
                incr x $sink_x
                incr y $sink_y
            }
            set count [llength $half]
            set copy [add_clock_buffer [[$inst getMaster] getName] clock_split_$split [[$inst findITerm A] getNet] \
                [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
            foreach entry $half {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect [[$copy findITerm Y] getNet]
            }
            puts [format "split: %s, sink slew %.1f ps, %d of %d sinks moved to %s" [$net getName] $worst $count \
                [llength $sinks] [$copy getName]]
            incr split
        }
        detailed_placement
    }
    puts "split: $split clock nets split"
}
