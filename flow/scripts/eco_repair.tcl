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

# Unroute nets whose wire ends on a pin away from its access points
# The detailed router takes every kept wire end on a pin as a contact with it. Where a gcell
# line runs between such an end and every access point of the pin (the M2 bars of the scan
# flops' SI and SE pins are 1 um long), a worker of the first pass holds the end but no access
# point and stops with DRT-1231. Such nets keep their guides and are routed again.
proc gap_pin_layers {mterm} {
  set key [[$mterm getMaster] getName]/[$mterm getName]
  if {![info exists ::gap_layers($key)]} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend layers [$layer getName]
        }
      }
    }
    set ::gap_layers($key) [lsort -unique $layers]
  }
  return $::gap_layers($key)
}

set decoder [odb::dbWireDecoder]
proc gap_wire_ends {decoder wire} {
  $decoder begin $wire
  set ends {}
  set path {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_END_DECODE} {
      if {[llength $path] >= 2} {
        foreach index {0 end} {
          lassign [lindex $path $index] end_layer x y via junction
          if {!$via && !($index eq "0" && $junction)} {
            lappend ends [list $end_layer $x $y]
          }
        }
      }
      set path {}
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      set layer [[$decoder getLayer] getName]
      set junction [expr {$op != $odb::dbWireDecoder_PATH}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend path [list $layer $x $y 0 $junction]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {[llength $path] > 0} {
        lset path end 3 1
        lassign [lindex $path end] via_layer x y
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set layer [[$via getTopLayer] getName]
        lappend path [list $layer $x $y 1 0]
      }
    }
  }
  return $ends
}

proc gap_gcells {coord origin pitch} {
  set offset [expr {$coord - $origin}]
  if {$offset % $pitch == 0} {
    return [list [expr {$offset / $pitch - 1}] [expr {$offset / $pitch}]]
  }
  return [list [expr {$offset / $pitch}]]
}

set grid [$block getGCellGrid]
lassign [$grid getGridX] origin_x next_x
lassign [$grid getGridY] origin_y next_y
set pitch_x [expr {$next_x - $origin_x}]
set pitch_y [expr {$next_y - $origin_y}]
set stranded {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isCore]} {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    set points {}
    foreach ap [$iterm getPrefAccessPoints] {
      lassign [$ap getPoint] ap_x ap_y
      lappend points [list [expr {$origin_x + $ap_x}] [expr {$origin_y + $ap_y}]]
    }
    lappend pins [list [$iterm getBBox] [gap_pin_layers [$iterm getMTerm]] $points]
  }
  if {[llength $pins] == 0} {
    continue
  }
  set hit 0
  foreach end [gap_wire_ends $decoder $wire] {
    lassign $end layer x y
    foreach pin $pins {
      lassign $pin box layers points
      if {$layer ni $layers || $x < [$box xMin] || $x > [$box xMax]
          || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set reached 0
      foreach point $points {
        lassign $point ap_x ap_y
        if {($x == $ap_x && $y == $ap_y)
            || ([gap_gcells $x $origin_x $pitch_x] eq [gap_gcells $ap_x $origin_x $pitch_x]
                && [gap_gcells $y $origin_y $pitch_y] eq [gap_gcells $ap_y $origin_y $pitch_y])} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        set hit 1
        break
      }
    }
    if {$hit} {
      break
    }
  }
  if {$hit} {
    lappend stranded $net
    odb::dbWire_destroy $wire
  }
}
puts "eco_repair: [llength $stranded] routed nets end on a pin away from its access points and\
      are routed again"

# Route the open nets
# Should the router still stop on a pin without an access point, the nets of that pin's cell
# are unrouted too and routing runs again, at most three times.
set drc_report $::env(REPORTS_DIR)/5_6_eco_repair_drc.rpt
set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "eco_repair: detailed routing failed in attempt $attempt: $message"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_repair: no instance for the pin $pin that DRT-1231 names"
  }
  puts "eco_repair: attempt $attempt stopped on $pin without an access point; the nets of its\
        cell are unrouted and routing runs again"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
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
