# Slew, capacitance and hold repair on the routed database
#
# Runs after the Vt swaps (eco.tcl, eco_apply.tcl). Where the extracted wires of the routed
# database break a slew or capacitance limit, or a hold margin, the repair adds buffers, moves
# only the new cells into place and routes again only the nets whose pins changed. The session
# reads the parasitics that eco.tcl extracted (5_4_eco_before.spef; the swaps keep every pin and
# wire) and extracts nothing itself, because extract_parasitics drops the router's patches from
# the database that this session writes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_apply.odb 5_5_eco_apply.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

proc gap_report {label} {
  puts "eco_repair: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "eco_repair: [sta::max_slew_violation_count] slew and\
        [sta::max_capacitance_violation_count] capacitance misses at the Liberty limits"
}
gap_report "routed database after the swaps, extracted"

set slew_margin $::env(SLEW_MARGIN)
set cap_margin $::env(CAP_MARGIN)
set hold_margin $::env(GAP_ECO_HOLD_MARGIN)
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold [sta::worst_slack_cmd "min"]
if {$misses == 0 && $hold >= $hold_margin} {
  puts [format "eco_repair: no slew or capacitance miss, worst hold slack %.1f ps within the\
        %s ps margin; the routed database stays as it is" $hold $hold_margin]
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  return
}

# Record each cell's master and place, to find what the repair changes.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
puts "eco_repair: after repair_design, [sta::max_slew_violation_count] slew and\
      [sta::max_capacitance_violation_count] capacitance misses"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_last_gasp

# Hold every cell that was placed before still, so that only the new ones are legalised.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net with a new, moved or resized cell on it.
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_repair: $added cells added, [dict size $touched] nets to route again"

global_route -end_incremental
# The routing layers are those that the floorplan set in the database.
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_repair_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
