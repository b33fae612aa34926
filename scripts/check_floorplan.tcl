# NLS_CHECK_DEF=PLACED.def NLS_CHECK_CONFIG=FLOW_CONFIG.mk openroad -exit scripts/check_floorplan.tcl
set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the instance behind a net, through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# scan inputs and scan output ports that a net reaches through buffers
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^BUF} $master] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc domain_of {flop} {
  global clock_domains
  set net [[$flop findITerm CLK] getNet]
  if {[info exists clock_domains($net)]} {
    return $clock_domains($net)
  }
  set clock_domains($net) ""
  set root [source_of $net]
  if {$root ne ""} {
    foreach {domain pattern} {CORE {u_core_mux\.u_mux$} D2 {u_d2_gate\.u_icg$} D4 {u_d4_gate\.u_icg$} HCLK {u_hclk_mux\.u_mux$}} {
      if {[regexp $pattern [$root getName]]} {
        set clock_domains($net) $domain
      }
    }
  }
  return $clock_domains($net)
}

source [file join [file dirname [info script]] flow_config.tcl]

proc run_checks {def_file config_file} {
  # targets of the floorplan
  set utilization_target [utilization_target $config_file]
  set utilization_band 2.0
  set keepout_width 0.25
  set keepout_height 0.30
  set chains_expected 16

  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]

  # outline and keep-out
  set width [$die dx]
  set height [$die dy]
  check [expr {abs(double($width) / $height - 1.6) < 0.01}] \
    [format "outline %.3f x %.3f um, aspect %.3f (1.6 east-west)" [um $width] [um $height] [expr {double($width) / $height}]]
  set keepout [list [$die xMin] [expr {[$die yMax] - round($height * $keepout_height)}] \
    [expr {[$die xMin] + round($width * $keepout_width)}] [$die yMax]]
  lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
  set keepout_core_x2 [expr {min($keepout_x2, [$core xMax])}]
  set keepout_core_y1 [expr {max($keepout_y1, [$core yMin])}]
  set keepout_core [expr {max(0.0, [um [expr {$keepout_core_x2 - [$core xMin]}]]) * max(0.0, [um [expr {[$core yMax] - $keepout_core_y1}]])}]

  # utilization
  set cell_area 0.0
  set macro_area 0.0
  set intruders {}
  set orients {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend orients "[$inst getName] [$inst getOrient]"
      }
      lassign [$inst getOrigin] x y
      if {$x % 1 || $y % 1} {
        lappend orients "[$inst getName] off grid"
      }
    } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
    if {[overlaps [$inst getBBox] {*}$keepout]} {
      lappend intruders [$inst getName]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set plan [expr {100 * ($cell_area + $macro_area) / ($core_area - $keepout_core)}]
  set signoff [expr {100 * ($cell_area + $macro_area) / $core_area}]
  check [expr {abs($plan - $utilization_target) <= $utilization_band}] \
    [format "utilization %.1f%% over the core outside the keep-out (target %.1f +- %.0f); %.1f%% over the whole core as sign-off counts it" \
      $plan $utilization_target $utilization_band $signoff]
  check [expr {[llength $intruders] == 0}] "no cell or macro in the keep-out ([llength $intruders] found[expr {[llength $intruders] ? {: } : {}}][lrange $intruders 0 2])"

  # blockages over the keep-out
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1 && [$box xMax] >= $keepout_core_x2 && [$box yMax] >= [$core yMax]} {
      set placement_blocked 1
    }
  }
  check $placement_blocked "placement blockage over the keep-out"
  set layers_blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1 && [$box xMax] >= $keepout_core_x2 && [$box yMax] >= [$core yMax]} {
      lappend layers_blocked [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $layers_blocked} {
      lappend missing $layer
    }
  }
  check [expr {[llength $missing] == 0}] "routing blockages over the keep-out on M1 to M5 (missing: [expr {[llength $missing] ? $missing : {none}}])"
  check [expr {[llength $orients] == 0}] "macros in R0, MY, MX or R180 and on the manufacturing grid ([llength $orients] wrong[expr {[llength $orients] ? {: } : {}}][lrange $orients 0 2])"

  # pins by side
  set sides {
    north {clk_core rst_n}
    west {ing_data* ing_valid* clk_d2_out}
    east {corr_word* corr_valid clk_d4_out}
    south {hclk hresetn ahb_* tck scan_mode scan_en scan_in* scan_out*}
  }
  set wrong {}
  set unplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $side
        }
      }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend unplaced $name
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
    if {$side ne $expected} {
      lappend wrong "$name $side"
    } elseif {$side eq "west" && $y >= $keepout_y1} {
      lappend wrong "$name beside the keep-out"
    } elseif {$name in {clk_core rst_n} && abs($x - $keepout_x2) > 5 * $dbu} {
      lappend wrong "$name [format %.1f [um $x]] um from the west edge"
    }
  }
  check [expr {[llength $wrong] + [llength $unplaced] == 0}] \
    "pins on their edges, clk_core and rst_n within 5 um of W/4 ([llength $wrong] wrong, [llength $unplaced] unplaced[expr {[llength $wrong] ? {: } : {}}][lrange $wrong 0 3])"

  # scan chains, followed from each scan input through buffers
  set chains {}
  set broken {}
  set seen [dict create]
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set end ""
    while {$end eq ""} {
      set targets [next_in_chain $net]
      if {[llength $targets] != 1} {
        lappend broken "scan_in\[$index\] after [llength $flops] flops"
        break
      }
      set target [lindex $targets 0]
      if {[string match {scan_out*} $target]} {
        set end $target
      } elseif {[dict exists $seen [$target getName]] || [llength $flops] > 100000} {
        lappend broken "scan_in\[$index\] loops"
        break
      } else {
        lappend flops $target
        dict set seen [$target getName] $index
        set net [[$target findITerm QN] getNet]
      }
    }
    if {$end ne ""} {
      set domains [lsort -unique [lmap flop $flops { domain_of $flop }]]
      lappend chains [list $index $end [llength $flops] $domains [lmap flop $flops { $flop getName }]]
    }
  }
  check [expr {[llength $chains] == $chains_expected && [llength $broken] == 0}] \
    "[llength $chains] scan chains from scan_in to scan_out, $chains_expected expected ([llength $broken] broken)"

  set mixed {}
  set lengths [dict create]
  set synchronizers {}
  foreach chain $chains {
    lassign $chain index end count domains names
    puts [format "      chain %2d to %-13s %5d flops  %s" $index $end $count $domains]
    if {[llength $domains] != 1 || $domains eq ""} {
      lappend mixed $index
    } else {
      dict lappend lengths $domains $count
    }
    foreach name $names {
      if {[regexp {\.u_stage[12]$} $name]} {
        lappend synchronizers $name
      }
    }
  }
  check [expr {[llength $mixed] == 0}] "each chain inside one clock domain ([llength $mixed] mixed)"
  set spread {}
  dict for {domain counts} $lengths {
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    if {$longest > 1.1 * $shortest} {
      lappend spread "$domain $shortest to $longest"
    }
  }
  check [expr {[llength $spread] == 0}] "chain lengths within 10% in each domain ([expr {[llength $spread] ? $spread : {all}}])"
  set left_out 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      incr left_out
    }
  }
  check [expr {$left_out == 0 && [llength $synchronizers] == 0}] \
    "every scan flop in one chain, no synchronizer stage in any ($left_out left out, [llength $synchronizers] synchronizer stages)"

  # flow settings
  set top ""
  if {[dict exists [flow_settings $config_file] MAX_ROUTING_LAYER]} {
    set top [dict get [flow_settings $config_file] MAX_ROUTING_LAYER]
  }
  check [expr {$top eq "M7"}] "MAX_ROUTING_LAYER is M7 in [file tail $config_file] (found '$top')"
}

if {![info exists ::env(NLS_CHECK_DEF)] || ![info exists ::env(NLS_CHECK_CONFIG)]} {
  puts "FAIL  NLS_CHECK_DEF and NLS_CHECK_CONFIG name the placed DEF and the flow's settings"
  exit 1
}
if {[catch {run_checks $::env(NLS_CHECK_DEF) $::env(NLS_CHECK_CONFIG)} message]} {
  puts "FAIL  the check could not run: $message"
  exit 1
}
if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
