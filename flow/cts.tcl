source $::env(NLS_FLOW)nls_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {round($::env(NLS_CORE_MARGIN) * $dbu)}]

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# clock root
# The CORE mux and both divider gates stand just south of the clk_core pin,
# so that D2 and D4 branch off the CORE root before any tree buffer.
set pin_box [[$block findBTerm clk_core] getBBox]
set root_x [expr {[$pin_box xMin] + 2 * $dbu}]
set root_y [expr {[$die yMax] - $margin - 2 * $dbu}]
foreach pattern {u_core_mux u_d2_gate u_d4_gate} {
  foreach inst [$block getInsts] {
    if {[regexp "^u_clkrst\\.$pattern\\." [$inst getName]]} {
      $inst setLocation $root_x $root_y
      $inst setPlacementStatus PLACED
    }
  }
}

# SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the registers. Their clock pins leave the clock nets here, and each
# channel between facing pin edges gets a buffer at its mouth, which the
# clock script hangs on the register tree once the tree is built.
proc nls_root_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "cts: [$net getName] has no driver"
}

set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  set box [$iterm getBBox]
  set inst_box [$inst getBBox]
  lappend sram_pins [list [nls_root_of $net] [expr {([$box xMin] + [$box xMax]) / 2}] $iterm \
    [$inst_box yMin] [$inst_box yMax]]
  $iterm disconnect
}

# pins of one clock whose edges lie within a channel's width, on macros of
# one block, form a channel
set reach [expr {round(($::env(NLS_PIN_CHANNEL) + 1.0) * $dbu)}]
set channels {}
foreach pin [lsort -integer -index 1 [lsort -index 0 $sram_pins]] {
  lassign $pin net x iterm bottom top
  set joined 0
  for {set index [expr {[llength $channels] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $channels $index] last_net last_x
    set members [lrange [lindex $channels $index] 2 end]
    set block_bottom [tcl::mathfunc::min {*}[lmap member $members { lindex $member 3 }]]
    set block_top [tcl::mathfunc::max {*}[lmap member $members { lindex $member 4 }]]
    if {$last_net eq $net && $x - $last_x <= $reach && $bottom <= $block_top + $dbu && $top >= $block_bottom - $dbu} {
      lset channels $index [concat [lindex $channels $index] [list $pin]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend channels [list $net $x $pin]
  }
}

# Each channel's mouth is the end that faces the band between the macro rows.
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set buffer_master [[ord::get_db] findMaster $::env(NLS_SRAM_CLOCK_BUFFER)]
set index 0
foreach channel $channels {
  set pins [lrange $channel 2 end]
  set xs [lmap pin $pins { lindex $pin 1 }]
  set bottom [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 3 }]]
  set top [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 4 }]]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {$top < $middle ? $top + $dbu : $bottom - 2 * $dbu}]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 2] connect $net
  }
  # the clock root it came from, for the clock script
  odb::dbStringProperty_create $buffer nls_clock [lindex $channel 0]
  puts [format "cts: channel %2d, %d SRAMs, buffer at %.2f %.2f" $index [llength $pins] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr index
}

# forwarded clocks
# The port buffers leave the divided clocks too, and are hung on the tree
# at the port registers afterwards.
foreach port {clk_d2_out clk_d4_out} {
  set port_net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "cts: $port has no port buffer"
  }
  set input [$driver findITerm A]
  odb::dbStringProperty_create $driver nls_clock [nls_root_of [$input getNet]]
  $input disconnect
  puts "cts: $port buffer [$driver getName] taken off the tree"
}

# port buffers
# The placement's port buffering leaves rst_n bare, so it gets a buffer here.
# The clock ports feed the clock muxes, and scan_mode is constant in every
# mode. Timing repair takes out buffers that it did not put in, so every port
# buffer but those of the forwarded clocks, which are rewired after the tree,
# is kept by dont_touch.
set constant_ports {clk_core hclk tck scan_mode}
proc nls_port_loads {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return {}
  }
  lmap iterm [$net getITerms] { $iterm getInst }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $constant_ports} {
    continue
  }
  set loads [nls_port_loads $bterm]
  if {[llength $loads] == 0 || [llength [lsearch -all -inline -regexp [lmap inst $loads { [$inst getMaster] getName }] {^BUF}]] > 0} {
    continue
  }
  set box [$bterm getBBox]
  set name [$bterm getName]
  set plain [string map {[ _ ] _} $name]
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net $name -buffer_name ${plain}_buffer -net_name ${plain}_buffered \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  puts "cts: $name given a port buffer"
}

set kept 0
foreach bterm [$block getBTerms] {
  foreach inst [nls_port_loads $bterm] {
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [odb::dbStringProperty_find $inst nls_clock] eq "NULL"} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts: $kept port buffers kept by dont_touch"
