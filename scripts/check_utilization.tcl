# NLS_DB names a placed or later layout (.odb or .def), NLS_CHECK_CONFIG the
# level's flow configuration, which holds its utilization target
source [file join [file dirname [info script]] flow_config.tcl]
set band 2.0
set keepout_width 0.25
set keepout_height 0.30

proc um2 {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}
}

proc measure {} {
  global target band keepout_width keepout_height
  if {![info exists ::env(NLS_DB)] || ![file readable $::env(NLS_DB)]} {
    error "NLS_DB names no readable layout"
  }
  set platform $::env(FLOW_HOME)/platforms/asap7
  if {[file extension $::env(NLS_DB)] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
      read_lef $platform/lef/$macro.lef
    }
    read_def $::env(NLS_DB)
  } else {
    read_db $::env(NLS_DB)
  }
  puts "check: utilization of $::env(NLS_DB)"
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # keep-out in the northwest corner of the die, clipped to the core
  set keepout_x2 [expr {min([$core xMax], [$die xMin] + round([$die dx] * $keepout_width))}]
  set keepout_y1 [expr {max([$core yMin], [$die yMax] - round([$die dy] * $keepout_height))}]
  set keepout [expr {double(max(0, $keepout_x2 - [$core xMin])) * max(0, [$core yMax] - $keepout_y1) / ($dbu * $dbu)}]

  # fill and decap cells are left out, taps count
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  if {$count == 0 || $macros == 0.0} {
    error "the layout holds $count standard cells and [format %.0f $macros] um2 of macros"
  }

  set core_area [um2 $core]
  set free [expr {$core_area - $keepout}]
  set plan [expr {100.0 * ($cells + $macros) / $free}]
  set whole [expr {100.0 * ($cells + $macros) / $core_area}]
  puts [format "%-34s %12s" figure value]
  puts [format "%-34s %12d" "standard cells" $count]
  puts [format "%-34s %12.1f" "standard-cell area (um2)" $cells]
  puts [format "%-34s %12.1f" "macro area (um2)" $macros]
  puts [format "%-34s %12.1f" "core area (um2)" $core_area]
  puts [format "%-34s %12.1f" "keep-out inside the core (um2)" $keepout]
  puts [format "%-34s %11.2f%%" "utilization outside the keep-out" $plan]
  puts [format "%-34s %11.2f%%" "utilization of the whole core" $whole]
  return $plan
}

if {![info exists ::env(NLS_CHECK_CONFIG)] || [catch {utilization_target $::env(NLS_CHECK_CONFIG)} target]} {
  puts "FAIL  no utilization target: [expr {[info exists target] ? $target : {NLS_CHECK_CONFIG is not set}}]"
  exit 1
}
if {[catch {measure} result]} {
  puts "FAIL  utilization could not be measured: $result"
  exit 1
}
if {abs($result - $target) > $band} {
  puts [format "FAIL  utilization %.2f%% outside the keep-out, target %.1f +- %.0f%%" $result $target $band]
  exit 1
}
puts [format "PASS  utilization %.2f%% outside the keep-out, target %.1f +- %.0f%%" $result $target $band]
exit 0
