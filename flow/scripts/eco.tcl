# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Read the constraints again without the flow's own hold margins, as sign-off times them.
set ::clock_tree_built 1
set ::gap_signoff_view 1
read_sdc $::env(GAP_FLOW_SDC)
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

# Hold by Vt swaps in the clock tree. Where the worst hold path starts at a register whose clock
# leaf buffer is SLVT, that buffer becomes its LVT twin (same outline and pins), which clocks its
# registers a few ps later; a swap that leaves setup under its margin or hold no better is taken
# back, and the loop ends. In run closure_regroup the one path under 0 ps at FF after routing
# (-0.9 ps) was a scan shift path between two feed FIFO entries whose capture clock arrived
# 51 ps after the launch clock, with three hold buffers already on it.
proc gap_hold_slack {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}
proc gap_setup_slack {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
set hold_margin $::env(GAP_ECO_HOLD_MARGIN)
set setup_margin $::env(GAP_ECO_SETUP_MARGIN)
set hold_swaps 0
for {set round 0} {$round < 40} {incr round} {
  set hold [gap_hold_slack]
  if {$hold >= $hold_margin} {
    break
  }
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    puts [format "eco: worst hold %.1f ps starts at port %s; no swap" $hold [get_full_name $start]]
    break
  }
  # The path starts at the register's output; its clock comes in at CLK.
  set register [get_cells -of_objects $start]
  set clockPin [get_pins -quiet [get_full_name $register]/CLK]
  if {[llength $clockPin] == 0} {
    puts [format "eco: worst hold %.1f ps starts at %s, which has no CLK pin; no swap" $hold \
      [get_full_name $start]]
    break
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $clockPin] -filter "direction==output"] 0]
  set leaf [get_cells -of_objects $driver]
  set master [get_property $leaf ref_name]
  if {![regexp {^(BUFx\d+\w*_ASAP7_75t_)SL$} $master -> stem]} {
    puts [format "eco: worst hold %.1f ps starts at %s, whose clock comes from %s (%s); no swap" \
      $hold [get_full_name $start] [get_full_name $leaf] $master]
    break
  }
  replace_cell $leaf ${stem}L
  set newHold [gap_hold_slack]
  set setup [gap_setup_slack]
  if {$newHold <= $hold || $setup < $setup_margin} {
    replace_cell $leaf $master
    puts [format "eco: %s to LVT took hold from %.1f to %.1f ps and setup to %.1f ps; taken back" \
      [get_full_name $leaf] $hold $newHold $setup]
    break
  }
  incr hold_swaps
  puts [format "eco: %s to LVT (hold path from %s): hold %.1f to %.1f ps, setup %.1f ps" \
    [get_full_name $leaf] [get_full_name $start] $hold $newHold $setup]
}
puts "eco: $hold_swaps clock leaf buffers swapped to LVT for hold"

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
