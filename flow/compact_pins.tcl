source $::env(NLS_FLOW)nls_util.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set margin $::env(NLS_CORE_MARGIN)
lassign [nls_keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2

# release 1.0's pins: side, place along the edge, layer and shape
# Each edge keeps release 1.0's pin order. A pin's place along its edge is
# scaled from release 1.0's free span of that edge to this outline's, then
# moved onto a track of its layer at least two tracks from its neighbour.
set handle [open $::env(NLS_PINS_ORDER_FROM)]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
  error "pins: $::env(NLS_PINS_ORDER_FROM) has no units"
}
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> release_width release_height]} {
  error "pins: $::env(NLS_PINS_ORDER_FROM) has no die area"
}
set release_width [expr {double($release_width) / $units}]
set release_height [expr {double($release_height) / $units}]
set pins {}
set name ""
foreach line [split [lindex [regexp -inline {\nPINS \d+ ;(.*?)\nEND PINS} $text] 1] "\n"] {
  if {[regexp {^\s*- (\S+) \+ NET .*\+ USE SIGNAL} $line -> name]} {
    set shape ""
  } elseif {[regexp {^\s*- } $line]} {
    set name ""
  } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set shape [list $layer $x1 $y1 $x2 $y2]
  } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
    set x [expr {double($x) / $units}]
    set y [expr {double($y) / $units}]
    set distances [list west $x east [expr {$release_width - $x}] south $y north [expr {$release_height - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set place [expr {$side in {west east} ? $y : $x}]
    lappend pins [list $side $place $name $shape]
    set name ""
  }
}

# free spans of each edge, in release 1.0 and here
# West: between the south row and the keep-out. East: below the north row.
# South: east of the south row's macros. North: the clock root at the
# keep-out's east boundary.
lassign [nls_macro_size fakeram_256x64] bank_width bank_height
lassign [nls_macro_size fakeram7_256x32] power_width power_height
lassign [nls_macro_size fakeram7_128x64] reference_width reference_height
set row_height [expr {2 * $bank_height}]
set cluster [expr {$::env(NLS_CLUSTER_GAP) + [nls_pair_row_width $power_width 1]}]
set references_end [expr {$margin + [nls_pair_row_width $bank_width 4] + $reference_width}]
set release_keepout_x2 [expr {$release_width * $::env(NLS_KEEPOUT_WIDTH)}]
set release_keepout_y1 [expr {$release_height * (1 - $::env(NLS_KEEPOUT_HEIGHT))}]
set east [list [expr {$margin + 4}] [expr {$height - $margin - $row_height - 4}]]
set south [list [expr {$references_end + 10}] [expr {$width - $margin - 4}]]
switch $::env(NLS_ARRANGEMENT) {
  plan { set south [list [expr {$references_end + $cluster + 4}] [expr {$width - $margin - 4}]] }
  south { set south [list [expr {$references_end + 2 * $cluster + 4}] [expr {$width - $margin - 4}]] }
  southeast {
    set pitch $::env(NLS_BUMP_PITCH)
    set column [expr {$pitch / 2 + $pitch * floor(($width - $::env(NLS_BUMP_SIZE) / 2 - $pitch / 2) / $pitch)}]
    set south [list [expr {$references_end + 10}] [expr {$column - [nls_pair_row_width $power_width 1] / 2 - 4}]]
  }
  corner {
    set east [list [expr {$margin + $row_height + 4}] [expr {$height - $margin - 4}]]
    set south [list [expr {$references_end + 10}] [expr {$width - $margin - $cluster + $::env(NLS_CLUSTER_GAP) - 4}]]
  }
}
set spans [dict create \
  west [list [expr {$margin + $row_height + 4}] [expr {$release_keepout_y1 - 4}] [expr {$margin + $row_height + 4}] [expr {$keepout_y1 - 4}]] \
  east [concat [list [expr {$margin + 4}] [expr {$release_height - $margin - $row_height - 4}]] $east] \
  south [concat [list [expr {$references_end + 10}] [expr {$release_width - $margin - 4}]] $south] \
  north [list $release_keepout_x2 $release_width $keepout_x2 $width]]

proc nls_track {layer horizontal} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set pattern [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
  lassign $pattern origin count step
  list $origin $step
}

set placed 0
foreach side {west east south north} {
  lassign [dict get $spans $side] old_low old_high low high
  set scale [expr {min(1.0, ($high - $low) / ($old_high - $old_low))}]
  set members [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $side]]
  if {[llength $members] == 0} {
    continue
  }
  set horizontal [expr {$side in {west east}}]
  set places {}
  set last {}
  foreach member $members {
    lassign $member side_name place name shape
    set layer [lindex $shape 0]
    lassign [nls_track $layer $horizontal] origin step
    set origin [expr {double($origin) / $dbu}]
    set step [expr {double($step) / $dbu}]
    set target [expr {$low + ($place - $old_low) * $scale}]
    set track [expr {$origin + $step * round(($target - $origin) / $step)}]
    if {$track < $low} {
      set track [expr {$track + $step}]
    }
    if {[dict exists $last $layer] && $track < [dict get $last $layer] + 2 * $step - 1e-6} {
      set track [expr {[dict get $last $layer] + 2 * $step}]
    }
    dict set last $layer $track
    lappend places [list $name $shape $track]
  }
  set end [lindex $places end 2]
  if {[lindex $places 0 2] < $low - 1e-6 || $end > $high + 1e-6} {
    error [format "pins: the %s pins span %.3f to %.3f um, outside %.3f to %.3f" $side [lindex $places 0 2] $end $low $high]
  }
  foreach entry $places {
    lassign $entry name shape track
    lassign $shape layer x1 y1 x2 y2
    set scale_dbu [expr {double($dbu) / $units}]
    switch $side {
      west { set x [expr {-$x1 * $scale_dbu}]; set y [expr {round($track * $dbu)}] }
      east { set x [expr {$width * $dbu + $x1 * $scale_dbu}]; set y [expr {round($track * $dbu)}] }
      south { set x [expr {round($track * $dbu)}]; set y [expr {-$y1 * $scale_dbu}] }
      north { set x [expr {round($track * $dbu)}]; set y [expr {$height * $dbu + $y1 * $scale_dbu}] }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $::env(NLS_PINS_ORDER_FROM) has no port here"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {round($x + $x1 * $scale_dbu)}] [expr {round($y + $y1 * $scale_dbu)}] \
      [expr {round($x + $x2 * $scale_dbu)}] [expr {round($y + $y2 * $scale_dbu)}]
    $pin setPlacementStatus FIRM
    incr placed
  }
  puts [format "pins: %3d on the %s edge from %.3f to %.3f um" [llength $places] $side [lindex $places 0 2] $end]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no pin in $::env(NLS_PINS_ORDER_FROM)"
  }
}
puts "pins: $placed pins in release 1.0's order from $::env(NLS_PINS_ORDER_FROM)"
