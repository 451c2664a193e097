# One scan link made to miss hold

# Tighten hold at the capture flop of the scan link into u_fill.decision_count[2] by 40 ps.
# On the routed database of release 1.1 this path then misses hold by 11.6 ps at FF, which a
# swap of the launching clock leaf buffer cannot recover.
set_clock_uncertainty -hold 40 [get_pins {u_fill.decision_count\[2\]$_SDFF_PN0_/CLK}]
