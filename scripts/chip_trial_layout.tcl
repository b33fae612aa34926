# NLS_TRIAL_VIEWS: the folder of the abstract and the timing views
set views $::env(NLS_TRIAL_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc check {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  if {!$ok} {
    incr failures
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach file {nls_top.lef nls_top_ss.lib} {
  if {![file readable $views/$file] || [file size $views/$file] == 0} {
    puts "FAIL  view $file is missing or empty"
    exit 1
  }
}

# abstract in a chip outline
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/nls_top.lef
set db [ord::get_db]
set master [$db findMaster nls_top]
if {$master eq "NULL"} {
  puts "FAIL  nls_top.lef holds no block nls_top"
  exit 1
}
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip nls_chip]
set micron [$block getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# The block is placed 50 um inside a die that leaves that much on every side.
set margin [expr {50 * $micron}]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set inst [odb::dbInst_create $block $master u_nls]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
set outline [box_of [$inst getBBox]]
check [expr {$outline eq [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]}] \
  "block placed at (50, 50) um, [expr {$width / double($micron)}] x [expr {$height / double($micron)}] um"

# obstructions in chip coordinates, by layer
set transform [$inst getTransform]
set obstructions {}
foreach obstruction [$master getObstructions] {
  set rect [$obstruction getBox]
  $transform apply $rect
  dict lappend obstructions [[$obstruction getTechLayer] getName] [box_of $rect]
}

# PLL keep-out: the northwest quarter of the width by 30% of the height
lassign $outline x0 y0 x1 y1
set keepout [list $x0 [expr {$y1 - round(0.3 * $height)}] [expr {$x0 + round(0.25 * $width)}] $y1]
set low_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < 6} {
    lappend low_layers [$layer getName]
  }
}

# signal pins at the edge, on a routing layer, clear of the block's obstructions
set clearance [expr {round(0.1 * $micron)}]
set signal_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [$box getBox]
      $transform apply $rect
      lappend shapes [list [[$box getTechLayer] getName] [[$box getTechLayer] getType] [box_of $rect]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    check [expr {$layers eq "M9"}] "$name pins on [expr {[llength $layers] ? [join $layers ,] : {no layer}}]"
    continue
  }
  lappend signal_pins $name
  set reachable 0
  set reasons {}
  foreach shape $shapes {
    lassign $shape layer type rect
    lassign $rect px0 py0 px1 py1
    if {$type ne "ROUTING"} {
      lappend reasons "$layer is no routing layer"
      continue
    }
    if {!($px0 == $x0 || $px1 == $x1 || $py0 == $y0 || $py1 == $y1)} {
      lappend reasons "shape on $layer away from the edge"
      continue
    }
    # the abstract is opened 0.1 um around each signal pin on its layer
    set covered 0
    set near 0
    set opening [list [expr {$px0 - $clearance}] [expr {$py0 - $clearance}] [expr {$px1 + $clearance}] [expr {$py1 + $clearance}]]
    foreach obstruction [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
      if {[covers $obstruction $rect]} {
        set covered 1
      } elseif {[overlap $obstruction $opening]} {
        set near 1
      }
    }
    if {$covered} {
      lappend reasons "shape on $layer under an obstruction of $layer"
      continue
    }
    if {$near} {
      lappend reasons "shape on $layer within 0.1 um of an obstruction of $layer"
      continue
    }
    if {$layer in $low_layers && [overlap $rect $keepout]} {
      lappend reasons "shape on $layer in the PLL keep-out"
      continue
    }
    set reachable 1
  }
  if {!$reachable} {
    puts "FAIL  $name not reachable: [expr {[llength $reasons] ? [join [lsort -unique $reasons] {; }] : {no shape}}]"
    incr failures
  }
}
puts "INFO  [llength $signal_pins] signal pins in the abstract"

# the same signal pins as the timing view
set lib_pins {}
set in_pin 0
set file [open $views/nls_top_ss.lib]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    lappend lib_pins $pin
  }
}
close $file
foreach pin [lsort $lib_pins] {
  if {$pin ni $signal_pins} {
    check 0 "$pin of nls_top_ss.lib has no pin in the abstract"
  }
}
foreach pin [lsort $signal_pins] {
  if {$pin ni $lib_pins} {
    check 0 "$pin of the abstract has no pin in nls_top_ss.lib"
  }
}
check [expr {[llength $lib_pins] > 0}] "[llength $lib_pins] signal pins in nls_top_ss.lib"

# obstructions as the integration notes state them
foreach layer [lsort [dict keys $obstructions]] {
  puts "INFO  obstruction on $layer: [llength [dict get $obstructions $layer]] shapes"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set blocked [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  if {$layer in $low_layers} {
    set inside [lmap rect $blocked { expr {[overlap $rect $keepout] ? $rect : [continue]} }]
    check [expr {[llength $inside] == 0}] "$layer free in the PLL keep-out"
    check [expr {[llength $blocked] > 0}] "$layer obstructed outside the keep-out"
  } else {
    check [expr {[llength $blocked] > 0}] "$layer obstructed over the block"
  }
}

if {$failures > 0} {
  puts "FAIL  chip trial layout: $failures checks failed"
  exit 1
}
puts "PASS  chip trial layout"
