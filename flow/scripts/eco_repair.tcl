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
# The flow's stages set the cells that repair may not use, load_design does not: without this
# the trials of this stage added HB1xp67 and HB4xp67 cells, which the flow bars.
set_dont_use $::env(DONT_USE_CELLS)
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
# The repair runs only when asked for (GAP_ECO_REPAIR = 1): its detailed routing has not yet
# ended on this block (DRT-1231 on the scan inputs of flops on repaired nets, see the closure
# record). Without it the routed database goes on as it is and sign-off judges the misses.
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

# Unroute every net with a new, moved or resized cell on it, every other net of the cells on
# those nets, and the nets of the cells that abut a new or moved cell in its row. On the routed
# database a pin whose net is routed again can find every access point blocked by the wires
# around it: the first trial on the database of run release_1_0 stopped with DRT-1231 on the
# scan input of a flop whose shift path had a new hold buffer, and got past it once the flop's
# other nets were unrouted too.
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
set changed {}
set ::gap_touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
    gap_unroute_inst $inst
  }
}
set pins 0
foreach net [dict values $::gap_touched] {
  foreach iterm [$net getITerms] {
    gap_unroute_inst [$iterm getInst]
    incr pins
  }
}
set reach [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
set neighbours 0
set all [$block getInsts]
foreach inst $changed {
  set box [$inst getBBox]
  foreach other $all {
    if {[[$other getMaster] getType] ne "CORE" || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set near [$other getBBox]
    if {[$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]
        && [$near xMin] <= [$box xMax] + $reach && [$near xMax] >= [$box xMin] - $reach} {
      gap_unroute_inst $other
      incr neighbours
    }
  }
}
puts "eco_repair: $added cells added, [llength $changed] cells new or moved, $pins pins on their\
      nets, $neighbours cells beside them; [dict size $::gap_touched] nets to route again"

global_route -end_incremental

# Detailed routing stops with DRT-1231 on a pin left without an access point, also on a net
# that was not touched. Each such net is unrouted too, and routing runs again.
set drc_report $::env(REPORTS_DIR)/5_6_eco_repair_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  # The routing layers are those that the floorplan set in the database.
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 6 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "eco_repair: detailed routing failed in attempt $attempt: $message"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_repair: no instance for the pin $pin that DRT-1231 names"
  }
  puts "eco_repair: attempt $attempt stopped on $pin without an access point; its nets are\
        unrouted and routing runs again"
  gap_unroute_inst $inst
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
