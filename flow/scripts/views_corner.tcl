# Extraction and timing model of one corner

source [file dirname [info script]]/views_libs.tcl
set corner $::env(VIEWS_CORNER)
set platform $::env(VIEWS_PLATFORM)
set rules $platform/rcx_patterns.rules
require_files $::env(VIEWS_ODB) $::env(VIEWS_SDC) $rules

# load the corner
read_corner_libs $platform $corner $::env(VIEWS_MACROS)
read_db $::env(VIEWS_ODB)
puts "views: $::env(VIEWS_ODB) at $corner"

# extract the routed wires
# ASAP7's rules hold one process corner, so the three SPEF files differ only in name.
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEWS_SPEF)
puts "views: wrote $::env(VIEWS_SPEF)"

# Time from the written SPEF, so that the model rests on the parasitics that integration reads.
read_spef $::env(VIEWS_SPEF)

# read the mode after the tree is measured, as the flow does after clock tree synthesis
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# write the timing model
# write_timing_model would count the clock source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name gap_recovery $::env(VIEWS_LIB)
puts "views: wrote $::env(VIEWS_LIB)"
puts "views: done"
