source $::env(NLS_FLOW)nls_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set margin $::env(NLS_CORE_MARGIN)
set gap $::env(NLS_CLUSTER_GAP)
set arrangement $::env(NLS_ARRANGEMENT)
lassign [nls_keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
if {$arrangement ni {plan south corner southeast north}} {
  error "macros: arrangement '$arrangement' is not plan, south, corner, southeast or north"
}

# sample buffers, by stream group and bank
set groups {}
foreach inst [nls_masters_of fakeram_256x64] {
  dict lappend groups [nls_number $inst g_group] [list [nls_number $inst g_bank] $inst]
}
if {[dict size $groups] != 4} {
  error "macros: [dict size $groups] stream groups found, 4 expected"
}
lassign [nls_macro_size fakeram_256x64] bank_width bank_height
lassign [nls_macro_size fakeram7_256x32] power_width power_height
lassign [nls_macro_size fakeram7_128x64] reference_width reference_height
set group_width [nls_pair_row_width $bank_width 2]
set cluster_width [nls_pair_row_width $power_width 1]

# LTE groups 0 and 1 on the south edge from the west margin, NR groups 2 and 3
# on the north edge east of the clock root
# The north arrangement ends the north row with both power clusters at the
# core's east edge, which widens the root gap to what is left.
set root_gap $::env(NLS_ROOT_GAP)
set core_east [expr {$width - $margin}]
if {$arrangement eq "north"} {
  set root_gap [expr {$core_east - $keepout_x2 - 2 * $group_width - 2 * $cluster_width}]
  if {$root_gap < $::env(NLS_ROOT_GAP)} {
    error [format "macros: the north row leaves a root gap of %.2f um" $root_gap]
  }
}
set north_y [expr {$height - $margin - [nls_block_height $bank_height]}]
set places [dict create \
  0 [list $margin $margin] \
  1 [list [expr {$margin + $group_width}] $margin] \
  2 [list [expr {$keepout_x2 + $root_gap}] $north_y] \
  3 [list [expr {$keepout_x2 + $root_gap + $group_width}] $north_y]]
dict for {group members} $groups {
  if {[llength $members] != 8} {
    error "macros: group $group has [llength $members] banks, 8 expected"
  }
  set insts [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
  nls_place_block $insts {*}[dict get $places $group]
}
set north_end [expr {$keepout_x2 + $root_gap + 2 * $group_width}]

# reference memories east of LTE group 1, pins facing east, the pair
# straddling the lowest row of ground bumps
set reference_x [expr {$margin + 2 * $group_width}]
set reference_y [expr {max($margin, 50.0 - $reference_height - 0.048)}]
foreach inst [nls_masters_of fakeram7_128x64] {
  set reference_y [nls_track_y $reference_y 0 1]
  place_macro -macro_name [$inst getName] -location [list $reference_x $reference_y] -orientation MY -exact
  $inst setPlacementStatus LOCKED
  set reference_y [expr {$reference_y + $reference_height + 0.096}]
}

# power memories in two clusters of four
# plan: one at the east end of the north row, one in the south row beside
# the reference memories. south: both in the south row, where bump rows of
# both supplies lie within 25 um at every alignment. corner: one at the east
# end of the north row, one in the south-east corner. southeast: as corner,
# with the south cluster centred under the easternmost column of VDD bumps at
# the plan's alignment, which has VSS columns 25 um to either side. north:
# both at the east end of the north row.
set powers [nls_masters_of fakeram7_256x32]
if {[llength $powers] != 8} {
  error "macros: [llength $powers] power memories, 8 expected"
}
set south_x [expr {$reference_x + $reference_width + $gap}]
set cluster_y [expr {$height - $margin - [nls_block_height $power_height]}]
switch $arrangement {
  plan {
    nls_place_block [lrange $powers 0 3] $north_end $cluster_y
    nls_place_block [lrange $powers 4 7] $south_x $margin
  }
  south {
    nls_place_block [lrange $powers 0 3] $south_x $margin
    nls_place_block [lrange $powers 4 7] [expr {$south_x + $cluster_width + $gap}] $margin
  }
  corner {
    nls_place_block [lrange $powers 0 3] $north_end $cluster_y
    nls_place_block [lrange $powers 4 7] [expr {$core_east - $cluster_width}] $margin
  }
  southeast {
    set pitch $::env(NLS_BUMP_PITCH)
    set column [expr {$pitch / 2 + $pitch * floor(($width - $::env(NLS_BUMP_SIZE) / 2 - $pitch / 2) / $pitch)}]
    nls_place_block [lrange $powers 0 3] $north_end $cluster_y
    nls_place_block [lrange $powers 4 7] [expr {round(($column - $cluster_width / 2) / 0.048) * 0.048}] $margin
  }
  north {
    nls_place_block [lrange $powers 0 3] $north_end $cluster_y
    nls_place_block [lrange $powers 4 7] [expr {$north_end + $cluster_width}] $cluster_y
  }
}

nls_check_macros
