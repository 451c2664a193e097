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

# Order flops in bands of 10 um, up the block and back and forth across each
# band. Within a band, the flops under one clock net (the port's or a clock
# gate's) follow each other, so that few shift paths cross between branches of
# the clock tree, which differ in latency and would need hold buffers.
proc serpentine {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sums {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (10.0 * $dbu))}]
    set key [list $band [[[$inst findITerm CLK] getNet] getName]]
    dict lappend sums $key $x
  }
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (10.0 * $dbu))}]
    set key [list $band [[[$inst findITerm CLK] getNet] getName]]
    set xs [dict get $sums $key]
    set group [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set sign [expr {$band % 2 ? -1 : 1}]
    lappend keyed [list $band [expr {$sign * $group}] [expr {$sign * $x}] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]]
  return [lmap entry $sorted { lindex $entry 3 }]
}

# Connect one chain from its input port to its output port, ending on a
# flop that is no synchronizer's first stage.
proc stitch {flops in_port out_port} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0 && [feeds_one_flop [lindex $flops $index]]} {incr index -1} {}
  if {$index < 0} {
    error "scan_stitch: every flop of $out_port's chain feeds a single flop"
  }
  set end [lindex $flops $index]
  set flops [lreplace $flops $index $index]
  lappend flops $end

  set net [port_net $in_port]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  drive_port $out_port $net
  puts "scan_stitch: $in_port -> $out_port, [llength $flops] flops, ends at [$end getName]"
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

# eight chains on clk, in strips of equal count from west to east
set flops [dict get $by_clock clk]
set keyed [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]
set flops [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
set chains 8
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set next [expr {($chain + 1) * $count / $chains}]
  stitch [serpentine [lrange $flops $first [expr {$next - 1}]]] "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# one chain on ring_clk
stitch [serpentine [dict get $by_clock ring_clk]] scan_ring_in scan_ring_out
