# Before the clock tree
#
# Clock wires are estimated on M5, where the tree is routed, and not at the
# platform's mean clock-wire resistance, which is more than twice M5's.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own and clocks them apart from
# the registers, so the macros' clock pins leave the tree here and join the
# register tree in cts_post.tcl. The list of pins and nets is kept in a global.
set ::gap_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts_pre: [$inst getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    lappend ::gap_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::gap_macro_clock_pins] macro clock pins taken off the tree"
if {[llength $::gap_macro_clock_pins] == 0} {
  error "cts_pre: no macro clock pin found"
}

# Buffer the scan enable, which placement repair left alone while case analysis
# held it, and which reaches all 10,148 scan flops.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
