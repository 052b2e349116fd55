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
report_checks -path_delay max -group_path_count 5 -digits 1 > build/own_checks/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > build/own_checks/flat_${mode}_${corner}_hold.rpt

# Report unconstrained endpoints, which hide boundary paths
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unclocked [string trim [sta::redirect_string_end]]
if {$unclocked ne ""} {
    puts "flat: FAIL: unconstrained endpoints\n[join [lrange [split $unclocked \n] 0 9] \n]"
    set failed 1
} else {
    puts "flat: no unconstrained endpoint"
}

if {$failed} {
    puts "flat: FAIL, $mode at $corner"
    exit 1
}
puts "flat: PASS, $mode at $corner"
