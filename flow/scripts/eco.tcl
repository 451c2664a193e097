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

# Repair slew, setup and hold on the extracted wires, with margins that cover the
# difference between this session's timing and sign-off's.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(GAP_ECO_SLEW_MARGIN) -cap_margin $::env(GAP_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(GAP_ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(GAP_ECO_HOLD_MARGIN) -setup_margin 0

# Legalize new and resized cells and leave the others where they are.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Unroute every net with a new, moved or resized cell on it.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets again. Detailed routing passes over the whole block however few
# nets changed, so it is left out when the repair changed nothing.
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

# Fill the rows and tie the new cells to the supplies.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

gap_extract 5_4_eco_after
gap_report "after the ECO, extracted"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
