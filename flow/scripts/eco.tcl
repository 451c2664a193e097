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

# Add cells only where slew, capacitance or hold would fail sign-off. A detailed routing pass
# on this database with cells added for a 10% slew margin started with 2.3 million markers
# over the whole block, so the margins here stay small.
set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_slack [sta::worst_slack_cmd "min"]
puts "eco: $slew_misses slew and capacitance misses, worst hold slack $hold_slack"
if {$slew_misses > 0 || $hold_slack < 0} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::env(GAP_ECO_SLEW_MARGIN) -cap_margin $::env(GAP_ECO_SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(GAP_ECO_HOLD_MARGIN) -setup_margin 0

  # Legalize the new cells and leave the others where they are.
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
}

# Unroute every net with a new or moved cell on it, or a cell changed beyond its Vt.
proc gap_base {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {[$inst getLocation] eq $location && [gap_base [[$inst getMaster] getName]] eq [gap_base $master]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets again.
if {[dict size $touched] > 0} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
}

# Tie any new cell to the supplies.
global_connect
check_placement -verbose

gap_extract 5_4_eco_after
gap_report "after the ECO, extracted"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
