# Placement repair

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/$level/settings.tcl
read_db $build/3_1_place.odb
read_corner SS
# The flow constraints leave scan_en free, so that repair buffers its net, which reaches every scan flop
read_constraints sdc/${level}_flow.sdc
set_wire_estimates
set_flow_dont_use
estimate_parasitics -placement
set block [ord::get_db_block]

# Buffer every port, so that the top drives and loads one small cell at each pin
buffer_ports -inputs -outputs
puts "repair: ports buffered"

# Repair slew, capacitance and fanout, then setup
repair_design
puts "repair: design repaired, worst slack [format %.1f [sta::worst_slack -max]] ps"
repair_timing -setup -repair_tns 100
puts "repair: timing repaired, worst slack [format %.1f [sta::worst_slack -max]] ps"

# Trade SLVT cells with the most slack for their LVT twins, in rounds, until the share is below target
proc slvt_share {} {
    set all [expr {[llength [get_cells *]] - [llength [get_cells * -filter "ref_name =~ TAPCELL*"]]
        - [llength [get_cells * -filter "ref_name == fakeregfile_128x64"]]}]
    return [expr {100.0 * [llength [get_cells * -filter "ref_name =~ *_SL"]] / $all}]
}
set share [slvt_share]
puts "repair: SLVT share [format %.1f $share]%"
while {$share > $slvt_target} {
    set keyed {}
    foreach cell [get_cells * -filter "ref_name =~ *_SL"] {
        set worst 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
        if {$worst > $slvt_swap_slack} { lappend keyed [list $worst $cell] }
    }
    set excess [expr {int(ceil(($share - $slvt_target) * [llength [get_cells *]] / 100.0))}]
    set round [lrange [lsort -real -decreasing -index 0 $keyed] 0 [expr {min($excess, $slvt_round) - 1}]]
    if {![llength $round]} break
    foreach item $round {
        set cell [lindex $item 1]
        replace_cell $cell [regsub {_SL$} [get_property $cell ref_name] _L]
    }

    # Swapped cells lose their nets' parasitics, so estimate them again before timing
    estimate_parasitics -placement
    set share [slvt_share]
    puts "repair: [llength $round] SLVT cells swapped to LVT, share [format %.1f $share]%, worst slack [format %.1f [sta::worst_slack -max]] ps"
}

# Mend what the swap cost without SLVT
set_dont_use {*_SL}
repair_timing -setup -repair_tns 100
puts "repair: timing repaired again, worst slack [format %.1f [sta::worst_slack -max]] ps, SLVT share [format %.1f [slvt_share]]%"

# Legalize what repair moved and added
detailed_placement
optimize_mirroring
global_connect

write_db $build/3_2_repair.odb

set failures [placement_checks $macro_orientation $asynchronous_inputs]
puts "repair: $failures of 4 checks failed"
if {$failures} { exit 1 }
