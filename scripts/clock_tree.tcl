# Clock insertion delay and skew
#
# Run in OpenROAD with one corner's libraries, as signoff times one corner a
# session. Every register clock pin and every macro clock pin is a sink; the
# insertion delay is the rising edge's latest arrival at a sink from the clock
# port, and the skew is the spread of those arrivals over the clock's sinks.
#
# Environment: CLOCK_ODB, CLOCK_CORNER (SS, TT or FF), CLOCK_SPEF, PLATFORM_DIR,
# optionally CLOCK_EDIT (a Tcl file sourced after the database is read).

set max_insertion_ps 350
set max_skew_ps 80
set corner $::env(CLOCK_CORNER)
set failures 0

proc report_line {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "clock_tree: [expr {$ok ? {ok  } : {FAIL}}] $text"
}

# database and libraries of the corner
if {![file exists $::env(CLOCK_ODB)]} {
  puts "clock_tree: FAIL $::env(CLOCK_ODB) is missing"
  exit 1
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set cell_libs {}
foreach file [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_LVT_${corner}_nldm_*.lib* $lib_dir/asap7sc7p5t_*_SLVT_${corner}_nldm_*.lib*]] {
  if {![string match *FAKE* $file]} {
    lappend cell_libs $file
  }
}
if {[llength $cell_libs] != 10} {
  puts "clock_tree: FAIL found [llength $cell_libs] cell libraries for $corner, not 10"
  exit 1
}
foreach file $cell_libs {
  read_liberty $file
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach name [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  read_liberty $lib_dir/$name.lib
}
puts "clock_tree: $::env(CLOCK_ODB) at $corner, [llength $cell_libs] cell libraries, [llength $macros] macros"

# optional edit, for the check's own test
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  puts "clock_tree: sourcing $::env(CLOCK_EDIT)"
  source $::env(CLOCK_EDIT)
}

# clocks and parasitics
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Time on the written SPEF, as sign-off does: timing on the extraction held in the session
  # read about 50 ps less clock network delay on the same database.
  puts "clock_tree: extracting the routed wires"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(CLOCK_SPEF)
  write_spef $spef
  read_spef $spef
} else {
  puts "clock_tree: no routed wires, so clock wires are estimated on M5"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# sinks: register and macro clock pins
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend sinks [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $inst]
    }
  }
}
puts "clock_tree: [llength $sinks] sink pins"

# The clock gate above a sink, or its clock port, through the tree's buffers.
proc gate_of {inst} {
  set net ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      break
    }
  }
  for {set depth 0} {$depth < 32 && $net ne "" && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "?" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "?"
}

# latest rising arrival at each sink, by clock
set rise rise
sta::worst_slack_cmd max
set unclocked {}
foreach sink $sinks {
  lassign $sink pin inst
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rise max]
  set arrival [expr {[$path arrival] * 1e12}]
  dict lappend arrivals $clock [list $arrival [get_full_name $pin]]
  dict lappend branches [gate_of $inst] $arrival
}
report_line [expr {[llength $unclocked] == 0}] "[llength $unclocked] sinks without exactly one clock [lrange $unclocked 0 4]"

foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    report_line 0 "$clock reaches no sink"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set skew [expr {$late - $early}]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $sorted {lindex $item 0}]] / [llength $sorted]}]
  puts [format "clock_tree: %s at %s: %d sinks, earliest %.1f ps (%s), latest %.1f ps (%s), mean %.1f ps" \
    $clock $corner [llength $sorted] $early $early_pin $late $late_pin $mean]
  report_line [expr {$late <= $max_insertion_ps}] [format "%s insertion delay %.1f ps at %s, at most %d" $clock $late $corner $max_insertion_ps]
  report_line [expr {$skew <= $max_skew_ps}] [format "%s skew %.1f ps at %s, at most %d" $clock $skew $corner $max_skew_ps]
}

# arrivals under each clock gate, for the record
foreach branch [lsort [dict keys $branches]] {
  set values [dict get $branches $branch]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend rows [list $mean $branch [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row mean branch count low high
  puts [format "clock_tree: branch %-50s %5d sinks %6.1f to %6.1f ps, mean %6.1f" $branch $count $low $high $mean]
}

puts "clock_tree: [expr {$failures == 0 ? {passed} : "$failures failed"}]"
exit [expr {$failures != 0}]
