# Abstract LEF and supply netlist

source [file dirname [info script]]/views_libs.tcl
require_files $::env(VIEWS_ODB)
read_db $::env(VIEWS_ODB)

# write the abstract
# Occupied layers are blocked whole, so the top routes nothing over the block on M1 to M7.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: wrote $::env(VIEWS_LEF)"

# write the netlist with supplies
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
puts "views: wrote $::env(VIEWS_PG_NETLIST)"
puts "views: done"
