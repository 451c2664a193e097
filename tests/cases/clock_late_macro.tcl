# Late macro clock
#
# Puts eight delay cells in front of one hold-data macro's clock pin, which the
# clock tree check must report as skew.

set block [ord::get_db_block]
set macro [$block findInst u_hold.u_data_mem_0.u_ram]
set pin [$macro findITerm clk]
set net [$pin getNet]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set location [$macro getLocation]
$pin disconnect
for {set index 0} {$index < 8} {incr index} {
  set cell [odb::dbInst_create $block $master clock_late_$index]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clock_late_net_$index]
  [$cell findITerm Y] connect $net
}
$pin connect $net
puts "clock_late_macro: eight delay cells before u_hold.u_data_mem_0.u_ram/clk"
