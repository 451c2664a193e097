# Scan flop replacement

# Swap every plain flop for its scan twin by odb. The kit's SDFH has the
# pins of DFFHQN plus SE and SI, so swapMaster refuses it: build the twin,
# move the nets over, and give it the old name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_replace: the port scan_en has no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }

  # build the twin
  set twin_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$twin_master eq "NULL"} {
    error "scan_replace: no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block $twin_master "${name}_scan"]

  # move the nets
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable

  # take over the name
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

puts "scan_replace: $swapped flops swapped for scan flops"
puts "scan_replace: [llength $kept] flops left out of scan"
foreach line $kept {
  puts "scan_replace:   $line"
}
