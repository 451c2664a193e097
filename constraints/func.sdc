# gap_recovery functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the scan enable and test mode low, because shift mode times the scan paths and the reset bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]

# clk
set core [at_mean_arrival clk]

# feed stream, west edge
set feed_in [get_ports {feed_tdata[*] feed_tkeep[*] feed_tlast feed_tvalid}]
set_input_delay {*}$core -max 500 $feed_in
set_input_delay {*}$core -min 0 $feed_in
set_output_delay {*}$core -max 500 [get_ports feed_tready]
set_output_delay {*}$core -min 0 [get_ports feed_tready]

# output stream, east edge
set out_out [get_ports {out_tdata[*] out_tkeep[*] out_tlast out_tvalid}]
set_output_delay {*}$core -max 445 $out_out
set_output_delay {*}$core -min 0 $out_out
set_input_delay {*}$core -max 445 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]

# fill stream, north edge
set fill_in [get_ports {fill_tdata[*] fill_tkeep[*] fill_tlast fill_tvalid}]
set_input_delay {*}$core -max 555 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max 555 [get_ports fill_tready]
set_output_delay {*}$core -min 0 [get_ports fill_tready]

# snapshot link, north edge
set snap_out [get_ports {snap_data[*] snap_valid}]
set_output_delay {*}$core -max 555 $snap_out
set_output_delay {*}$core -min 0 $snap_out
set_input_delay {*}$core -max 555 [get_ports snap_ready]
set_input_delay {*}$core -min 0 [get_ports snap_ready]

# rewinder requests, north edge
set rewind_out [get_ports {rewind_data[*] rewind_valid}]
set_output_delay {*}$core -max 610 $rewind_out
set_output_delay {*}$core -min 0 $rewind_out
set_input_delay {*}$core -max 610 [get_ports rewind_ready]
set_input_delay {*}$core -min 0 [get_ports rewind_ready]

# core scan chains, south edge
set_input_delay {*}$core -max 555 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 555 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# ring_clk
set ring [at_mean_arrival ring_clk]

# register ring, south edge
set ring_in [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# ring scan chain, south edge
set_input_delay {*}$ring -max 555 [get_ports scan_ring_in]
set_input_delay {*}$ring -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring -max 555 [get_ports scan_ring_out]
set_output_delay {*}$ring -min 0 [get_ports scan_ring_out]

# ring bridge
# The request and acknowledge cross through two-flop synchronizers while the data is held stable.
# Bound each direction to one core period so that the data settles before its request is seen, and leave hold to the handshake.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# Both resets are asserted asynchronously and released through their own reset_sync.
# Bound them to one core period to keep the reset trees short, and drop hold because no clock launches them.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
