source $::env(NLS_FLOW)nls_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# the clock roots of the four domains, by their cells
set roots {
  CORE {\.u_core_mux\.u_mux$}
  D2 {\.u_d2_gate\.u_icg$}
  D4 {\.u_d4_gate\.u_icg$}
  HCLK {^u_hclk_mux\.u_mux$}
}

proc nls_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# domain of a clock net, through any buffers and inverters on the way
proc nls_domain {net roots} {
  while {1} {
    set driver [nls_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    dict for {domain pattern} $roots {
      if {[regexp $pattern [$inst getName]]} {
        return $domain
      }
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
}

# scan flops by domain, with their places
set flops [dict create CORE {} D2 {} D4 {} HCLK {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [nls_domain [[$inst findITerm CLK] getNet] $roots]
  if {$domain eq ""} {
    error "scan: [$inst getName] is clocked from no known root"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
}

# chains shared out by flop count, at least one a domain
set chains $::env(NLS_SCAN_CHAINS)
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}
set shares {}
set remainders {}
set given 0
dict for {domain members} $flops {
  set count [llength $members]
  if {$count == 0} {
    continue
  }
  set exact [expr {double($chains) * $count / $total}]
  set whole [expr {max(1, int($exact))}]
  dict set shares $domain $whole
  lappend remainders [list $domain [expr {$exact - int($exact)}]]
  incr given $whole
}
foreach pair [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chains} {
    break
  }
  dict incr shares [lindex $pair 0]
  incr given
}
if {$given != $chains} {
  error "scan: $given chains for $chains ports"
}

# Each domain is cut into vertical strips of equal count, one chain a strip,
# and each strip is walked in 5 um bands that turn at each end.
set band [expr {5 * $dbu}]
set ordered {}
dict for {domain count} $shares {
  set members [lsort -integer -index 1 [dict get $flops $domain]]
  set size [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $size / $count}]
    set last [expr {($chain + 1) * $size / $count - 1}]
    set keyed {}
    foreach member [lrange $members $first $last] {
      lassign $member inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend ordered [list $domain [lmap key $keyed { lindex $key 2 }]]
  }
}

proc nls_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc nls_port_buffer {name bterm} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Each scan output is tied low in the netlist: its tie and buffers go, and a
# port buffer takes its place behind the chain's last flop.
proc nls_free_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1
         && [[lindex [$net getITerms] 0] isOutputSignal]} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  if {$net ne "NULL" && [$net getName] eq [$bterm getName]} {
    $net rename "[$bterm getName]_tied"
  }
}

set index 0
foreach chain $ordered {
  lassign $chain domain insts
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set in_buffer [nls_port_buffer "scan_in_buffer_$index" $scan_in]
  [$in_buffer findITerm A] connect $in_net
  set previous [nls_output_net $in_buffer Y]

  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [nls_output_net $inst QN]
  }

  nls_free_output $scan_out
  set out_buffer [nls_port_buffer "scan_out_buffer_$index" $scan_out]
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $scan_out connect $out_net
  [$out_buffer findITerm Y] connect $out_net

  # Timing repair takes out buffers that it did not put in, so the port
  # buffers are kept by dont_touch once they are wired. The nets behind them
  # stay free, so hold repair can still pad the first flop of a chain.
  $in_buffer setDoNotTouch 1
  $out_buffer setDoNotTouch 1

  puts [format "scan: chain %2d %-4s %5d flops" $index $domain [llength $insts]]
  incr index
}
