# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires and read them at both corners.
proc gap_extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}

proc gap_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

gap_extract 5_4_eco_before
gap_report "routed database, extracted"

# Record each cell's master and place, to find what the repair changes.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup on the extracted wires by Vt swaps, which keep every pin and wire in place.
repair_timing -setup -setup_margin $::env(GAP_ECO_SETUP_MARGIN) -sequence vt_swap -skip_last_gasp

# Write the swaps for a session of their own to apply to the routed database. This session
# must not write the database, because extract_parasitics drops the router's patches.
set swaps 0
set changes [open $::env(RESULTS_DIR)/5_4_eco_swaps.tcl w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne $master} {
    puts $changes [list gap_swap $name $master]
    incr swaps
  }
}
close $changes
puts "eco: $swaps Vt swaps"

gap_report "after the swaps, extracted"

# Report what only new cells could repair: slew, capacitance and hold at the Liberty limits.
set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_slack [sta::worst_slack_cmd "min"]
puts "eco: $slew_misses slew and capacitance misses, worst hold slack $hold_slack"
