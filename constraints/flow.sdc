# gap_recovery constraints for the layout flow (ps, fF)
#
# The functional constraints, with the scan enable left free, so that the
# flow also times the scan shift paths from each flop to the next and repairs
# their hold. Sign-off holds the enable in each mode (func.sdc, shift.sdc).

source [file join [file dirname [info script]] func.sdc]

# Free the scan enable for timing repair; shift.sdc holds it at 1 for sign-off.
unset_case_analysis [get_ports scan_en]

# Hold clock pin edges under the sign-off limit of 60 ps at TT, which is about 70 ps at SS.
set_max_transition 70 -clock_path [all_clocks]

# Hold margin on the clk input ports, for the flow only. Sign-off times one corner a session and
# counts each port budget from the register clock pin nearest that corner's mean arrival; the flow
# repairs the slow and fast corners in one session, where the pin is chosen over both corners, and
# detailed routing then moves the clock arrival of single registers. In run closure_release three
# input pin registers of fill_tdata and feed_tdata read +0.02 ps of hold in the flow after routing
# and -2.4 ps at FF in sign-off, with the 10 ps hold margin of the whole flow. Here their data may
# arrive 15 ps earlier than the budget says, so that hold repair leaves 25 ps at these registers.
# Setup budgets and sign-off's constraints (func.sdc, shift.sdc) are unchanged.
set_input_delay {*}$core -min -15 $feed_in
set_input_delay {*}$core -min -15 $fill_in
set_input_delay {*}$core -min -15 [get_ports {out_tready snap_ready rewind_ready scan_in[*]}]

# Fanout limit of the flow's repair, as set before placement repair (flow/scripts/resize_pre.tcl).
set_max_fanout 40 [current_design]
