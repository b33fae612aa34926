source $::env(NLS_FLOW)nls_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set margin $::env(NLS_CORE_MARGIN)
set channel $::env(NLS_PIN_CHANNEL)
lassign [nls_keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2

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

# sample buffers, by stream group and bank
set banks [nls_masters_of fakeram_256x64]
if {[llength $banks] == 0} {
  puts "macros: the netlist has no sample buffers"
  return
}
set groups {}
foreach inst $banks {
  dict lappend groups [nls_number $inst g_group] [list [nls_number $inst g_bank] $inst]
}
if {[dict size $groups] != 4} {
  error "macros: [dict size $groups] stream groups found, 4 expected"
}
lassign [nls_macro_size fakeram_256x64] bank_width bank_height
set group_width [nls_pair_row_width $bank_width 2]

# LTE groups 0 and 1 side by side on the south edge; NR groups 2 and 3 on the
# north edge, east of the clock root
set north_y [expr {$height - $margin - [nls_block_height $bank_height]}]
set places [dict create \
  0 [list $margin $margin] \
  1 [list [expr {$margin + $group_width}] $margin] \
  2 [list [expr {$keepout_x2 + $::env(NLS_ROOT_GAP)}] $north_y] \
  3 [list [expr {$keepout_x2 + $::env(NLS_ROOT_GAP) + $group_width}] $north_y]]
dict for {group members} $groups {
  if {[llength $members] != 8} {
    error "macros: group $group has [llength $members] banks, 8 expected"
  }
  set insts [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
  nls_place_block $insts {*}[dict get $places $group]
}
set north_end [expr {$keepout_x2 + $::env(NLS_ROOT_GAP) + 2 * $group_width}]

# power memories in two clusters of four: one beside NR group 3, one in the
# north-east corner
set powers [nls_masters_of fakeram7_256x32]
if {[llength $powers] == 8} {
  lassign [nls_macro_size fakeram7_256x32] power_width power_height
  set cluster_width [nls_pair_row_width $power_width 1]
  set cluster_y [expr {$height - $margin - [nls_block_height $power_height]}]
  set corner_x [expr {$width - $margin - $cluster_width}]
  if {$corner_x - ($north_end + $cluster_width) < $::env(NLS_CLUSTER_GAP)} {
    error "macros: the die is too narrow for the power clusters"
  }
  nls_place_block [lrange $powers 0 3] $north_end $cluster_y
  nls_place_block [lrange $powers 4 7] $corner_x $cluster_y
} else {
  puts "macros: [llength $powers] power memories, 8 expected; none placed"
}

# reference memories east of LTE group 1, pins facing east toward the lane array
# They draw the most power for their area, so the pair straddles the first row
# of ground bumps, 50 um from the south edge, where the drop analysis places
# them. The upper one stands 0.096 um clear of the lower one. Abutted, a wire
# into its lowest pin came 0.048 um from the lower macro's M4 obstruction,
# which counts as wide metal and needs 0.072 um.
set references [nls_masters_of fakeram7_128x64]
lassign [nls_macro_size fakeram7_128x64] reference_width reference_height
set ground_bump_row 50.0
set reference_y [expr {max($margin, $ground_bump_row - $reference_height - 0.048)}]
foreach inst $references {
  set reference_y [nls_track_y $reference_y 0 1]
  place_macro -macro_name [$inst getName] -location [list [expr {$margin + 2 * $group_width}] $reference_y] \
    -orientation MY -exact
  $inst setPlacementStatus LOCKED
  set reference_y [expr {$reference_y + $reference_height + 0.096}]
}

# every macro inside the core, none overlapping another
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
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
