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

# Macros of one block stand in pairs, the left one mirrored so that both pin
# edges face the channel between them. The upper row is flipped about x, so
# the lower row's read data ends at the south edge of the block and the upper
# row's at the north edge, and the control pins of both rows meet in the middle.
#
# The M4 pins sit on tracks when an upright macro starts on a multiple of
# 0.048 um and a flipped one 0.024 um off it. The upper row stands 0.12 um
# clear of the lower one, since the macros' M4 obstructions count as wide
# metal and need 0.072 um of spacing, and 0.048 um at diagonal corners.
proc nls_track_y {y flipped up} {
  set offset [expr {$flipped ? 0.024 : 0.0}]
  set steps [expr {($y - $offset) / 0.048}]
  set steps [expr {$up ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$offset + 0.048 * $steps}
}

proc nls_block_height {macro_height} {
  expr {2 * $macro_height + 0.12}
}

proc nls_place_block {insts x y} {
  lassign [nls_macro_size [[[lindex $insts 0] getMaster] getName]] macro_width macro_height
  set orients {{MY R0} {R180 MX}}
  set row_y [list [nls_track_y $y 0 0]]
  lappend row_y [nls_track_y [expr {[lindex $row_y 0] + $macro_height + 0.096}] 1 1]
  set index 0
  foreach inst $insts {
    set pair [expr {$index / 4}]
    set row [expr {($index / 2) % 2}]
    set side [expr {$index % 2}]
    set left [expr {$x + $pair * (2 * $macro_width + $::env(NLS_PIN_CHANNEL))}]
    set macro_x [expr {$left + $side * ($macro_width + $::env(NLS_PIN_CHANNEL))}]
    place_macro -macro_name [$inst getName] -location [list $macro_x [lindex $row_y $row]] \
      -orientation [lindex $orients $row $side] -exact
    $inst setPlacementStatus LOCKED
    incr index
  }
}

proc nls_number {inst pattern} {
  if {![regexp "$pattern\\\[(\\d+)\\\]" [string map {\\ {}} [$inst getName]] -> number]} {
    error "macros: no $pattern index in [$inst getName]"
  }
  return $number
}

# every macro inside the core, none overlapping another
proc nls_check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [nls_keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: [$inst getName] lies outside the core"
    }
    if {[$box xMin] < round($keepout_x2 * $dbu) && [$box yMax] > round($keepout_y1 * $dbu)} {
      error "macros: [$inst getName] reaches into the keep-out"
    }
    foreach other $placed {
      lassign $other name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        error "macros: [$inst getName] overlaps $name"
      }
    }
    lappend placed [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "macros: %-60s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
