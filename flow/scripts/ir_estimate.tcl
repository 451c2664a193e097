# Static IR drop estimate

# inputs
set odb_file $::env(IR_ODB)
set bumps_file $::env(IR_BUMPS)
set out_dir $::env(IR_OUT)
set power_file [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : ""}]
file mkdir $out_dir

# Read the libraries only when the power comes from timing, because instance powers set
# by hand are otherwise replaced by the analysis of the timing view.
if {$power_file eq ""} {
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {$power_file eq ""} {
  read_sdc $::env(IR_SDC)
}

# Rebuild the grid from the current script, so that a grid change is judged on an older placement.
if {[info exists ::env(IR_PDN)]} {
  pdngen -ripup
  source $::env(IR_PDN)
  pdngen
}

# Take each instance's power from a workload's per-instance table where one is given.
if {$power_file ne ""} {
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set stream [open $power_file]
  gets $stream
  set found 0
  set missing 0
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name master internal switching leakage total
    if {![dict exists $by_name $name]} {
      incr missing
      continue
    }
    psm::set_inst_power [dict get $by_name $name] [sta::cmd_scene] $total
    incr found
  }
  close $stream

  # Add the statement's macro power to each macro, as sign-off does.
  foreach {master milliwatts} $::env(IR_MACRO_MW) {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        set name [string map {\\ {}} [$inst getName]]
        set watts 0.0
        set stream [open $power_file]
        while {[gets $stream line] >= 0} {
          if {[lindex [split $line "\t"] 0] eq $name} {
            set watts [lindex [split $line "\t"] 5]
          }
        }
        close $stream
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$watts + $milliwatts / 1000.0}]
      }
    }
  }
  puts "ir_estimate: power of $found instances from $power_file, $missing names not in the database"
}

# Read the bump feed points of each rail.
proc read_sources {path net} {
  set points {}
  set inside 0
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp "^sources\\.$net = \\\[" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\]} $line]} {
      set inside 0
    } elseif {$inside && [regexp {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
      lappend points [list $layer $x $y]
    }
  }
  close $stream
  return $points
}

# Set the supply of the power corner.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# Feed each rail at its bumps: the block pins become plain straps and the bump points become the pins.
set results {}
foreach net_name $::env(IR_NETS) {
  set net [$block findNet $net_name]
  set sources [read_sources $bumps_file $net_name]
  if {[llength $sources] == 0} {
    error "ir_estimate: no feed points for $net_name in $bumps_file"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.272 * $dbu)}]
  foreach source $sources {
    lassign $source layer x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "ir_estimate: $net_name fed at [llength $sources] points"
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv -enable_em -em_outfile $out_dir/$net_name.current.csv
}
