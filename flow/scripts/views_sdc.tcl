# Hand-off SDC of one mode

source [file dirname [info script]]/views_libs.tcl
set platform $::env(VIEWS_PLATFORM)
require_files $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)

# load the typical corner with its parasitics
read_corner_libs $platform TT $::env(VIEWS_MACROS)
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Resolve the mean-arrival reference pins with the tree built, so that the written SDC needs no helper.
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_OUT)

# Title the file with its units, because write_sdc states none and a reader takes them from its first library.
set handle [open $::env(VIEWS_OUT)]
set text [read $handle]
close $handle
set handle [open $::env(VIEWS_OUT) w]
puts -nonewline $handle "# gap_recovery $::env(VIEWS_MODE) mode at the block boundary (ps, fF), written by flow/scripts/views_sdc.tcl\n$text"
close $handle
puts "views: wrote $::env(VIEWS_OUT)"
puts "views: done"
