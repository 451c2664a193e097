# Hold slack of every endpoint

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_STAGE).odb $::env(HOLD_STAGE).sdc
set_propagated_clock [all_clocks]

# Take the routed wires where they are extracted, else global routing again.
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
}

report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/hold_endpoints_$::env(HOLD_STAGE).txt
