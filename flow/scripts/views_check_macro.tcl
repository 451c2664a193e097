# Block as a macro

set failures 0
proc report_line {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "views_check: [expr {$ok ? {ok  } : {FAIL}}] $text"
}

set library $::env(VIEWS_LIB)
set top $::env(VIEWS_TOP)
set with_lef [expr {[info commands read_lef] ne ""}]
foreach file [concat $library $top [expr {$with_lef ? [list $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEF)] : {}}]] {
  if {![file exists $file]} {
    report_line 0 "$file is missing"
    exit 1
  }
}

# read the views and link the top
if {$with_lef} {
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $::env(VIEWS_LEF)
}
read_liberty $library
read_verilog $top
link_design gap_recovery_top
set cell [lindex [get_lib_cells */gap_recovery] 0]
report_line [expr {$cell ne ""}] "Liberty cell gap_recovery in $library"
if {$cell eq ""} {
  exit 1
}

# list the Liberty port bits
set lib_bits {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend lib_bits [get_name [$members next]]
    }
    $members finish
  } else {
    lappend lib_bits [get_name $port]
  }
}
$ports finish
set lib_signals [lsearch -all -inline -not -regexp $lib_bits {^(VDD|VSS)$}]
puts "views_check: the Liberty cell has [llength $lib_signals] signal bits"

# compare the LEF pins with the Liberty ports
if {$with_lef} {
  set master [[ord::get_db] findMaster gap_recovery]
  report_line [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "LEF macro gap_recovery of class BLOCK"
  set width [$master getWidth]
  set height [$master getHeight]
  set lef_signals {}
  set supplies {}
  set off_edge {}
  set off_layer {}
  set allowed {M1 M2 M3 M4 M5 M6 M7}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "$name:[$mterm getSigType]"
      continue
    }
    lappend lef_signals $name
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ni $allowed} {
          lappend off_layer "$name:[[$box getTechLayer] getName]"
        }
        if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
          lappend off_edge $name
        }
      }
    }
  }
  set missing_in_lib {}
  foreach name $lef_signals {
    if {$name ni $lib_signals} {
      lappend missing_in_lib $name
    }
  }
  set missing_in_lef {}
  foreach name $lib_signals {
    if {$name ni $lef_signals} {
      lappend missing_in_lef $name
    }
  }
  report_line [expr {[llength $missing_in_lef] == 0}] "[llength $missing_in_lef] Liberty ports without a LEF pin [lrange $missing_in_lef 0 9]"
  report_line [expr {[llength $missing_in_lib] == 0}] "[llength $missing_in_lib] LEF pins without a Liberty port [lrange $missing_in_lib 0 9]"
  report_line [expr {[llength $off_edge] == 0}] "[llength $lef_signals] signal pins, [llength $off_edge] off the block's edge [lrange $off_edge 0 9]"
  report_line [expr {[llength $off_layer] == 0}] "[llength $off_layer] pin shapes outside M1 to M7 [lrange $off_layer 0 9]"
  report_line [expr {[lsort $supplies] eq {VDD:POWER VSS:GROUND}}] "supply pins $supplies"

  # Every metal must be blocked, because the abstract leaves no routing channel over the block.
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  set open {}
  foreach layer $allowed {
    if {$layer ni $blocked} {
      lappend open $layer
    }
  }
  report_line [expr {[llength $open] == 0}] "obstructions on [lsort -unique $blocked], none missing on M1 to M7 [join $open]"
}

# time the top with the block
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# report a path into the block and one out of it
set paths_in [find_timing_paths -to [get_pins u_block/feed_tvalid] -path_delay max]
report_line [expr {[llength $paths_in] > 0}] "a path ends at u_block/feed_tvalid"
report_checks -to [get_pins u_block/feed_tvalid] -path_delay max
set paths_out [find_timing_paths -through [get_pins u_block/out_tvalid] -path_delay max]
report_line [expr {[llength $paths_out] > 0}] "a path starts at u_block/clk and leaves through u_block/out_tvalid"
report_checks -through [get_pins u_block/out_tvalid] -path_delay max
report_checks -through [get_pins u_block/out_tvalid] -path_delay min

if {$failures} {
  puts "views_check: $failures failed"
  exit 1
}
puts "views_check: passed"
