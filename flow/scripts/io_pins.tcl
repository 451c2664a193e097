# Pin regions by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc ports {args} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  if {$found eq ""} {
    error "io_pins: no port matches $args"
  }
  return $found
}

# The edge on which a macro's signal pins lie.
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      return [expr {([$pin xMin] + [$pin xMax]) / 2 > $middle ? "east" : "west"}]
    }
  }
  return none
}

proc pin_region {edge from to names} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
  puts [format "io_pins: %3d pins on %-6s %8.3f to %8.3f" [llength $names] $edge $from $to]
}

# macros along the south edge, west to east
set south {}
set halo 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getHalo] ne "NULL"} {
    set halo [expr {max($halo, [[$inst getHalo] xMin] / double($dbu))}]
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    lappend south [list [$box xMin] [$box xMax] [$box yMax] [pin_side $inst]]
  }
}
set south [lsort -integer -index 0 $south]
if {[llength $south] < 2} {
  error "io_pins: the macros are not where the floorplan puts them"
}

# The widest gap between south macros that turn their backs to each other
# separates the update and hold clusters; the channels lie between facing pins.
set gap {0 0}
foreach west [lrange $south 0 end-1] east [lrange $south 1 end] {
  set backs [expr {[lindex $west 3] eq "west" && [lindex $east 3] eq "east"}]
  if {$backs && [lindex $east 0] - [lindex $west 1] > [lindex $gap 1] - [lindex $gap 0]} {
    set gap [list [lindex $west 1] [lindex $east 0]]
  }
}
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap macro $south { lindex $macro 2 }]] / double($dbu) + $halo}]
set south_end [expr {[lindex $south end 1] / double($dbu) + $halo}]

# west and east: the streams on the upper part, beside the north band
pin_region left $band_bottom [expr {$die_top - 2.0}] [ports feed_*]
pin_region right $band_bottom [expr {$die_top - 2.0}] [ports out_*]

# north: fill stream to the west of the clock, snapshot and rewinder to the east over the heap
pin_region top [expr {$middle - 2.0}] [expr {$middle + 2.0}] [ports clk rst_n]
pin_region top [expr {$die_left + 15.0}] [expr {$middle - 4.0}] [ports fill_*]
pin_region top [expr {$middle + 4.0}] [expr {$die_right - 10.0}] [ports snap_* rewind_*]

# south: test pins between the clusters, the ring in the south-east corner
pin_region bottom [expr {[lindex $gap 0] / double($dbu) + $halo}] [expr {[lindex $gap 1] / double($dbu) - $halo}] \
  [ports scan_en scan_mode scan_in* scan_out*]
pin_region bottom $south_end [expr {$die_right - 2.0}] [ports ring_* scan_ring_*]
