source $::env(NLS_FLOW)clock_report.tcl

set block [ord::get_db_block]

proc nls_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Leaf drivers of the tree below a root cell: {instance input_net x y} for
# every tree buffer whose net reaches a register's clock pin. The walk goes
# through buffers and inverters only, so it stops at the divider gates.
proc nls_tree_leaves {root_name} {
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    set net [[nls_output_iterm $driver] getNet]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] && ![string match *_buffer_* [$inst getName]]} {
        lappend queue $inst
      } elseif {[regexp {^(CLK|clk)$} [[$iterm getMTerm] getName]]} {
        set leaf 1
      }
    }
    if {$leaf && $driver ne $root} {
      set input [$driver findITerm A]
      lassign [$driver getLocation] x y
      lappend leaves [list $driver [$input getNet] $x $y]
    }
  }
  return $leaves
}

proc nls_nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 2] - $x) + abs([lindex $leaf 3] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# SRAM channels and forwarded clocks on the register tree
# Each hung buffer takes the input net of the nearest leaf buffer, so it
# stands level with that buffer and its SRAM or port pins arrive with the
# registers it serves.
proc nls_output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$net getName] has no driver"
}

set leaves_of {}
set hung {}
set channels {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst nls_clock]
  if {$property eq "NULL"} {
    continue
  }
  set root [$property getValue]
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [nls_tree_leaves $root]
  }
  lappend hung [list $inst $root]
}

set port_registers [nls_port_registers]
foreach item $hung {
  lassign $item inst root
  set leaves [dict get $leaves_of $root]
  set output_net [[nls_output_iterm $inst] getNet]
  set port [lindex [$output_net getBTerms] 0]
  if {$port ne ""} {
    # the leaf that clocks most of the port's registers
    set count {}
    foreach name [dict get $port_registers [$port getName]] {
      set register [$block findInst $name]
      if {$register eq "NULL"} {
        continue
      }
      set clock_net [[$register findITerm CLK] getNet]
      foreach leaf $leaves {
        if {[[nls_output_iterm [lindex $leaf 0]] getNet] eq $clock_net} {
          dict incr count [lsearch -exact $leaves $leaf]
        }
      }
    }
    if {[dict size $count] == 0} {
      error "cts: no leaf clocks the registers of [$port getName]"
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $count]
    set leaf [lindex $leaves [lindex $ranked 0]]
  } else {
    lassign [$inst getLocation] x y
    set leaf [nls_nearest_leaf $leaves $x $y]
  }
  if {$leaf eq ""} {
    error "cts: no tree under $root for [$inst getName]"
  }
  [$inst findITerm A] connect [lindex $leaf 1]
  if {$port eq ""} {
    lappend channels [list $inst [lindex $leaf 0] $root]
  }
  puts "cts: [$inst getName] hung beside [[lindex $leaf 0] getName]"
}
detailed_placement

# constraints again
# Port budgets count from the mean arrival at the port registers, which
# exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(NLS_FLOW)nls_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# late arrival of the first rising clock at a pin, at the slow corner
proc nls_rise_arrival {pin} {
  set scene [[lindex [sta::scenes] 0] name]
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return ""
  }
  return $late
}

proc nls_mean_arrival {net} {
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set time [nls_rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# SRAM channel balance
# A channel buffer drives four 25 fF clock pins at the far end of a wire of
# about 42 um along the channel, which takes some 65 ps after extraction, so
# the channels come late when their buffers stand level with a leaf. Each
# buffer is tried on the input nets of the three nearest leaves and of their
# parents, up to two levels above a leaf, as each size, and keeps the net and
# size whose pins come nearest the registers of the leaf beside it. The net
# of the root cell itself is left alone, since a long branch there would
# slow the whole tree.
#
# The plain wire values of the platform price the channel wire at twice its
# extracted delay, so the estimates here use the extraction rules.
set_extraction_rules_file $::env(RCX_RULES)
estimate_parasitics -placement

proc nls_tap_nets {leaf} {
  set path {}
  set net [[$leaf findITerm A] getNet]
  while {1} {
    lappend path $net
    set driver [[nls_output_iterm_of_net $net] getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  lrange $path 0 [expr {max(0, min(2, [llength $path] - 2))}]
}

proc nls_try_taps {inst nets sizes target} {
  set output_net [[nls_output_iterm $inst] getNet]
  set input [$inst findITerm A]
  set best ""
  foreach net $nets {
    $input disconnect
    $input connect $net
    foreach size $sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set gap [expr {[nls_mean_arrival $output_net] - $target}]
      if {$best eq "" || abs($gap) < abs([lindex $best 2])} {
        set best [list $net $size $gap]
      }
    }
  }
  lassign $best net size gap
  $input disconnect
  $input connect $net
  $inst swapMaster [[ord::get_db] findMaster $size]
  return $best
}

set sizes $::env(NLS_SRAM_CLOCK_SIZES)
set chosen {}
foreach channel $channels {
  lassign $channel inst leaf root
  set target [nls_mean_arrival [[nls_output_iterm $leaf] getNet]]
  lassign [$inst getLocation] x y
  set ranked [lsort -integer -index 1 [lmap candidate [dict get $leaves_of $root] {
    list [lindex $candidate 0] [expr {abs([lindex $candidate 2] - $x) + abs([lindex $candidate 3] - $y)}]
  }]]
  set nets {}
  foreach candidate [lrange $ranked 0 2] {
    foreach net [nls_tap_nets [lindex $candidate 0]] {
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  lassign [nls_try_taps $inst $nets $sizes $target] net size gap
  lappend chosen [list $inst $net $leaf]
  puts [format "cts: %s on %s as %s, %.1f ps from its leaf (%d nets tried)" [$inst getName] [$net getName] $size $gap \
    [llength $nets]]
}

# A net that takes several channel buffers carries their branches as well,
# which slows every register behind it, so its driver gets the largest size.
set taken {}
foreach item $chosen {
  dict incr taken [[lindex $item 1] getName]
}
dict for {name count} $taken {
  set driver [[nls_output_iterm_of_net [$block findNet $name]] getInst]
  if {$count > 1 && [regexp {^BUF} [[$driver getMaster] getName]]} {
    $driver swapMaster [[ord::get_db] findMaster [lindex $sizes end]]
    puts "cts: [$driver getName] drives $count channel buffers, now [lindex $sizes end]"
  }
}

# each move shifts the others a little, so the sizes are tried once more
foreach item $chosen {
  lassign $item inst net leaf
  set target [nls_mean_arrival [[nls_output_iterm $leaf] getNet]]
  lassign [nls_try_taps $inst [list $net] $sizes $target] net size gap
  puts [format "cts: %s on %s as %s, %.1f ps from its leaf" [$inst getName] [$net getName] $size $gap]
}

# root balance
# The D2 tree carries the eight sample-buffer channels on its first net, and
# with them its mean arrival comes some 30 ps after CORE's and D4's, so the
# crossing pairs between D2 and CORE take that difference on top of each
# tree's own spread. Delay buffers ahead of the CORE and D4 trees bring their
# mean arrivals to D2's. The divider gates keep their place on the CORE root.
proc nls_domain_mean {clock} {
  set scene [[lindex [sta::scenes] 0] name]
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set time [nls_clock_arrival $pin $clock $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "cts: no register on $clock"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# tree buffer inputs on a net, the hung buffers left out
proc nls_tree_inputs {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
        && ![string match *_buffer_* [$inst getName]]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# nets from a gate's clock pin up to the clock root, each with the tree
# buffer input on it that leads down toward the gate
proc nls_nets_above {gate} {
  set net [[$gate findITerm CLK] getNet]
  set path [list [list $net ""]]
  while {1} {
    set driver [[nls_output_iterm_of_net $net] getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $path
    }
    set branch [get_pins [$driver getName]/A]
    set net [[$driver findITerm A] getNet]
    lappend path [list $net $branch]
  }
}

# The divider gates are sinks of the CORE tree. CORE is delayed on the lowest
# net above both gates, on every branch but those that lead to the gates, and
# D4 below its gate.
set gates {}
foreach inst [$block getInsts] {
  foreach pattern {u_d2_gate u_d4_gate} {
    if {[regexp "^u_clkrst\\.$pattern\\." [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      dict set gates $pattern $inst
    }
  }
}
if {[dict size $gates] != 2} {
  error "cts: the divider gates were not both found"
}
set d2_path [nls_nets_above [dict get $gates u_d2_gate]]
set d4_path [nls_nets_above [dict get $gates u_d4_gate]]
set d4_nets [lmap item $d4_path { lindex $item 0 }]
set core_net ""
foreach item $d2_path {
  lassign $item net d2_branch
  set found [lsearch -exact $d4_nets $net]
  if {$found >= 0} {
    set core_net $net
    set d4_branch [lindex $d4_path $found 1]
    break
  }
}
if {$core_net eq ""} {
  error "cts: the divider gates share no clock net"
}
set core_loads [lmap pin [nls_tree_inputs $core_net] {
  if {$pin eq $d2_branch || $pin eq $d4_branch} continue
  set pin
}]
set roots [dict create CLK_CORE $core_loads CLK_D4 [nls_tree_inputs [[nls_output_iterm [dict get $gates u_d4_gate]] getNet]]]
set target [nls_domain_mean CLK_D2]
set delay_sizes $::env(NLS_ROOT_DELAY_SIZES)
# up to three buffers in series ahead of the loads, each sized to the gap left
proc nls_delay_loads {loads domain gap name delay_sizes} {
  set scene [[lindex [sta::scenes] 0] name]
  set added 0
  while {$gap > 5.0 && $added < 3} {
    set probe [lindex $loads 0]
    set start [nls_clock_arrival $probe $domain $scene]
    set delay [insert_buffer -buffer_cell [lindex $delay_sizes 0] -load_pins $loads -load_pins_on_diff_nets \
      -buffer_name $name -net_name $name]
    set best ""
    foreach size $delay_sizes {
      $delay swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set step [expr {[nls_clock_arrival $probe $domain $scene] - $start}]
      if {$best eq "" || abs($gap - $step) < abs($gap - [lindex $best 1])} {
        set best [list $size $step]
      }
    }
    $delay swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    set gap [expr {$gap - [lindex $best 1]}]
    set loads [list [get_pins [$delay getName]/A]]
    incr added
    puts [format "cts: %s delayed by %s, %.1f ps, %.1f ps left to D2's mean" $name [lindex $best 0] [lindex $best 1] $gap]
  }
}

set gaps {}
foreach domain {CLK_CORE CLK_D4} {
  set loads [dict get $roots $domain]
  set branches [expr {$domain eq "CLK_CORE" && [info exists ::env(NLS_ROOT_DELAY_BRANCHES)]}]
  if {[llength $loads] == 0 && !$branches} {
    error "cts: no tree buffer on the $domain root"
  }
  set before [nls_domain_mean $domain]
  set gap [expr {$target - $before}]
  dict set gaps $domain $gap
  if {[llength $loads] > 0} {
    nls_delay_loads $loads $domain $gap [string tolower $domain]_root_delay $delay_sizes
  }
  puts [format "cts: %s mean arrival %.1f ps, now %.1f ps; CLK_D2 %.1f ps" $domain $before [nls_domain_mean $domain] $target]
}

# Where NLS_ROOT_DELAY_BRANCHES is set, every load below the lowest shared
# net on the branches that lead to the gates is delayed toward D2's mean as
# well, the gates themselves left out. The grade's gates hang on leaf nets,
# so those branches carry most of CORE, or all of it where the shared net
# feeds nothing else.
if {[info exists ::env(NLS_ROOT_DELAY_BRANCHES)] && [dict get $gaps CLK_CORE] > 5.0} {
  set gate_pins [lmap gate [dict values $gates] { get_pins [$gate getName]/CLK }]
  set before [nls_domain_mean CLK_CORE]
  foreach path [list $d2_path $d4_path] {
    set nets [lmap item $path { lindex $item 0 }]
    set below [lsearch -exact $nets $core_net]
    for {set index 0} {$index < $below} {incr index} {
      set net [lindex $nets $index]
      set down [lindex $path $index 1]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne $down && $pin ni $gate_pins} {
          lappend loads $pin
        }
      }
      if {[llength $loads] > 0} {
        nls_delay_loads $loads CLK_CORE [dict get $gaps CLK_CORE] clk_core_branch_delay $delay_sizes
      }
    }
  }
  puts [format "cts: CLK_CORE branches delayed, mean arrival %.1f ps, now %.1f ps; CLK_D2 %.1f ps" $before \
    [nls_domain_mean CLK_CORE] $target]
}

# HCLK root
# In shift every register takes TCK through the two clock multiplexers, so
# the HCLK tree's flops and the CORE group's sinks share one TCK tree. Where
# NLS_HCLK_MEAN_TARGET is set (in ps), delay buffers below the HCLK
# multiplexer bring HCLK's mean arrival up to it, so that the HCLK flops are
# no longer TCK's earliest sinks by far.
if {[info exists ::env(NLS_HCLK_MEAN_TARGET)]} {
  set hclk_mux ""
  foreach inst [$block getInsts] {
    if {[regexp {^u_hclk_mux\.u_mux} [$inst getName]] && [nls_output_iterm $inst] ne ""} {
      set hclk_mux $inst
    }
  }
  if {$hclk_mux eq ""} {
    error "cts: the HCLK multiplexer was not found"
  }
  set hclk_loads [nls_tree_inputs [[nls_output_iterm $hclk_mux] getNet]]
  if {[llength $hclk_loads] == 0} {
    error "cts: no tree buffer below the HCLK multiplexer"
  }
  set before [nls_domain_mean HCLK]
  nls_delay_loads $hclk_loads HCLK [expr {$::env(NLS_HCLK_MEAN_TARGET) - $before}] hclk_root_delay $delay_sizes
  puts [format "cts: HCLK mean arrival %.1f ps, now %.1f ps; target %.1f ps" $before [nls_domain_mean HCLK] \
    $::env(NLS_HCLK_MEAN_TARGET)]
}

detailed_placement
estimate_parasitics -placement
nls_clock_report

# timing repair, both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
nls_clock_report
report_worst_slack -max
report_worst_slack -min
report_tns
