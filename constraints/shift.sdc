# gap_recovery scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the scan enable and test mode high, so that every flop shifts, the clock gates stay open and the resets follow the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# core scan chains, south edge
set_input_delay {*}$core -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports, at half the shift period
set core_in [get_ports {feed_tdata[*] feed_tkeep[*] feed_tlast feed_tvalid out_tready fill_tdata[*] fill_tkeep[*] fill_tlast fill_tvalid snap_ready rewind_ready}]
set core_out [get_ports {feed_tready out_tdata[*] out_tkeep[*] out_tlast out_tvalid fill_tready snap_data[*] snap_valid rewind_data[*] rewind_valid}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ring_clk
set ring [at_mean_arrival ring_clk]

# ring scan chain, south edge
set_input_delay {*}$ring -max 5000 [get_ports scan_ring_in]
set_input_delay {*}$ring -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring -max 5000 [get_ports scan_ring_out]
set_output_delay {*}$ring -min 0 [get_ports scan_ring_out]

# register ring, south edge
set ring_in [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# ring bridge
# The request and acknowledge cross through two-flop synchronizers while the data is held stable.
# Bound each direction to one core period so that the data settles before its request is seen, and leave hold to the handshake.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# In scan mode both resets reach the flops straight from their pins, which the tester holds still while it shifts.
# Bound them to one core period to keep the reset trees short, and drop hold because no clock launches them.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
