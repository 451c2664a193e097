# Clock gate balancing after the clock tree (sourced by cts_post.tcl)
#
# The tree builder balances the branches under the clock gates only coarsely: in run closure_leaf
# the mean clock arrival of a branch ranged from 218 ps (the update engine's data gate) to 285 ps
# (the statistics counters) at SS, and the skew over all registers of clk was 88.4 ps against 80.
# Here each clock gate whose earliest sink is more than GAP_SKEW_TARGET_PS before the latest sink
# of clk gets a delay buffer in front of its clock pin, as long as its own latest sink stays at
# least a buffer's delay before that latest sink. Rounds repeat on the new estimate. Only
# arrivals at SS on estimated wires are read here; the clock tree check reads the routed ones.
#
# Needs: a timing session with the tree built and propagated clocks, and gap_center from
# cts_post.tcl.

set ::gap_balance_cell $::env(GAP_BALANCE_CELL)
set gap_skew_target [expr {double($::env(GAP_SKEW_TARGET_PS))}]

# Each clock pin of a register or macro under the clk port, with the clock gate above it ("" for
# none): {pin gate ...}. The walk passes buffers and inverters, and clock gates from CLK to GCLK.
proc gap_clk_sinks {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  if {$port eq "NULL"} {
    error "cts_balance: no clk port"
  }
  set result {}
  set todo [list [list [$port getNet] ""]]
  set seen [dict create]
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] net gate
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|CKINV|INV|HB)} $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [list [$out getNet] $gate]
          }
        }
      } elseif {[regexp {^ICG} $name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set out [$inst findITerm GCLK]
          if {[$out getNet] ne "NULL"} {
            lappend todo [list [$out getNet] $inst]
          }
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend result [list [$inst getName]/[[$iterm getMTerm] getName] $gate]
        }
      }
    }
  }
  return $result
}

# Latest rising arrival at SS in ps of each sink, by gate: dict gate -> {low high}, and the
# earliest and latest of all.
proc gap_gate_arrivals {sinks} {
  sta::worst_slack_cmd max
  set ranges [dict create]
  set all {}
  foreach sink $sinks {
    lassign $sink pinName gate
    set pin [get_pins $pinName]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set arrival [expr {[$path arrival] * 1e12}]
    lappend all $arrival
    set key [expr {$gate eq "" ? "" : [$gate getName]}]
    if {[dict exists $ranges $key]} {
      lassign [dict get $ranges $key] low high
      dict set ranges $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set ranges $key [list $arrival $arrival]
    }
  }
  return [list $ranges [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

proc gap_delay_gate {gate index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::gap_balance_cell]
  if {$master eq "NULL"} {
    error "cts_balance: no cell $::gap_balance_cell"
  }
  set clkTerm [$gate findITerm CLK]
  set feed [$clkTerm getNet]
  set buffer [odb::dbInst_create $block $master "gap_gate_delay_$index"]
  set net [odb::dbNet_create $block "gap_gate_delay_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clkTerm disconnect
  $clkTerm connect $net
  lassign [gap_center $gate] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set gap_sinks [gap_clk_sinks]
puts "cts_balance: [llength $gap_sinks] clock pins under clk"
set gap_delays 0
for {set round 0} {$round < 8} {incr round} {
  lassign [gap_gate_arrivals $gap_sinks] ranges early late
  puts [format "cts_balance: round %d, clk arrivals %.1f to %.1f ps at SS, skew %.1f ps (aim %.0f)" \
    $round $early $late [expr {$late - $early}] $gap_skew_target]
  if {$late - $early <= $gap_skew_target} {
    break
  }
  # A buffer's delay here, as the first round found it, or 15 ps before any was added.
  set step [expr {[info exists gap_step] ? $gap_step : 15.0}]
  set delayed 0
  dict for {gateName range} $ranges {
    lassign $range low high
    if {$gateName eq "" || $low >= $late - $gap_skew_target || $high + $step > $late} {
      continue
    }
    set gate [[ord::get_db_block] findInst $gateName]
    gap_delay_gate $gate $gap_delays
    puts [format "cts_balance: delay buffer before %s (sinks %.1f to %.1f ps)" $gateName $low $high]
    lappend delayedGates $gateName $low
    incr gap_delays
    incr delayed
  }
  if {$delayed == 0} {
    break
  }
  estimate_parasitics -placement
  # Measure the step on the first gate delayed in this round.
  lassign [gap_gate_arrivals $gap_sinks] after
  set first [lindex $delayedGates end-1]
  set was [lindex $delayedGates end]
  set gap_step [expr {max(5.0, [lindex [dict get $after $first] 0] - $was)}]
  puts [format "cts_balance: one buffer added %.1f ps under %s" $gap_step $first]
  unset delayedGates
}
puts "cts_balance: $gap_delays delay buffers before clock gates"
