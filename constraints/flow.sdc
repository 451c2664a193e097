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

# Hold margins of the flow by path class (ps, on top of the flow's HOLD_SLACK_MARGIN of 4 ps).
# They come from the hold slack at FF that global routing's estimate gave in run release_1_1
# against sign-off on the same endpoints (runs/hold_recovery.rst). Input ports read up to 11 ps
# better in the flow than in sign-off, so their data may arrive 8 ps earlier than the budget
# says. Macro data pins read up to 9 ps better, so their clock pins get 4 ps more hold
# uncertainty. The ECO times the routed database without these margins, as sign-off does, and
# sets ::gap_signoff_view before it reads this file.
if {[info exists ::gap_signoff_view] && $::gap_signoff_view} {
  set port_hold_margin 0
  set macro_hold_margin 0
} else {
  set port_hold_margin 8
  set macro_hold_margin 4
}
set_input_delay {*}$core -min -$port_hold_margin $feed_in
set_input_delay {*}$core -min -$port_hold_margin $fill_in
set_input_delay {*}$core -min -$port_hold_margin [get_ports {out_tready snap_ready rewind_ready scan_in[*]}]
set_input_delay {*}$ring -min -$port_hold_margin [get_ports {ring_in_data[*] ring_in_valid scan_ring_in}]
set macro_clock_pins [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"]
set_clock_uncertainty -hold [expr {10 + $macro_hold_margin}] $macro_clock_pins

# Fanout limit of the flow's repair, as set before placement repair (flow/scripts/resize_pre.tcl).
set_max_fanout 40 [current_design]
