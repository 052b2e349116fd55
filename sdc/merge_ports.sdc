# Merge port budgets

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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set data_max [expr {0.70 * $period}]
set input_min 53

# Leaf interface
# The leaf bus comes from the normalizers' output registers through about 15 um of top wire, so half the
# period outside covers the normalizer's 30% and the wire. The rest goes to the slot clock gates' enables
# behind leaf_valid, whose clock pins run about 170 ps ahead of their registers.
set leaf_input_max [expr {0.50 * $period}]
set leaf_in [get_ports {leaf_valid[*] leaf_absent[*] leaf_discard[*] leaf_key[*] leaf_descriptor[*]}]
set_input_delay {*}$outside -max $leaf_input_max $leaf_in
set_input_delay {*}$outside -min $input_min $leaf_in
set_output_delay {*}$outside -max $data_max [get_ports {leaf_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {leaf_credit[*]}]

# Merged records and passed time
set merged_out [get_ports {merged_valid merged_discarded merged_port[*] merged_timestamp[*] merged_descriptor[*] passed_time_valid passed_time[*]}]
set_output_delay {*}$outside -max $data_max $merged_out
set_output_delay {*}$outside -min 0 $merged_out

# Scan
set_input_delay {*}$outside -max [expr {$scan_in_pct * $period / 100.0}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {$scan_out_pct * $period / 100.0}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The raw reset is asynchronous. Bound it to the reset synchronizer, whose own stages take the
# removal margin, and leave it no hold check.
set_max_delay -ignore_clock_latency [expr {0.30 * $period}] -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
