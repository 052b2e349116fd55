# Flat timing across the hierarchy

source scripts/flat_load.tcl

# Whole design, then every path through a partition boundary
set failed 0
proc judge {what delay pins} {
    global failed
    if {$pins eq ""} {
        set paths [find_timing_paths -path_delay $delay]
    } else {
        set paths [find_timing_paths -path_delay $delay -through $pins]
    }
    if {[llength $paths] == 0} {
        puts "flat: FAIL: $what has no constrained $delay path"
        set failed 1
        return
    }
    # One path comes back for each path group; the worst of them is judged
    set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
    if {$slack < 0} {
        set failed 1
    }
    puts [format "flat: %s %s, worst slack %.1f ps: %s" $what [expr {$delay eq "max" ? "setup" : "hold"}] $slack $verdict]
}

foreach delay {max min} {
    judge "whole design" $delay ""
    foreach {copy level} $partition_copies {
        judge "boundary of $copy" $delay [get_pins $copy/*]
    }
}
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/own_checks"}]
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/flat${revision}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/flat${revision}_${mode}_${corner}_hold.rpt

# Report unconstrained endpoints, which hide boundary paths. In shift mode the case analysis on scan_en
# leaves every scan flop's D pin untimed, and the clock gates' SE pins, which scan_en holds at 1, are left
# free only for the clock's sake (scripts/flat_load.tcl). Only those are set aside, each found by its own
# pin.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set unconstrained {}
set scan_data 0
set gate_tests 0
foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pin [get_pins -quiet $name]
    if {$mode eq "shift" && $pin ne "" && [get_property $pin lib_pin_name] eq "SE"
        && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr gate_tests
        continue
    }
    if {$pin ne "" && [get_property $pin lib_pin_name] eq "D"} {
        set enable [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == SE"]
        if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "1"} {
            incr scan_data
            continue
        }
    }
    lappend unconstrained $name
}
set listed [expr {$scan_data + $gate_tests + [llength $unconstrained]}]
if {[regexp {There are (\d+) unconstrained endpoints} $listing -> counted] && $counted != $listed} {
    puts "flat: FAIL: the report counts $counted unconstrained endpoints and lists $listed"
    set failed 1
}
if {$scan_data > 0 || $gate_tests > 0} {
    puts "flat: $scan_data scan flop D pins untimed while scan_en is 1, $gate_tests clock gate SE pins held by scan_en"
}
if {[llength $unconstrained] > 0} {
    puts "flat: FAIL: [llength $unconstrained] unconstrained endpoints\n[join [lrange $unconstrained 0 9] \n]"
    set failed 1
} elseif {[string match "*unconstrained*" $listing] && $scan_data + $gate_tests == 0} {
    puts "flat: FAIL: unparsed unconstrained-endpoint report\n$listing"
    set failed 1
} else {
    puts "flat: no unconstrained endpoint"
}

if {$failed} {
    puts "flat: FAIL, $mode at $corner"
    exit 1
}
puts "flat: PASS, $mode at $corner"
