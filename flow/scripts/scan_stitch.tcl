# Scan chain stitching

set block [ord::get_db_block]

# Walk up a clock pin's net through clock gates, buffers and inverters to the clock port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Whether a flop drives nothing but one other flop's D pin (through buffers
# or inverters), as a synchronizer's first stage does.
proc feeds_one_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach candidate [$net getITerms] {
      if {[$candidate isInputSignal]} {
        lappend loads $candidate
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set load [lindex $loads 0]
    set master [[[$load getInst] getMaster] getName]
    if {[regexp {^SDF} $master]} {
      return [expr {[[$load getMTerm] getName] eq "D"}]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return 0
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output from the chain's last flop instead of its tie cell.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$old getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $old
}

# The clock net that a flop's clock pin reaches through buffers and inverters,
# up to the clock gate that drives it or the clock port. Each is one branch of
# the clock tree.
proc branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$net getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan_stitch: no clock branch found for [$inst getName]"
}

# Order a group's flops in bands of 10 um, back and forth across each band.
# Four ways through are returned: bands going up or down, each starting east
# or west.
proc serpentines {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ways {}
  foreach up {1 -1} {
    foreach east {1 -1} {
      set keyed {}
      foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$up * int($y / (10.0 * $dbu))}]
        set sign [expr {$band % 2 ? -$east : $east}]
        lappend keyed [list $band [expr {$sign * $x}] $inst]
      }
      set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
      lappend ways [lmap entry $sorted { lindex $entry 2 }]
    }
  }
  return $ways
}

proc distance {from inst} {
  lassign $from x0 y0
  lassign [$inst getLocation] x y
  return [expr {abs($x - $x0) + abs($y - $y0)}]
}

# Group flops by branch and chain the groups, each time taking the group and
# way through it whose first flop lies nearest the last flop so far.
proc branch_order {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [branch $inst] $inst
  }
  set core [[ord::get_db_block] getCoreArea]
  set here [list [$core xMin] [$core yMin]]
  set order {}
  set ways [dict map {name members} $groups { serpentines $members }]
  while {[dict size $ways] > 0} {
    set best ""
    foreach {name choices} $ways {
      foreach way $choices {
        set gap [distance $here [lindex $way 0]]
        if {$best eq "" || $gap < $best} {
          lassign [list $gap $name $way] best best_name best_way
        }
      }
    }
    lappend order {*}$best_way
    set here [[lindex $best_way end] getLocation]
    set ways [dict remove $ways $best_name]
  }
  puts "scan_stitch: [llength $flops] flops on [dict size $groups] clock branches"
  return $order
}

# Hold a bit shifted between branches for half a cycle, so that a capture
# branch later than the launch branch cannot take the new bit. The latch is
# open while the launching flop's clock is low.
proc lockup {launch net name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "scan_stitch: no lockup latch master DLLx1_ASAP7_75t_L"
  }
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  lassign [$launch getLocation] x y
  $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
  $latch setPlacementStatus PLACED
  return $out
}

# Connect one chain from its input port to its output port, ending on a
# flop that is no synchronizer's first stage, with a lockup latch on every
# link between branches. Returns the number of lockup latches.
proc stitch {flops in_port out_port first_lockup} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0 && [feeds_one_flop [lindex $flops $index]]} {incr index -1} {}
  if {$index < 0} {
    error "scan_stitch: every flop of $out_port's chain feeds a single flop"
  }
  set end [lindex $flops $index]
  set flops [lreplace $flops $index $index]
  lappend flops $end

  set net [port_net $in_port]
  set previous ""
  set latches 0
  foreach inst $flops {
    if {$previous ne "" && [branch $previous] ne [branch $inst]} {
      set net [lockup $previous $net "scan_lockup_[expr {$first_lockup + $latches}]"]
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    set previous $inst
  }
  drive_port $out_port $net
  puts "scan_stitch: $in_port -> $out_port, [llength $flops] flops, $latches lockup latches, ends at [$end getName]"
  return $latches
}

# sort the scan flops by clock
set by_clock [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $by_clock $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root', not clk or ring_clk"
  }
  dict lappend by_clock $root $inst
}

# eight chains on clk, cut from one order by branch
set flops [branch_order [dict get $by_clock clk]]
set chains 8
set lockups 0
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set next [expr {($chain + 1) * $count / $chains}]
  incr lockups [stitch [lrange $flops $first [expr {$next - 1}]] "scan_in\[$chain\]" "scan_out\[$chain\]" $lockups]
}

# one chain on ring_clk
incr lockups [stitch [branch_order [dict get $by_clock ring_clk]] scan_ring_in scan_ring_out $lockups]
puts "scan_stitch: $lockups lockup latches"
