# Netlist with parasitics and constraints

source [file dirname [info script]]/views_libs.tcl
set corner $::env(VIEWS_CORNER)
set failures 0
proc report_line {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "views_check: [expr {$ok ? {ok  } : {FAIL}}] $text"
}

foreach file [list $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file exists $file]} {
    report_line 0 "$file is missing"
    exit 1
  }
}

# read the corner, the netlist and its parasitics
read_corner_libs $::env(VIEWS_PLATFORM) $corner $::env(VIEWS_MACROS)
read_verilog $::env(VIEWS_NETLIST)
link_design gap_recovery
read_spef $::env(VIEWS_SPEF)

# read the mode
read_sdc $::env(VIEWS_SDC)
puts "views_check: [file tail $::env(VIEWS_NETLIST)] with [file tail $::env(VIEWS_SPEF)] and [file tail $::env(VIEWS_SDC)] at $corner"

# sort the unannotated drivers
# A driver pin without a net, or whose net has no load, has no wire to extract, so it is counted and left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation]
if {[llength $counts] != 6} {
  report_line 0 "report_parasitic_annotation gave no driver counts: [string range $annotation 0 200]"
  exit 1
}
set unannotated {}
set partial {}
set list_name unannotated
set no_load 0
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set list_name partial
    continue
  }
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    report_line 0 "unannotated driver $name is neither a pin nor a port"
    continue
  }
  if {$list_name eq "unannotated" && ($net eq "" || $net eq "NULL"
      || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
    incr no_load
    continue
  }
  lappend $list_name $name
}
puts "views_check: [lindex $counts 1] drivers without parasitics, $no_load of them drive no load"
report_line [expr {[llength $unannotated] == 0}] "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 9]"
report_line [expr {[llength $partial] == 0}] "[llength $partial] drivers with partial parasitics [lrange $partial 0 9]"

# time the mode
# The ring and core clocks have no common period, and every path between them has its own exception.
suppress_msg 1010
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_tns
report_wns

if {$failures} {
  puts "views_check: $failures failed"
  exit 1
}
puts "views_check: passed"
