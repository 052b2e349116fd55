# Normalizer port budgets

# Drive and load. Abstract views leave every port undriven, since a timing model would count
# a driver into each of its arcs and the top times its own drivers.
if {![info exists ::abstract_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it is derated by 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set data_max [expr {0.70 * $period}]
set input_min 53

# Capture ports
# The capture inputs reach these pins from the top's pins through a port buffer and wire alone. At FF the top's
# reference register leads the northeast copy's registers, and the derates act on the whole top-level clock
# path, so the hold for these paths is taken here, where there is room for the delay cells, and not in the
# north strip. The top delivers them about 520 ps after this partition's mean arrival at SS (40% of the
# period, the port buffer and the top's lag), so the later edge of the budget is 55% and leaves the delay
# cells room.
set capture_input_min -35
set capture_input_max [expr {0.55 * $period}]
set capture_in [get_ports {cap_valid[*] cap_timestamp[*] cap_descriptor[*]}]
set_input_delay {*}$outside -max $capture_input_max $capture_in
set_input_delay {*}$outside -min $capture_input_min $capture_in
set_output_delay {*}$outside -max $data_max [get_ports {cap_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cap_ready[*]}]

# Sync samples
set sync_in [get_ports {sync_valid sync_port[*] sync_local_time[*] sync_master_time[*]}]
set_input_delay {*}$outside -max $data_max $sync_in
set_input_delay {*}$outside -min $input_min $sync_in

# Last record out
set merged_in [get_ports {merged_time[*] merged_time_valid}]
set_input_delay {*}$outside -max $data_max $merged_in
set_input_delay {*}$outside -min $input_min $merged_in

# Configuration
set config_in [get_ports {cfg_valid cfg_clear cfg_write cfg_address[*] cfg_data[*]}]
set_input_delay {*}$outside -max $data_max $config_in
set_input_delay {*}$outside -min $input_min $config_in

# Leaf interface
set leaf_out [get_ports {leaf_valid[*] leaf_absent[*] leaf_discard[*] leaf_key[*] leaf_descriptor[*]}]
set_output_delay {*}$outside -max $data_max $leaf_out
set_output_delay {*}$outside -min 0 $leaf_out
set_input_delay {*}$outside -max $data_max [get_ports {leaf_credit[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {leaf_credit[*]}]

# Events and status
set status_out [get_ports {event_accepted[*] event_late[*] event_absent[*] event_sync_taken event_sync_dropped
    status_data[*] status_locked}]
set_output_delay {*}$outside -max $data_max $status_out
set_output_delay {*}$outside -min 0 $status_out
set status_in [get_ports {status_port[*] status_capture status_word[*]}]
set_input_delay {*}$outside -max $data_max $status_in
set_input_delay {*}$outside -min $input_min $status_in

# Scan
set_input_delay {*}$outside -max [expr {$scan_in_pct * $period / 100.0}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {$scan_out_pct * $period / 100.0}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The raw reset is asynchronous. Bound it to the reset synchronizer, whose own stages take the
# removal margin, and leave it no hold check.
set_max_delay -ignore_clock_latency [expr {0.30 * $period}] -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
