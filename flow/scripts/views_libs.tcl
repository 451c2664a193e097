# Corner libraries for the views

# Read the flow's LVT and SLVT cell libraries of one corner, then the macros' own.
# The macros have typical Liberty only, so every corner reads the same fakeram views.
proc read_corner_libs {platform corner macros} {
  set lib_dir $platform/lib/NLDM
  set cell_libs {}
  foreach file [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_LVT_${corner}_nldm_*.lib* $lib_dir/asap7sc7p5t_*_SLVT_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $file]} {
      lappend cell_libs $file
    }
  }
  if {[llength $cell_libs] != 10} {
    error "found [llength $cell_libs] cell libraries for $corner in $lib_dir, not 10"
  }

  # The kit's SIMPLE libraries put timing groups on output ports, which OpenSTA skips with warning 1212.
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach file $cell_libs {
    read_liberty $file
  }
  foreach macro $macros {
    if {![file exists $lib_dir/$macro.lib]} {
      error "$lib_dir/$macro.lib is missing"
    }
    read_liberty $lib_dir/$macro.lib
  }
  puts "views: read [llength $cell_libs] cell libraries at $corner and [llength $macros] macro libraries"
}

# Stop on a missing input before a tool reads it.
proc require_files {args} {
  foreach file $args {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }
}
