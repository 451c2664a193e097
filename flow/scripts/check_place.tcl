# Placement gate

source $::env(SCRIPTS_DIR)/util.tcl
set failures 0
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]

proc fail {text} {
  global failures
  incr failures
  puts "check_place: FAIL $text"
}

# load the placed design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
puts "check_place: $mode mode, [llength [$block getInsts]] instances"

# Count every object query of the SDC that finds nothing.
namespace eval ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::unmatched::$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::unmatched::COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "COMMAND $args in the SDC matches nothing"
    }
    return $found
  }]
}
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::unmatched::$command $command
}

# The cell that drives a net, through buffers and inverters.
proc source_cell {net} {
  for {set depth 0} {$depth < 16 && $net ne ""} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
      return $cell
    }
    set net [get_nets -quiet -of_objects [get_pins "[get_full_name $cell]/A"]]
  }
  return ""
}

# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so in shift mode the paths to and from the registers behind a gate show as
# unconstrained although sign-off times them. Count those apart.
proc behind_clock_gate {register} {
  if {$register eq "" || [get_pins -quiet "[get_full_name $register]/CLK"] eq ""} {
    return 0
  }
  set gate [source_cell [get_nets -quiet -of_objects [get_pins "[get_full_name $register]/CLK"]]]
  return [expr {$gate ne "" && [string match ICG* [get_property $gate ref_name]]}]
}

# constraints complete
set report $::env(REPORTS_DIR)/3_check_${mode}_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay > $report
set warning ""
set gated 0
foreach line [split [read [set channel [open $report]]] "\n"] {
  if {[regexp {^Warning: (.*)} $line -> warning]} {
    if {![string match "*unconstrained endpoints*" $warning]} {
      fail $warning
    }
  } elseif {[string match "*unconstrained endpoints*" $warning] && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set capture [get_cells -of_objects $pin]
      set launches [list [source_cell [get_nets -quiet -of_objects $pin]]]
    } else {
      set pin [get_ports $name]
      set capture ""
      set launches [list [source_cell [get_nets -quiet $name]]]
    }

    # past logic, trace every register that launches into the endpoint
    if {$mode eq "shift" && ![behind_clock_gate $capture] && ![behind_clock_gate [lindex $launches 0]]} {
      set launches [get_fanin -to $pin -startpoints_only -only_cells -flat]
    }
    set gated_launch [expr {[llength $launches] > 0}]
    foreach launch $launches {
      set gated_launch [expr {$gated_launch && [behind_clock_gate $launch]}]
    }
    if {$mode eq "shift" && ([behind_clock_gate $capture] || $gated_launch)} {
      incr gated
    } else {
      fail "unconstrained endpoint $name"
    }
  }
}
close $channel
if {$gated} {
  puts "check_place: $gated endpoints behind clock gates are left to sign-off in $mode mode"
}

# An input without an input delay must be a clock or bounded by set_max_delay.
check_setup -verbose -no_input_delay > $report.inputs
foreach line [lrange [split [read [set channel [open $report.inputs]]] "\n"] 1 end] {
  set name [string trim $line]
  if {$name ne "" && [llength [find_timing_paths -from [get_ports $name] -path_delay max]] == 0} {
    fail "input $name has neither an input delay nor a bound"
  }
}
close $channel

# macros placed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is not inside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach one $macros {
  foreach other [lrange $macros [expr {[lsearch $macros $one] + 1}] end] {
    set a [$one getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$one getName] and [$other getName] overlap"
    }
  }
}
puts "check_place: [llength $macros] macros checked"

# every supply pin on a supply net, and each supply net a grid with block pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
    fail "$name has no grid or no block pins"
    continue
  }
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    fail "$name grid: $message"
  }
}

# slow-corner timing at global placement, for the record
if {$mode eq "func"} {
  estimate_parasitics -placement
  report_checks -path_delay max -corner slow -format end -group_path_count 1
  report_tns -max -digits 1
}

if {$failures} {
  puts "check_place: $failures problems"
  exit 1
}
puts "check_place: $mode mode passed"
