# Aggregator top, floorplan

source flow/aggregator/load.tcl

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(NORMALIZER_LEF)
read_lef $::env(MERGE_LEF)
read_libraries
read_verilog $build/synth.v
link_design aggregator

# Partition sizes from their abstracts
set normalizer [[ord::get_db] findMaster normalizer]
set merge [[ord::get_db] findMaster merge]
set normalizer_width [microns [$normalizer getWidth]]
set normalizer_height [microns [$normalizer getHeight]]
set merge_width [microns [$merge getWidth]]
set merge_height [microns [$merge getHeight]]
puts "aggregator: normalizer $normalizer_width x $normalizer_height um, merge $merge_width x $merge_height um"

set row 0.27
set site 0.054

# The row of normalizers with its channels sets the width when it is wider than the merge.
set row_width [expr {max($merge_width, 4 * $normalizer_width + 3 * $normalizer_channel)}]
set core_width [expr {ceil(($row_width + 2 * $side_gap) / $site - 1e-6) * $site}]
set die_width [expr {$core_width + 2 * $core_margin}]
set merge_y $south_channel
set normalizer_y [expr {ceil(($merge_y + $merge_height + $middle_channel) / $row - 1e-6) * $row}]
set die_height [expr {ceil(($normalizer_y + $normalizer_height + $north_strip) / $row - 1e-6) * $row}]
puts [format "aggregator: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
read_sdc sdc/aggregator_flow.sdc
set_flow_settings

# Remove logic that drives nothing
eliminate_dead_logic

report_design_area
save_stage floorplan
