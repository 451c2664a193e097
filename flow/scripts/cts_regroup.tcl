# Leaf regrouping after the clock tree (sourced by cts_post.tcl)
#
# For a net of fewer than 200 sinks, such as each feed FIFO entry's gated clock (133 flops), the
# tree builder clusters no sinks: it ends its H-tree at tap points and gives each tap sinks that
# can lie far from it and from each other. In run closure_leaf a leaf buffer of the feed FIFO's
# entry 0 stood 50 um from its twelve flops and their clock pin edge was 91.4 ps at TT, and after
# moving each leaf buffer to the middle of its sinks, leaf nets of 10 to 12 flops still spanned up
# to 90 um. Here the sinks of sibling leaf nets (leaf buffers on the same net) are grouped again,
# by location, into as many groups as there are buffers, of at most one sink more than an even
# share each, and each buffer moves to the middle of its group. The tree above the leaves stays
# as it is. Leaf nets with a macro clock pin stay as they are.
#
# Needs gap_is_buffer, gap_is_leaf_net and gap_center from cts_post.tcl.

proc gap_sink_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [gap_center [$iterm getInst]] x y
  }
  return [list $x $y]
}

# Sibling leaf buffers by the net that feeds them: dict net name -> {buffer ...}
proc gap_leaf_groups {} {
  set groups [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![gap_is_buffer [[$driver getInst] getMaster]] || ![gap_is_leaf_net $net]} {
      continue
    }
    set macro 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {$macro} {
      continue
    }
    set buffer [$driver getInst]
    set feed [[$buffer findITerm A] getNet]
    if {$feed eq "NULL"} {
      continue
    }
    dict lappend groups [$feed getName] $buffer
  }
  return $groups
}

# Regroups the sinks of the given sibling leaf buffers; returns the number of sinks that changed net.
proc gap_regroup {buffers} {
  set sinks {}
  set nets {}
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [list $iterm {*}[gap_sink_xy $iterm] [llength $nets]]
      }
    }
  }
  set count [llength $sinks]
  set k [llength $buffers]
  if {$count == 0} {
    return 0
  }
  set capacity [expr {($count + $k - 1) / $k + 1}]
  # Start from the middle of each buffer's present sinks (the buffer itself if it has none).
  set centers {}
  for {set j 1} {$j <= $k} {incr j} {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach sink $sinks {
      lassign $sink iterm x y group
      if {$group == $j} {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
    }
    if {$n == 0} {
      lassign [gap_center [lindex $buffers [expr {$j - 1}]]] sx sy
      set n 1
    }
    lappend centers [list [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  set assignment [lmap sink $sinks {lindex $sink 3}]
  for {set iteration 0} {$iteration < 12} {incr iteration} {
    # Nearest free center first, over all sink and center pairs.
    set pairs {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sinks $i] iterm x y
      for {set j 0} {$j < $k} {incr j} {
        lassign [lindex $centers $j] cx cy
        lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $i $j]
      }
    }
    set load [lrepeat $k 0]
    set next [lrepeat $count 0]
    set done 0
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance i j
      if {[lindex $next $i] != 0 || [lindex $load $j] >= $capacity} {
        continue
      }
      lset next $i [expr {$j + 1}]
      lset load $j [expr {[lindex $load $j] + 1}]
      incr done
      if {$done == $count} {
        break
      }
    }
    # New centers: the middle of each group.
    set sums [lrepeat $k {0.0 0.0 0}]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sinks $i] iterm x y
      set j [expr {[lindex $next $i] - 1}]
      lassign [lindex $sums $j] sx sy n
      lset sums $j [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set j 0} {$j < $k} {incr j} {
      lassign [lindex $sums $j] sx sy n
      if {$n > 0} {
        lset centers $j [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
    set stable [expr {$next eq $assignment}]
    set assignment $next
    if {$stable} {
      break
    }
  }
  set changed 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $sinks $i] iterm x y group
    set j [lindex $assignment $i]
    if {$j != $group} {
      $iterm disconnect
      $iterm connect [lindex $nets [expr {$j - 1}]]
      incr changed
    }
  }
  for {set j 0} {$j < $k} {incr j} {
    set buffer [lindex $buffers $j]
    lassign [lindex $centers $j] cx cy
    set box [$buffer getBBox]
    $buffer setLocation [expr {round($cx - ([$box xMax] - [$box xMin]) / 2.0)}] \
      [expr {round($cy - ([$box yMax] - [$box yMin]) / 2.0)}]
  }
  return $changed
}

set gap_groups [gap_leaf_groups]
set gap_regrouped 0
set gap_leaves 0
dict for {feed buffers} $gap_groups {
  incr gap_leaves [llength $buffers]
  incr gap_regrouped [gap_regroup $buffers]
}
puts "cts_regroup: [dict size $gap_groups] groups of sibling leaf nets, $gap_leaves leaf buffers\
      moved to the middle of their sinks, $gap_regrouped sinks moved to another leaf net"
