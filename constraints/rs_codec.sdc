# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 6.667
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
if {$sdc_mode eq "shift"} {
  set test_value 1
} else {
  set test_value 0
}
# scan_en selects the scan input of every flop and is high only while shifting
set_case_analysis $test_value [get_ports scan_en]
# test_mode opens the clock gates and bypasses the reset synchronizers, high only in scan test
set_case_analysis $test_value [get_ports test_mode]

# ELECTRICAL
set_max_fanout 8 [current_design]
if {$sdc_driving_cell} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# device-in, device-out and scrub commands
set device_in [get_ports -filter "direction == input" ch_*]
set device_out [get_ports -filter "direction == output" ch_*]
set_input_delay {*}$core -max 3.0 $device_in
# The top's device inputs also run straight to these pins, and flat timing at the fast corner showed
# the partition's registers behind the top's (run record Top routed in bank columns), so the inputs
# are held 0.2 ns longer
set_input_delay {*}$core -min -0.2 $device_in
set_output_delay {*}$core -max 3.0 $device_out
# At the top these outputs run straight to the ports, whose budget counts from the top's registers.
# The two trees differ at the fast corner, so the outputs are held 0.4 ns past the partition's own
# edge.
set_output_delay {*}$core -min -0.4 $device_out

# bank port
set bank_in [get_ports -filter "direction == input" bank_*]
set bank_out [get_ports -filter "direction == output" bank_*]
set_input_delay {*}$core -max 4.0 $bank_in
set_input_delay {*}$core -min 0.0 $bank_in
set_output_delay {*}$core -max 4.0 $bank_out
set_output_delay {*}$core -min 0.0 $bank_out

# channel number strap
set_input_delay {*}$core -max 2.7 [get_ports chan_id*]
set_input_delay {*}$core -min 0.0 [get_ports chan_id*]

# register ring
set_input_delay {*}$ring -max 18.0 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring -max 18.0 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data* ring_out_frame}]

# scan chains: 0 to 7 on clk, 8 on ring_clk
if {$sdc_mode eq "shift"} {
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_input_delay {*}$core -max 18.0 $core_scan_in
  set_input_delay {*}$core -min 0.0 $core_scan_in
  set_output_delay {*}$core -max 18.0 $core_scan_out
  set_output_delay {*}$core -min 0.0 $core_scan_out
  set_input_delay {*}$ring -max 18.0 [get_ports {scan_in[8]}]
  set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
  set_output_delay {*}$ring -max 18.0 [get_ports {scan_out[8]}]
  set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]
} else {
  # Outside shift the scan inputs must be held low, and with scan_en low no flop reads them
  set_case_analysis 0 [get_ports scan_in*]
  # Outside shift the last flop of each chain still drives scan_out, so it is held to the cycle of its own clock
  set_output_delay {*}$core -max 1.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_output_delay {*}$ring -max 1.0 [get_ports {scan_out[8]}]
  set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]
}

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n assert asynchronously and are released through reset_sync in their own domain,
# so the wire to the synchronizers (every reset pin in scan test) only needs a bound, and no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK DOMAIN CROSSINGS
# Every crossing between the two clocks is the ring_node handshake. Request and acknowledge pass sync_2ff,
# and address and data are held stable while they are sampled. The bound keeps each qualified bit within
# one core period of its request. The clocks are asynchronous, so hold is not checked.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
