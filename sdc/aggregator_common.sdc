# Aggregator top, constraints shared by every mode

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads. Abstract views leave every port undriven, since a timing model would count a driver
# into each of its arcs.
if {![info exists ::abstract_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set hclk_outside [at_mean_arrival hclk]

# Capture ports
set capture_inputs [get_ports {cap_valid[*] cap_timestamp[*] cap_descriptor[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $capture_inputs
set_input_delay {*}$core_outside -min 0 $capture_inputs
# In shift the capture outputs take the 45% that every output gets there.
set capture_output_share [expr {$mode eq "shift" ? 0.45 : 0.40}]
set_output_delay {*}$core_outside -max [expr {$capture_output_share * $core_period}] [get_ports {cap_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cap_ready[*]}]

# Sync samples
set sync_inputs [get_ports {sync_valid sync_port[*] sync_local_time[*] sync_master_time[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $sync_inputs
set_input_delay {*}$core_outside -min 0 $sync_inputs

# Merged records
set record_outputs [get_ports {out_valid out_port[*] out_timestamp[*] out_descriptor[*]}]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $record_outputs
set_output_delay {*}$core_outside -min 0 $record_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_outside -max [expr {0.45 * $hclk_period}] $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max [expr {0.45 * $hclk_period}] $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan chains, 21 on clk_core and the last on hclk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 21} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$hclk_outside -max [expr {0.40 * $hclk_period}] [get_ports {scan_in[21]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$hclk_outside -max [expr {0.45 * $hclk_period}] [get_ports {scan_out[21]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[21]}]

# Core reset
# rst_core_n is asserted asynchronously and released through the synchronizer of each level, so it has no
# input delay. Bound its wire to one clk_core period and drop hold, since only the synchronizers see it.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
set_false_path -hold -from [get_ports rst_core_n]

# Crossings between clk_core and hclk
# The configuration, snapshot and reset-seen handshakes cross through two-flop synchronizers, and their data
# is held until the acknowledge returns. Bound each crossing to one clk_core period so that the held data
# settles before the request is seen, and drop hold, which has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] $core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
