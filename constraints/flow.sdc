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
