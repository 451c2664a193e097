# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_ROWS_HALO_X)

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap x to the placement site and y to the M4 track pitch, so that the pins
# on the macro's side edge land on tracks.
proc place_macro_at {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set x [expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set keep [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  odb::dbBox_create $inst $keep $keep $keep $keep
  puts [format "macro_place: %-40s %-18s %4s at %7.3f %7.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

# find the ten macros
set state [find_macro fakeram_256x64 {u_state_mem[./]u_ram$}]
set range_0 [find_macro fakeram_256x128 {u_range_mem_0[./]u_ram$}]
set range_1 [find_macro fakeram_256x128 {u_range_mem_1[./]u_ram$}]
set data_0 [find_macro fakeram_256x128 {u_data_mem_0[./]u_ram$}]
set data_1 [find_macro fakeram_256x128 {u_data_mem_1[./]u_ram$}]
set data_2 [find_macro fakeram_256x128 {u_data_mem_2[./]u_ram$}]
set data_3 [find_macro fakeram_256x128 {u_data_mem_3[./]u_ram$}]
set link [find_macro fakeram7_256x32 {u_link_mem[./]u_ram$}]
set level_0 [find_macro fakeregfile_64x64 {u_level_mem_0[./]u_ram$}]
set level_1 [find_macro fakeregfile_64x64 {u_level_mem_1[./]u_ram$}]

# Every macro has its pins on its west edge in R0, so MY turns them east.
set wide [macro_width $range_0]

# update cluster: the interval macros face each other across the update channel, and the state macro stands on the west one
# Leave both halos between the stacked macros, because a wire on a pin at the state macro's
# lower edge is otherwise too close to the obstruction of the macro below.
set x [expr {$core_left + 15.0}]
place_macro_at $range_0 $x $core_bottom MY
place_macro_at $state $x [expr {$core_bottom + [macro_height $range_0] + 2 * $halo}] MY
place_macro_at $range_1 [expr {$x + $wide + 25.0}] $core_bottom R0

# hold cluster: two facing pairs around the drain channels, back to back, then the link macro facing east
set x [expr {$core_left + 84.0}]
place_macro_at $data_0 $x $core_bottom MY
place_macro_at $data_1 [expr {$x + $wide + 15.0}] $core_bottom R0
set x [expr {$x + 2 * $wide + 15.0 + 2 * $halo}]
place_macro_at $data_2 $x $core_bottom MY
place_macro_at $data_3 [expr {$x + $wide + 15.0}] $core_bottom R0
place_macro_at $link [expr {$x + 2 * $wide + 15.0 + 2 * $halo}] $core_bottom MY

# heap levels flush with the north edge, facing each other across a 10 um channel at 70% of the core width
set middle [expr {$core_left + 0.70 * ($core_right - $core_left)}]
set narrow [macro_width $level_0]
set y [expr {$core_top - [macro_height $level_0]}]
place_macro_at $level_0 [expr {$middle - 5.0 - $narrow}] $y MY
place_macro_at $level_1 [expr {$middle + 5.0}] $y R0

# check the outline
set east_strip [expr {$core_right - [[$link getBBox] xMax] / double($dbu)}]
puts [format "macro_place: east strip %.1f um, north band %.1f um" $east_strip [expr {$core_top - [[$data_0 getBBox] yMax] / double($dbu)}]]
foreach inst [list $state $level_0 $level_1 $link] {
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro_place: [$inst getName] does not fit in the core"
  }
}

# Keep cells out of the channel mouths at first, so that the wires leaving
# the channels find room; the soft blockages give way to later buffering.
proc mouth {west east bottom top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo $::env(MACRO_ROWS_HALO_X)
  set x1 [expr {[[$west getBBox] xMax] / double($dbu) + $halo}]
  set x2 [expr {[[$east getBBox] xMin] / double($dbu) - $halo}]
  create_blockage -region [list $x1 $bottom $x2 $top] -soft
  puts [format "macro_place: soft blockage %.2f %.2f %.2f %.2f" $x1 $bottom $x2 $top]
}
set depth 5.0
set top [expr {[[$range_1 getBBox] yMax] / double($dbu)}]
mouth $range_0 $range_1 [expr {$top - $depth}] $top
mouth $data_0 $data_1 [expr {$top - $depth}] $top
mouth $data_2 $data_3 [expr {$top - $depth}] $top
set bottom [expr {[[$level_0 getBBox] yMin] / double($dbu)}]
mouth $level_0 $level_1 $bottom [expr {$bottom + $depth}]
