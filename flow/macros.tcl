source $::env(NLS_FLOW)nls_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set margin $::env(NLS_CORE_MARGIN)
set channel $::env(NLS_PIN_CHANNEL)
lassign [nls_keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2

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

nls_check_macros
