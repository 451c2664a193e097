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

# Drop the condition of the clock gates' falling CLK to GCLK arc before reading
# the libraries. OpenSTA turns off the unconditional CLK to GCLK arc, rise and
# fall, whenever that condition (ENA + !ENA * SE) holds, and the test enable held
# at 1 in shift mode makes it hold, so no rising edge would reach the registers
# behind a gate. The falling arc then stays beside the unconditional one.
proc mend_clock_gates {path folder} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set group ""
  set dropped 0
  foreach line $lines {
    regexp {^\s*(\w+)\s*\(.*\)\s*\{} $line -> group
    if {$group eq "timing" && [regexp {^\s*(when|sdf_cond)\s*:\s*"\(ENA\) [+|] \(.ENA [*&] SE\)"} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set mended [file join $folder [file tail $path]]
  set channel [open $mended w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  if {$dropped == 0} {
    fail "[file tail $path] has no clock gate condition to drop"
  }
  puts "check_place: $dropped clock gate conditions dropped from [file tail $path]"
  return $mended
}

# read the libraries
set mended_folder $::env(OBJECTS_DIR)/check_$mode
file mkdir $mended_folder
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $path]]} {
      set path [mend_clock_gates $path $mended_folder]
    }
    read_liberty -corner $corner $path
  }
}

# load the placed design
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

# constraints complete
set report $::env(REPORTS_DIR)/3_check_${mode}_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay > $report
set warning ""
set unconstrained 0
set on_pins 0
foreach line [split [read [set channel [open $report]]] "\n"] {
  if {[regexp {^Warning: (.*)} $line -> warning]} {
    if {![string match "*unconstrained endpoints*" $warning]} {
      fail $warning
    }
  } elseif {[string match "*unconstrained endpoints*" $warning] && [string trim $line] ne ""} {
    set name [string trim $line]
    incr unconstrained
    if {[string first / $name] >= 0} {
      incr on_pins
    }
    if {$unconstrained <= 20} {
      fail "unconstrained endpoint $name"
    } else {
      incr failures
    }
  }
}
close $channel
if {$unconstrained > 20} {
  puts "check_place: FAIL [expr {$unconstrained - 20}] more unconstrained endpoints, listed in $report"
}
puts "check_place: $unconstrained unconstrained endpoints in $mode mode, $on_pins on instance pins"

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
