proc nls_is_synchronizer {inst} {
  regexp {\.u_stage[12]$} [$inst getName]
}

# the SDFH flop with the same drive and Vt, or "" for a cell that is no plain flop
proc nls_scan_twin {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
}

proc nls_master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# instances of one master, in the order of their names
proc nls_masters_of {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# macro footprints, in microns
proc nls_macro_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# width of a block of macros in pairs whose pins face a shared channel
proc nls_pair_row_width {macro_width pairs} {
  expr {$pairs * (2 * $macro_width + $::env(NLS_PIN_CHANNEL))}
}

proc nls_keepout {} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  list 0 [expr {$height * (1 - $::env(NLS_KEEPOUT_HEIGHT))}] [expr {$width * $::env(NLS_KEEPOUT_WIDTH)}] $height
}
