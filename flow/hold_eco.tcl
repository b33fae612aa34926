source $::env(SCRIPTS_DIR)/load.tcl
# release 1.0's routed and repaired database, as make signoff hands it over
load_design 6_final_release.odb 6_final_release.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(NLS_FLOW)nls_flow.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

# The filler cells are taken out, and put back later where no new cell
# stands. The gaps left are filled again at the end.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# the change itself, which the gate-level reference applies too
source $::env(NLS_FLOW)hold_change.tcl

# placement
# Only the new cells move.
set unlocked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

set kept 0
foreach filler $fillers {
  lassign $filler name master_name fx fy orient
  set master [$db findMaster $master_name]
  set fx2 [expr {$fx + [$master getWidth]}]
  set fy2 [expr {$fy + [$master getHeight]}]
  set overlap 0
  foreach inst $added {
    set box [$inst getBBox]
    if {[$box xMin] < $fx2 && [$box xMax] > $fx && [$box yMin] < $fy2 && [$box yMax] > $fy} {
      set overlap 1
      break
    }
  }
  if {!$overlap} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $fx $fy
    $inst setPlacementStatus PLACED
    incr kept
  }
}
puts "hold eco: [expr {[llength $fillers] - $kept}] of [llength $fillers] filler cells gave way to the new cells"

foreach inst $added {
  puts "hold eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# routing
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold eco: [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/7_hold_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement -prefix HOLD_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# the new cells and fillers with their boxes in um, for the DRC windows
set unit [$block getDbUnitsPerMicron]
set listing [open $::env(RESULTS_DIR)/7_hold_cells.txt w]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && ![string match HOLD_FILLER_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $listing [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
    [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
}
close $listing

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
