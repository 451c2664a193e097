# Hold and routing check after the ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_CHECK_ODB) $::env(ECO_CHECK_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires and read them at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_check.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Report hold and setup
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "eco_check: %s worst hold %.1f ps, worst setup %.1f ps" $::env(ECO_CHECK_ODB) \
  $hold $setup]
report_checks -path_delay min -format end -group_path_count 5
set failures 0
if {$hold < 0} {
  puts [format "eco_check: FAIL hold misses by %.1f ps" [expr {-$hold}]]
  incr failures
}

# Count the markers that detailed routing left
set report $::env(ECO_CHECK_DRC)
if {[file exists $report]} {
  set stream [open $report]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
  puts "eco_check: $markers markers in $report"
  if {$markers > 0} {
    puts "eco_check: FAIL $markers markers left by detailed routing"
    incr failures
  }
} else {
  puts "eco_check: FAIL no marker report $report"
  incr failures
}

if {$failures > 0} {
  exit 1
}
puts "eco_check: PASS"
