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

# Buffers of the tree under a root net that drive only flop clock pins,
# without passing a clock gate: {buffer ...}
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
            if {[regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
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
