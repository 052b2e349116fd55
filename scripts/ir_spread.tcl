# Top-level static drop with the partitions' current spread

set db_file [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "build/aggregator/6_final.odb"}]
set reports [expr {[info exists ::env(IR_REPORTS)] ? $::env(IR_REPORTS) : "build/signoff"}]
set top_report [expr {[info exists ::env(IR_TOP_REPORT)] ? $::env(IR_TOP_REPORT) : "$reports/aggregator/report.json"}]
set out [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/own_checks/ir"}]

proc fail {message} {
    puts "ir: FAIL: $message"
    exit 1
}

proc read_text {name} {
    if {![file exists $name]} {
        fail "no file $name"
    }
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# Read a figure that a sign-off run recorded, in mW
proc recorded_mw {report figure} {
    set pattern [string cat {"} $figure {": ([-0-9.eE+]+)}]
    if {![regexp $pattern [read_text $report] -> value]} {
        fail "$report has no $figure"
    }
    return $value
}

set limit_text [read_text signoff/aggregator.limits.toml]
if {![regexp {ir_drop_pct = ([0-9.]+)} $limit_text -> limit]} {
    fail "no ir_drop_pct in signoff/aggregator.limits.toml"
}
set volts 0.63

read_db $db_file
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $out
puts "ir: $db_file, limit $limit%"

# Set sheet and cut resistances in ohms. The kit's LEF gives none, so these are the values that the sign-off
# drop analysis sets, which makes the two figures comparable.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}

# Give each partition copy the power of its own sign-off run, and spread the top's own power over its
# logic cells by area (fill and tap cells draw none). No Liberty is read: with one loaded, the analysis no
# longer puts a partition's current on its supply pins.
set partition_mw [dict create]
foreach level {normalizer merge} {
    dict set partition_mw $level [recorded_mw $reports/$level/report.json power_mw]
}

# With IR_REGISTER_FILE_MW set, each of the normalizer's eight register files draws that power in place of
# what its run gave them (the kit view's own power plus the limits' 1.2 mW)
if {[info exists ::env(IR_REGISTER_FILE_MW)]} {
    set runs_mw [dict get $partition_mw normalizer]
    dict set partition_mw normalizer [expr {$runs_mw - [recorded_mw $reports/normalizer/report.json macro_power_mw] \
        + 8 * $::env(IR_REGISTER_FILE_MW)}]
    puts [format "ir: register files at %s mW each, normalizer %.1f mW in place of %.1f mW" \
        $::env(IR_REGISTER_FILE_MW) [dict get $partition_mw normalizer] $runs_mw]
}
set top_mw [expr {[recorded_mw $top_report power_mw] - [recorded_mw $top_report macro_power_mw]}]
proc draws_power {master} {
    return [expr {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]}]
}
set top_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[draws_power $master]} {
        set top_area [expr {$top_area + [$master getWidth] * double([$master getHeight])}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $partition_mw $name]} {
        set watts [expr {[dict get $partition_mw $name] * 1e-3}]
    } elseif {![draws_power $master]} {
        set watts 0.0
    } else {
        set watts [expr {$top_mw * 1e-3 * [$master getWidth] * double([$master getHeight]) / $top_area}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
}
puts [format "ir: normalizer %.1f mW, merge %.1f mW a copy, top cells %.1f mW" \
    [dict get $partition_mw normalizer] [dict get $partition_mw merge] $top_mw]

# Split each partition's supply straps at the top's M7 strap pitch. The analysis feeds a pin's current
# into the middle of each of its shapes, so each segment now takes its share where the partition draws
# it along the strap. The whole strap stays as well, with one share of its own in the middle.
set strap_pitch [ord::microns_to_dbu 10.8]
foreach level {normalizer merge} {
    set master [$db findMaster $level]
    foreach supply {VDD VSS} {
        set mpin [lindex [[$master findMTerm $supply] getMPins] 0]
        set shapes [$mpin getGeometry]
        foreach box $shapes {
            set layer [$box getTechLayer]
            for {set x [$box xMin]} {$x < [$box xMax]} {incr x $strap_pitch} {
                odb::dbBox_create $mpin $layer $x [$box yMin] [expr {min($x + $strap_pitch, [$box xMax])}] [$box yMax]
            }
        }
        puts "ir: $level $supply, [llength $shapes] straps split into [expr {[llength [$mpin getGeometry]] - [llength $shapes]}] segments"
    }
}

# Feed each rail at its bumps, as the sign-off configuration places them: a 1.6 um square on the M9 strap
# at each point
set config [read_text signoff/aggregator_common.toml]
set failed 0
foreach supply {VDD VSS} {
    set_pdnsim_net_voltage -net $supply -voltage [expr {$supply eq "VDD" ? $volts : 0.0}]
}
foreach supply {VDD VSS} {
    if {![regexp "sources.$supply = \\\[(.*?)\\n\\\]" $config -> points]} {
        fail "no sources.$supply in signoff/aggregator_common.toml"
    }
    set net [$block findNet $supply]
    set port [odb::dbBTerm_create $net ir_source_$supply]
    set pin [odb::dbBPin_create $port]
    set count 0
    foreach {all layer x y} [regexp -all -inline {\["(M9)", ([0-9.]+), ([0-9.]+)\]} $points] {
        set center_x [ord::microns_to_dbu $x]
        set center_y [ord::microns_to_dbu $y]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$center_x - 800}] [expr {$center_y - 800}] \
            [expr {$center_x + 800}] [expr {$center_y + 800}]
        incr count
    }
    if {$count == 0} {
        fail "no $supply source point read"
    }
    $pin setPlacementStatus FIRM
    puts "ir: $supply fed at $count points"

    # Analyze and read the worst node's drop
    analyze_power_grid -net $supply -voltage_file $out/$supply.voltage.csv
    set worst 0.0
    set place ""
    set channel [open $out/$supply.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {$supply eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set place "$instance ($x, $y)"
        }
    }
    close $channel
    if {$place eq ""} {
        fail "no node voltage read for $supply"
    }
    set percent [expr {100.0 * $worst / $volts}]
    set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
    if {$percent > $limit} {
        set failed 1
    }
    puts [format "ir: %s drop %.2f%% (%.1f mV) at %s, limit %.1f%%: %s" $supply $percent [expr {$worst * 1e3}] $place $limit $verdict]
}

if {$failed} {
    puts "ir: FAIL"
    exit 1
}
puts "ir: PASS"
