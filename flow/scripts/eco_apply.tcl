# Apply the ECO's swaps to the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each listed cell for its new Vt, which has the same outline and pins.
proc gap_swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set new [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "eco_apply: cannot swap $name to $master"
  }
  $inst swapMaster $new
}
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.tcl]
set count 0
while {[gets $swaps line] >= 0} {
  eval $line
  incr count
}
close $swaps
puts "eco_apply: $count cells swapped"

global_connect
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_apply.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_apply.sdc
