# The HOLD ECO's change: LOOP_CTRL bit 1 (HOLD), its write and read paths,
# the gate on corr_valid and the split load enable of the 56 corr_word
# registers. It edits the loaded block, either the routed layout or release
# 1.0's synthesized netlist, so that the layout and its gate-level reference
# carry one description of the change.

proc fail {what} {
  puts "FAIL  HOLD ECO: $what"
  exit 1
}

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc source_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc expect_master {iterm pattern} {
  if {![string match $pattern [master_of $iterm]]} {
    fail "[[$iterm getInst] getName] is [master_of $iterm], not $pattern"
  }
}

# new cells, each placed at a point and legalized later
set added {}
proc add_cell {master name x y} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    fail "no cell master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# a net takes its driver's name with _y, since Verilog keeps cell and net
# names apart
proc add_net {name} {
  return [odb::dbNet_create $::block ${name}_y]
}

# Every net whose pins change loses its wires later, so the router joins it
# again.
set touched {}
proc touch {net} {
  if {![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# write path
# HOLD loads as the loop enable beside it does, with bit 1 of the held write
# data in place of bit 0. The cells of the enable's next-state logic that
# read the enable itself or bit 0 are copied, with HOLD and bit 1 in their
# place, and the rest of that logic (the write enable, the reset) is shared.
# A copy whose cell and inputs equal those of an existing cell takes that
# cell instead. The copy follows the synthesized form, whatever it is.
set enable [cell {u_ahb.u_regs.cfg_loop_enable$_DFFE_PP_}]
set enable_q [pin_net $enable QN]
set data0 [pin_net [cell {u_ahb.u_slave.request_wdata[0]$_DFFE_PP_}] QN]
set data1 [pin_net [cell {u_ahb.u_slave.request_wdata[1]$_DFFE_PP_}] QN]
lassign [location $enable] x y

# a scan flop where the layout has swapped its flops, a plain one in the
# synthesized netlist
set scan [string match SDF* [[$enable getMaster] getName]]
set hold_master [expr {$scan ? "SDFHx1_ASAP7_75t_R" : "DFFHQNx1_ASAP7_75t_R"}]
set hold [add_cell $hold_master {u_ahb.u_regs.cfg_loop_hold$_DFFE_PP_} $x $y]
set hold_n [add_net cfg_loop_hold]
connect $hold QN $hold_n

set reads_enable {}
proc reads_enable {net {depth 0}} {
  if {$net eq $::enable_q || $net eq $::data0} {
    return 1
  }
  set name [$net getName]
  if {[dict exists $::reads_enable $name]} {
    return [dict get $::reads_enable $name]
  }
  set result 0
  set source [source_of $net]
  if {$source ne "" && ![is_register [$source getInst]]} {
    if {$depth > 16} {
      fail "the loop enable's next-state logic is deeper than 16 cells at [$net getName]"
    }
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reads_enable [$iterm getNet] [expr {$depth + 1}]]} {
        set result 1
      }
    }
  }
  dict set ::reads_enable $name $result
  return $result
}

set copies {}
set copied 0
proc copy_net {net} {
  if {$net eq $::enable_q} {
    return $::hold_n
  }
  if {$net eq $::data0} {
    return $::data1
  }
  if {![reads_enable $net]} {
    return $net
  }
  if {[dict exists $::copies [$net getName]]} {
    return [dict get $::copies [$net getName]]
  }
  set source [driver $net]
  set inst [$source getInst]
  set master [$inst getMaster]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      lappend inputs [[$iterm getMTerm] getName] [copy_net [$iterm getNet]]
    }
  }
  # an existing cell of the same kind on the same inputs
  set result ""
  foreach load [[lindex $inputs 1] getITerms] {
    set other [$load getInst]
    if {[$other getMaster] ne $master || [lsearch -exact $::added $other] >= 0} {
      continue
    }
    set same 1
    foreach {pin input} $inputs {
      set other_iterm [$other findITerm $pin]
      if {$other_iterm eq "NULL" || [$other_iterm getNet] ne $input} {
        set same 0
      }
    }
    if {$same} {
      set result [[$other findITerm [[$source getMTerm] getName]] getNet]
      if {$result ne "NULL"} {
        puts "hold eco: [$inst getName] is taken from [$other getName]"
        break
      }
      set result ""
    }
  }
  if {$result eq ""} {
    set name hold_eco_write_$::copied
    incr ::copied
    set copy [add_cell [$master getName] $name $::x $::y]
    set result [add_net $name]
    foreach {pin input} $inputs {
      connect $copy $pin $input
    }
    connect $copy [[$source getMTerm] getName] $result
    puts "hold eco: [$inst getName] ([$master getName]) copied as $name"
  }
  dict set ::copies [$net getName] $result
  return $result
}

set enable_next [pin_net $enable D]
if {![reads_enable $enable_next]} {
  fail "the loop enable's next state reads neither the enable nor bit 0 of the write data"
}
connect $hold D [copy_net $enable_next]

# clock and scan
# HOLD shares the loop enable's clock leaf and follows it on its CORE chain.
connect $hold CLK [pin_net $enable CLK]
if {$scan} {
  connect $hold SE [pin_net $enable SE]
  set chain_net [pin_net $enable QN]
  set successors {}
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successors $iterm
    }
  }
  if {[llength $successors] != 1} {
    fail "the loop enable feeds [llength $successors] scan inputs, not one"
  }
  set successor [lindex $successors 0]
  if {[pin_net [$successor getInst] CLK] ne [pin_net $enable CLK]} {
    fail "the next flop on the chain, [[$successor getInst] getName], is on another clock leaf"
  }
  touch $chain_net
  $successor disconnect
  $successor connect $hold_n
  connect $hold SI $chain_net
  puts "hold eco: HOLD follows the loop enable on its chain, ahead of [[$successor getInst] getName]"
}

# corr_valid and the corr_word load enable
# The update reaches the words and corr_valid through a small tree of
# buffers and gates built from one update term (pending and no loop reset)
# and the D4 reset, in forms that differ from bit to bit. Each net of that
# tree is classed by its truth table over the two, and every pin where the
# tree enters the words' own logic moves to a net of the same class built
# from the update term gated by HOLD.
set valid [cell {u_joint_loop.corr_valid$_DFF_P_}]
set update [pin_net $valid D]
set pending [pin_net [cell {u_joint_loop.update_pending$_DFF_P_}] QN]
set loop_reset [pin_net [cell {u_joint_loop.loop_reset_q$_DFF_P_}] QN]

proc buffer_like {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc root_of {net} {
  set source [driver $net]
  while {[buffer_like [$source getInst]]} {
    set source [driver [[[$source getInst] findITerm A] getNet]]
  }
  return [$source getNet]
}

# the update gate: the update term and the D4 reset's inverse
set update_gate [[driver [root_of $update]] getInst]
if {![string match AND2* [[$update_gate getMaster] getName]]} {
  fail "the update comes from [[$update_gate getMaster] getName], not an AND of two terms"
}
set stage2 [pin_net [cell {u_clkrst.u_d4_reset_sync.u_stage2}] QN]
set term ""
set running ""
foreach pin {A B} {
  set root [root_of [[$update_gate findITerm $pin] getNet]]
  set inputs [lmap iterm [[[driver $root] getInst] getITerms] {
    if {[$iterm isInputSignal]} { $iterm getNet } else { continue }
  }]
  if {[lsearch -exact $inputs $stage2] >= 0} {
    set running $root
  } else {
    set term $root
  }
}
if {$term eq "" || $running eq ""} {
  fail "the update gate does not take the update term and the D4 reset"
}
puts "hold eco: update term [$term getName], D4 running [$running getName]"

# truth tables over (term, running) as 00 01 10 11, or "" off the tree
set table [dict create [$term getName] {0 0 1 1} [$running getName] {0 1 0 1}]
proc class_of {net {depth 0}} {
  set name [$net getName]
  if {[dict exists $::table $name]} {
    return [dict get $::table $name]
  }
  set result ""
  set source [source_of $net]
  if {$source eq ""} {
    dict set ::table $name ""
    return ""
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$depth < 12 && [regexp {^(BUF|HB|INV|AND|OR|NAND|NOR)\d*x} $master -> kind]} {
    set tables {}
    foreach input $inputs {
      set input_table [class_of $input [expr {$depth + 1}]]
      if {$input_table eq ""} {
        set tables ""
        break
      }
      lappend tables $input_table
    }
    if {$tables ne ""} {
      set result {}
      for {set row 0} {$row < 4} {incr row} {
        set values [lmap input_table $tables {lindex $input_table $row}]
        switch $kind {
          BUF - HB { set value [lindex $values 0] }
          INV { set value [expr {1 - [lindex $values 0]}] }
          AND { set value [expr {[lsearch $values 0] < 0}] }
          NAND { set value [expr {[lsearch $values 0] >= 0}] }
          OR { set value [expr {[lsearch $values 1] >= 0}] }
          NOR { set value [expr {[lsearch $values 1] < 0}] }
        }
        lappend result $value
      }
    }
  }
  dict set ::table $name $result
  return $result
}

proc on_tree {net} {
  set net_table [class_of $net]
  return [expr {$net_table ne "" && [lrange $net_table 0 1] ne [lrange $net_table 2 3]}]
}

# the words' own logic: cells near the words whose every load is a word or
# another such cell
set words {}
for {set bit 0} {$bit < 56} {incr bit} {
  lappend words [cell "u_joint_loop.corr_word\[$bit\]\$_DFFE_PP_"]
}
set own {}
set frontier [lmap word $words {[driver [pin_net $word D]] getInst}]
for {set level 0} {$level < 6 && [llength $frontier] > 0} {incr level} {
  set next {}
  foreach inst $frontier {
    if {[dict exists $own [$inst getName]] || [is_register $inst]} {
      continue
    }
    dict set own [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![on_tree [$iterm getNet]]} {
        set input_driver [source_of [$iterm getNet]]
        if {$input_driver ne ""} {
          lappend next [$input_driver getInst]
        }
      }
    }
  }
  set frontier $next
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $own {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {$load_inst eq $inst} {
          continue
        }
        set to_word [expr {[lsearch -exact $words $load_inst] >= 0 && [[$load getMTerm] getName] eq "D"}]
        if {!$to_word && ![dict exists $own [$load_inst getName]]} {
          dict unset own $name
          set changed 1
          break
        }
      }
      if {![dict exists $own $name]} {
        break
      }
    }
  }
}
puts "hold eco: [dict size $own] cells make the words' own logic"

# pins where the tree enters the words' logic, by class
set entries {}
dict for {name inst} $own {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[on_tree $net] && ![dict exists $own [[[driver $net] getInst] getName]]} {
      dict lappend entries [class_of $net] $iterm
    }
  }
}
dict for {entry_class iterms} $entries {
  puts "hold eco: class $entry_class enters the words' logic at [llength $iterms] pins"
}

# the held update term and its inverse
lassign [location $update_gate] x y
set term_held [add_cell AND2x2_ASAP7_75t_R hold_eco_term $x $y]
set term_held_net [add_net hold_eco_term]
connect $term_held A $term
connect $term_held B $hold_n
connect $term_held Y $term_held_net
set term_free [add_cell NAND2x1_ASAP7_75t_R hold_eco_term_n $x $y]
set term_free_net [add_net hold_eco_term_n]
connect $term_free A $term
connect $term_free B $hold_n
connect $term_free Y $term_free_net

# one gate of the same class for each class, buffered above twelve loads
set recipes {
  {0 0 0 1} {AND2x2_ASAP7_75t_R held running}
  {1 0 1 1} {NAND2x1_ASAP7_75t_R free running}
  {0 1 0 0} {AND2x2_ASAP7_75t_R free running}
  {1 1 1 0} {NAND2x1_ASAP7_75t_R held running}
  {0 0 1 0} {NOR2x1_ASAP7_75t_R free running}
  {1 1 0 1} {OR2x2_ASAP7_75t_R free running}
  {0 1 1 1} {OR2x2_ASAP7_75t_R held running}
  {1 0 0 0} {NOR2x1_ASAP7_75t_R held running}
}
set class_nets {}
proc class_net {entry_class} {
  if {[dict exists $::class_nets $entry_class]} {
    return [dict get $::class_nets $entry_class]
  }
  if {$entry_class eq {0 0 1 1}} {
    set net $::term_held_net
  } elseif {$entry_class eq {1 1 0 0}} {
    set net $::term_free_net
  } elseif {[dict exists $::recipes $entry_class]} {
    lassign [dict get $::recipes $entry_class] master first second
    set name hold_eco_class_[join $entry_class ""]
    lassign [location $::update_gate] x y
    set gate [add_cell $master $name $x $y]
    set net [add_net $name]
    connect $gate A [expr {$first eq "held" ? $::term_held_net : $::term_free_net}]
    connect $gate B $::running
    connect $gate Y $net
  } else {
    fail "no gate for the class $entry_class"
  }
  dict set ::class_nets $entry_class $net
  return $net
}

# corr_valid takes the held update
connect $valid D [class_net {0 0 0 1}]

dict for {entry_class iterms} $entries {
  set source [class_net $entry_class]
  if {[llength $iterms] <= 12} {
    foreach iterm $iterms {
      connect [$iterm getInst] [[$iterm getMTerm] getName] $source
    }
    continue
  }
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {
    list [lindex [location [$iterm getInst]] 0] $iterm
  }]]
  set groups [expr {([llength $sorted] + 27) / 28}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set part [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $part {
      lassign [location [[lindex $entry 1] getInst]] px py
      incr sum_x $px
      incr sum_y $py
    }
    set name hold_eco_class_[join $entry_class ""]_$group
    set buffer [add_cell BUFx4f_ASAP7_75t_R $name [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
    set buffer_net [add_net $name]
    connect $buffer A $source
    connect $buffer Y $buffer_net
    foreach entry $part {
      set iterm [lindex $entry 1]
      connect [$iterm getInst] [[$iterm getMTerm] getName] $buffer_net
    }
  }
}

# no path from the update's registers to a word or to corr_valid bypasses HOLD
set ends [concat [lmap word $words {pin_net $word D}] [list [pin_net $valid D]]]
set seen {}
while {[llength $ends] > 0} {
  set net [lindex $ends end]
  set ends [lrange $ends 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {$net eq $term || $net eq $pending || $net eq $loop_reset} {
    fail "the update reaches the words through [$net getName] without HOLD"
  }
  set source [source_of $net]
  if {$source eq ""} {
    continue
  }
  set inst [$source getInst]
  if {[is_register $inst] || [lsearch -exact $added $inst] >= 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ends [$iterm getNet]
    }
  }
}
puts "hold eco: every path from the update to the words and corr_valid passes HOLD"

# read-back
# HOLD joins bit 1 of the read data where its register loads from a
# register read: the handshake idle, the request seen, a read, at LOOP_CTRL
# (0x140, decoded from the held request address). The read data's own
# logic gives 0 for that bit there, so an OR adds HOLD.
set rdata [cell {u_ahb.u_regs.acknowledge_rdata[1]$_DFFE_PP_}]
set rdata_old [pin_net $rdata D]
set phase_low [pin_net [cell {u_ahb.u_regs.phase[0]$_DFFE_PP_}] QN]
set phase_high [pin_net [cell {u_ahb.u_regs.phase[1]$_DFFE_PP_}] QN]
set seen [pin_net [cell {u_ahb.u_regs.request_seen$_DFF_P_}] QN]
set write [pin_net [cell {u_ahb.u_slave.request_write$_DFFE_PP_}] QN]
lassign [location $rdata] x y

set address {}
for {set bit 2} {$bit < 16} {incr bit} {
  dict set address $bit [pin_net [cell "u_ahb.u_slave.request_addr\[$bit\]\$_DFFE_PP_"] QN]
}
set decode_nets {}
foreach group {{2 3 4 5} {7 9 10 11} {12 13 14 15}} index {0 1 2} {
  set gate [add_cell AND4x1_ASAP7_75t_R hold_eco_address_$index $x $y]
  set net [add_net hold_eco_address_$index]
  foreach bit $group pin {A B C D} {
    connect $gate $pin [dict get $address $bit]
  }
  connect $gate Y $net
  lappend decode_nets $net
}
set gate [add_cell NOR2x1_ASAP7_75t_R hold_eco_address_3 $x $y]
set net [add_net hold_eco_address_3]
connect $gate A [dict get $address 6]
connect $gate B [dict get $address 8]
connect $gate Y $net
lappend decode_nets $net

set select [add_cell AND4x1_ASAP7_75t_R hold_eco_select $x $y]
set select_net [add_net hold_eco_select]
foreach net $decode_nets pin {A B C D} {
  connect $select $pin $net
}
connect $select Y $select_net

# phase IDLE is 01, and the flops give their inverses
set read [add_cell AND3x1_ASAP7_75t_R hold_eco_read $x $y]
set read_net [add_net hold_eco_read]
connect $read A $select_net
connect $read B $phase_high
connect $read C $write
connect $read Y $read_net

set read_hold [add_cell NOR3x1_ASAP7_75t_R hold_eco_read_hold $x $y]
set read_hold_net [add_net hold_eco_read_hold]
connect $read_hold A $phase_low
connect $read_hold B $seen
connect $read_hold C $hold_n
connect $read_hold Y $read_hold_net

set read_bit [add_cell AND2x2_ASAP7_75t_R hold_eco_read_bit $x $y]
set read_bit_net [add_net hold_eco_read_bit]
connect $read_bit A $read_net
connect $read_bit B $read_hold_net
connect $read_bit Y $read_bit_net

set merge [add_cell OR2x2_ASAP7_75t_R hold_eco_read_merge $x $y]
set merge_net [add_net hold_eco_read_merge]
connect $merge A $rdata_old
connect $merge B $read_bit_net
connect $merge Y $merge_net
connect $rdata D $merge_net

puts "hold eco: [llength $added] cells added, [dict size $touched] nets touched"
