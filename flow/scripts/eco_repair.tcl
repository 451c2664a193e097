# Slew, capacitance and hold repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_apply.odb 5_5_eco_apply.sdc
set block [ord::get_db_block]
# The flow's stages set the cells that repair may not use, load_design does not: without this
# the trials of this stage added HB1xp67 and HB4xp67 cells, which the flow bars.
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints again without the flow's own hold margins, as sign-off times them.
set ::clock_tree_built 1
set ::gap_signoff_view 1
read_sdc $::env(GAP_FLOW_SDC)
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
# sta reports in seconds; the margins are in ps.
set hold [expr {[sta::worst_slack_cmd "min"] * 1e12}]
if {$misses == 0 && $hold >= $hold_margin} {
  puts [format "eco_repair: no slew or capacitance miss, worst hold slack %.1f ps within the\
        %s ps margin; the routed database stays as it is" $hold $hold_margin]
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit 0
}
# With GAP_ECO_REPAIR at 0 the routed database goes on as it is and sign-off judges the misses.
if {!$::env(GAP_ECO_REPAIR)} {
  puts [format "eco_repair: WARNING %d slew and capacitance misses and a worst hold slack of\
        %.1f ps are left for sign-off; GAP_ECO_REPAIR is 0" $misses $hold]
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit 0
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

# Unroute the nets of new, moved or resized cells
proc gap_unroute_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $::gap_touched [$net getName]]} {
      dict set ::gap_touched [$net getName] $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
set added 0
set changed 0
set ::gap_touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
    gap_unroute_inst $inst
  }
}
set touched [dict size $::gap_touched]
puts "eco_repair: $added cells added, $changed cells new, moved or resized, $touched nets to route again"

global_route -end_incremental

# Route every signal net again
# Incremental detailed routing on this block stops with DRT-1231 wherever a kept wire ends on a
# scan flop's long pin bar across a worker border, also on an unchanged database
# (runs/eco_repair.rst). Every signal wire is therefore taken off, and the block is routed again
# from its guides with the route stage's settings.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco_repair: $unrouted routed nets taken off, to be routed again from their guides"

set drc_report $::env(REPORTS_DIR)/5_6_eco_repair_drc.rpt
set start [clock seconds]
set attempt 1
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  error "eco_repair: detailed routing failed: $message"
}

# Require a clean route
set passes [regexp -all {DRT-0195\] Start} $text]
if {![regexp {.*Number of violations = (\d+)} $text -> markers]} {
  error "eco_repair: the router reported no marker count"
}
puts [format "eco_repair: detailed routing ended after %d passes in attempt %d with %d markers\
      in %d s" $passes $attempt $markers [expr {[clock seconds] - $start}]]
if {$markers != 0} {
  error "eco_repair: $markers markers are left after detailed routing (see $drc_report)"
}

# The parasitics of the nets routed again are estimates from this session.
gap_report "after the repair, the nets routed again estimated"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
