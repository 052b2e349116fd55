# Flat design for sta

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
    puts "flat: FAIL: $message"
    exit 1
}

# Find the final netlist and parasitics of every level
set files [dict create]
foreach level {normalizer merge aggregator} {
    foreach kind {v spef} {
        set variable FLAT_[string toupper $level]_[string toupper $kind]
        set file [expr {[info exists ::env($variable)] ? $::env($variable) : "build/$level/6_final.$kind"}]
        if {![file exists $file]} {
            fail "$level has no final [expr {$kind eq "v" ? "netlist" : "SPEF"}] ($file)"
        }
        dict set files $level $kind $file
    }
}
puts "flat: $mode at $corner"

# Read the cells of one corner and the register file's typical view
foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Link the top over the partitions' netlists
foreach level {normalizer merge aggregator} {
    read_verilog [dict get $files $level v]
}
link_design aggregator
set partition_copies {}
foreach level {normalizer merge} {
    set copies [get_cells -quiet -filter "ref_name == $level" *]
    if {[llength $copies] == 0} {
        fail "the top places no $level"
    }
    foreach copy $copies {
        lappend partition_copies [get_full_name $copy] $level
    }
}

# Annotate the top, then each partition copy with its own extraction
read_spef [dict get $files aggregator spef]
foreach {copy level} $partition_copies {
    read_spef -path $copy [dict get $files $level spef]
    puts "flat: $copy annotated from [dict get $files $level spef]"
}

# Read the constraints of the revision, the ECO's own with FLAT_REVISION=eco
set ::clock_tree_built 1
set revision ""
if {[info exists ::env(FLAT_REVISION)]} {
    set revision _$::env(FLAT_REVISION)
}
read_sdc sdc/aggregator${revision}_$mode.sdc

# The register file has only a typical view, so it gets the wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_propagated_clock [all_clocks]

# Hold the scan flops' own multiplexers in shift mode, not the clock gates' test pins. sta disables the
# CLK to GCLK arc of an ICG whose SE pin is constant, so the case analysis on the scan_en port would leave
# every register behind a clock gate unclocked.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -hierarchical -quiet -filter "lib_pin_name == SE"]
    set flop_enables [lmap pin $scan_enables {
        expr {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
    }]
    if {[llength $flop_enables] == 0} {
        fail "no scan flop SE pins found"
    }
    set_case_analysis 1 $flop_enables
    puts "flat: scan_en held at 1 on [llength $flop_enables] scan flops, [expr {[llength $scan_enables] - [llength $flop_enables]}] clock gates left free"
}

# Require parasitics on every driven net that has a load. Drivers without a load have no wire to extract:
# unused register file outputs, tie cells and unread input ports.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report"
}
set loaded 0
set unloaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
        # An output left open, as the ECO leaves the clock leaves that lost every sink, has no net
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq "NULL"} {
            set net ""
        }
    } else {
        fail "unannotated driver $name is neither a pin nor a port"
    }
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
    if {$net ne "" && [get_ports -quiet [get_full_name $net]] ne ""} {
        incr loads [llength [get_ports -quiet [get_full_name $net] -filter "direction == output"]]
    }
    if {$loads > 0} {
        incr loaded
        puts "flat: $name drives $loads loads without parasitics"
    } else {
        incr unloaded
    }
}
puts "flat: $unannotated unannotated drivers, $unloaded of them without a load"
if {$loaded > 0} {
    fail "$loaded drivers with loads but without parasitics"
}
