# After the clock tree
#
# 1. Each macro clock pin taken off in cts_pre.tcl is driven by a new buffer,
#    of the leaf buffers' own kind, fed from the net that feeds the leaf buffer
#    nearest to the pin. The macro is then clocked at the depth of the flops
#    around it, and its wire loads no leaf buffer's input net.
# 2. The constraints are read again with the tree built, so that port budgets
#    count from the registers' mean clock arrival, and timing is repaired for
#    setup and hold at the slow and fast corners.

set block [ord::get_db_block]
set db [ord::get_db]

proc gap_is_buffer {master} {
  return [regexp {^BUFx} [$master getName]]
}

proc gap_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers of the tree under a root net that drive only flop and lockup latch
# clock pins, without passing a clock gate: {buffer ...}
proc gap_leaf_buffers {root} {
  set leaves {}
  set todo [list $root]
  set seen {}
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[gap_is_buffer $master] && [[$iterm getMTerm] getName] eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
          dict set seen [$out getName] 1
          lappend todo $out
          set flops 0
          set others 0
          foreach sink [$out getITerms] {
            if {[$sink isOutputSignal]} {
              continue
            }
            if {[regexp {^(SDF|DFF|DLL)} [[[$sink getInst] getMaster] getName]]} {
              incr flops
            } else {
              incr others
            }
          }
          if {$flops > 0 && $others == 0} {
            lappend leaves $inst
          }
        }
      }
    }
  }
  return $leaves
}

# Leaf buffers of each root, found before any buffer is added.
set leaves_of {}
foreach entry $::gap_macro_clock_pins {
  set rootName [lindex $entry 2]
  if {![dict exists $leaves_of $rootName]} {
    dict set leaves_of $rootName [gap_leaf_buffers [$block findNet $rootName]]
  }
}

set added 0
foreach entry $::gap_macro_clock_pins {
  lassign $entry instName pinName rootName
  set inst [$block findInst $instName]
  set iterm [$inst findITerm $pinName]
  set leaves [dict get $leaves_of $rootName]
  if {[llength $leaves] == 0} {
    error "cts_post: no leaf buffer under $rootName for $instName/$pinName"
  }
  lassign [$iterm getAvgXY] ok px py
  if {!$ok} {
    lassign [gap_center $inst] px py
  }
  set best ""
  set bestDistance 0
  foreach leaf $leaves {
    lassign [gap_center $leaf] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $bestDistance} {
      set best $leaf
      set bestDistance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set name "gap_macro_clkbuf_$added"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block "gap_macro_clk_$added"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Place it beside the pin, on the logic's side of the macro; legalised below.
  set box [$inst getBBox]
  set bx [expr {$px <= ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2000 : [$box xMax] + 1000}]
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  puts "cts_post: $instName/$pinName on $name, fed like [$best getName] ([expr {$bestDistance / 1000.0}] um away)"
  incr added
}
global_connect

# constraints again, with the tree built
set ::clock_tree_built 1
read_sdc $::env(GAP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Split each leaf net whose slowest clock pin edge is over the limit between its buffer and a
# copy of it fed from the same net, each taking the sinks on its side. The tree builder sizes
# leaves to Liberty's slew limit, far above the 60 ps clock pin limit at TT, and a copy at the
# same depth keeps the insertion delay where a buffer below the leaf would add to it.
set leaf_slew_limit $::env(GAP_LEAF_SLEW_PS)
# The estimate reads short on long leaf nets: in run closure_release the routed clock pin slew
# at TT was over 60 ps only on leaf nets of 6 to 9 sinks spread over 58 to 78 um, each under the
# 70 ps estimated at SS, and no leaf of 4 sinks or fewer was over 43 ps however far it spread.
# Leaf nets of 5 sinks or more spread wider than this are split once, in the first round,
# whatever their estimate. Splitting again, down to single sinks, stretched the nets above the
# leaves and raised the latest estimated arrival from 292 to 413 ps.
# Both rules split leaf nets only: sign-off's clock pin slew is that of register and macro clock
# pins, and a net inside the tree that is split moves the buffers below it. In run release_1_0,
# 36 of the 90 nets that the rules split drove buffers (copies were split again in later
# rounds), and the clock skew at SS rose from 61.3 to 104.4 ps, latest under the feed FIFO's
# entry 0 gate.
set leaf_span_limit $::env(GAP_LEAF_SPAN_UM)
set leaf_span_sinks 5

# A leaf net drives no clock buffer, clock inverter or clock gate.
proc gap_is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[gap_is_buffer $master] || [regexp {^(ICG|CKINV)} [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Half perimeter of the box around a net's sinks, in um.
proc gap_sink_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [gap_center [$iterm getInst]] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

proc gap_worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 0} {
      error "cts_post: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Sibling leaf nets are grouped again by location, each leaf buffer in the middle of its group.
source [file join [file dirname $::env(POST_CTS_TCL)] cts_regroup.tcl]
estimate_parasitics -placement

proc gap_split_leaf {buffer index} {
  set block [ord::get_db_block]
  set net [[$buffer findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set copy [odb::dbInst_create $block [$buffer getMaster] "gap_leaf_split_$index"]
  set copyNet [odb::dbNet_create $block "gap_leaf_clk_$index"]
  $copyNet setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copyNet
  set sumX 0
  set sumY 0
  foreach sink [lrange $sorted $half end] {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $copyNet
    set sumX [expr {$sumX + $x}]
    set sumY [expr {$sumY + $y}]
  }
  set count [expr {[llength $sorted] - $half}]
  $copy setLocation [expr {round($sumX / $count)}] [expr {round($sumY / $count)}]
  $copy setPlacementStatus PLACED
  # The buffer moves to the middle of the half that it keeps, as the copy stands in its own.
  set sumX 0
  set sumY 0
  foreach sink [lrange $sorted 0 [expr {$half - 1}]] {
    lassign $sink iterm x y
    set sumX [expr {$sumX + $x}]
    set sumY [expr {$sumY + $y}]
  }
  $buffer setLocation [expr {round($sumX / $half)}] [expr {round($sumY / $half)}]
  return [expr {[llength $sorted]}]
}

set split 0
for {set round 0} {$round < 4} {incr round} {
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![gap_is_buffer [[$driver getInst] getMaster]]} {
      continue
    }
    if {[llength [$net getITerms]] < 4 || ![gap_is_leaf_net $net]} {
      continue
    }
    set slew [gap_worst_sink_slew $net]
    set span [gap_sink_span $net]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set spread [expr {$round == 0 && $sinks >= $leaf_span_sinks && $span > $leaf_span_limit}]
    if {$slew > $leaf_slew_limit || $spread} {
      lappend over [list [$driver getInst] $slew $span]
    }
  }
  puts "cts_post: round $round, [llength $over] leaf nets with a clock pin edge over $leaf_slew_limit ps, or of $leaf_span_sinks sinks or more over $leaf_span_limit um apart (first round)"
  if {[llength $over] == 0} {
    break
  }
  foreach entry $over {
    lassign $entry buffer slew span
    set sinks [gap_split_leaf $buffer $split]
    puts [format "cts_post: split %s (%d sinks, %.1f ps, %.1f um)" [$buffer getName] $sinks $slew $span]
    incr split
  }
  estimate_parasitics -placement
}
puts "cts_post: $split leaf nets split"

# Delay buffers before the clock gates whose branches come early.
source [file join [file dirname $::env(POST_CTS_TCL)] cts_balance.tcl]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
