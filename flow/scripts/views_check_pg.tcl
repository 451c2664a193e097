# Netlist with supply connections

set platform $::env(VIEWS_PLATFORM)
set failures 0
proc report_line {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "views_check: [expr {$ok ? {ok  } : {FAIL}}] $text"
}

set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $::env(VIEWS_MACROS) {
  lappend lefs $platform/lef/$macro.lef
}
foreach file [concat $lefs $::env(VIEWS_PG_NETLIST)] {
  if {![file exists $file]} {
    report_line 0 "$file is missing"
    exit 1
  }
}

# read the cells and link the netlist
# Read no Liberty, because the fakeram views have no supply pins, and the fill, decap and tap cells have no timing at all.
foreach file $lefs {
  read_lef $file
}
suppress_message ORD 2011
read_verilog $::env(VIEWS_PG_NETLIST)
link_design gap_recovery
set block [ord::get_db_block]

# check every supply pin
set supply_pins 0
set wrong {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_line [expr {$supply_pins > 0}] "[llength [$block getInsts]] instances with $supply_pins supply pins"
report_line [expr {[llength $wrong] == 0}] "[llength $wrong] supply pins not on VDD or VSS [lrange $wrong 0 9]"
foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  report_line [expr {$port ne "NULL"}] "supply port $name"
}

if {$failures} {
  puts "views_check: $failures failed"
  exit 1
}
puts "views_check: passed"
