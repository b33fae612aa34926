source $::env(NLS_FLOW)nls_util.tcl

# content of the netlist, with the scan swap to come
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [nls_master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [nls_master_area $master]}]
  set twin [nls_scan_twin $master]
  if {$twin ne "" && ![nls_is_synchronizer $inst]} {
    set scan_area [expr {$scan_area + [nls_master_area $twin] - [nls_master_area $master]}]
  }
}
set content [expr {($cell_area + $scan_area) * $::env(NLS_PLACE_GROWTH) + $macro_area}]

# utilization over the core outside the keep-out, for a die of height h
proc nls_free_core {h} {
  set margin $::env(NLS_CORE_MARGIN)
  set w [expr {$::env(NLS_ASPECT) * $h}]
  set core [expr {($w - 2 * $margin) * ($h - 2 * $margin)}]
  set keepout [expr {($w * $::env(NLS_KEEPOUT_WIDTH) - $margin) * ($h * $::env(NLS_KEEPOUT_HEIGHT) - $margin)}]
  expr {$core - $keepout}
}

set low 10.0
set high 5000.0
while {$high - $low > 0.01} {
  set mid [expr {($low + $high) / 2}]
  if {$content / [nls_free_core $mid] > $::env(NLS_UTILIZATION)} {
    set low $mid
  } else {
    set high $mid
  }
}
set height $high

set aspect $::env(NLS_ASPECT)
set margin $::env(NLS_CORE_MARGIN)

# the macro rows set a least width: keep-out, clock root, two stream groups
# and two power clusters along the north edge
if {[llength [nls_masters_of fakeram_256x64]] > 0 && ![info exists ::env(NLS_DIE_HEIGHT)]} {
  lassign [nls_macro_size fakeram_256x64] bank_width bank_height
  lassign [nls_macro_size fakeram7_256x32] power_width power_height
  set north_row [expr {$::env(NLS_ROOT_GAP) + [nls_pair_row_width $bank_width 4] \
    + [nls_pair_row_width $power_width 2] + $::env(NLS_CLUSTER_GAP) + $margin}]
  set least_width [expr {$north_row / (1 - $::env(NLS_KEEPOUT_WIDTH))}]
  set least_height [expr {4 * $bank_height + 2 * $margin + 30}]
  set height [expr {max($height, $least_width / $aspect, $least_height)}]
  puts "floorplan: macro rows need a die of at least [format %.1f $least_width] um wide"
}

# A speed grade keeps the release's outline and the compact derivative has
# its own, whatever the cell count.
if {[info exists ::env(NLS_DIE_HEIGHT)]} {
  set height $::env(NLS_DIE_HEIGHT)
  puts "floorplan: die height pinned at $height um"
}

# the die height is a multiple of 2.16 um (8 rows), so that 1.6 times it is whole sites
set step 2.16
set height [expr {$step * ceil($height / $step - 1e-9)}]
set width [expr {$aspect * $height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "floorplan: cells %.1f um2, scan swap %.1f um2, growth %.2f, macros %.1f um2" \
  $cell_area $scan_area $::env(NLS_PLACE_GROWTH) $macro_area]
puts [format "floorplan: die %.3f x %.3f um, utilization %.1f%% outside the keep-out, %.1f%% of the whole core" \
  $width $height [expr {100 * $content / [nls_free_core $height]}] [expr {100 * $content / $core}]]
