# late clock arrival of a rising edge at a pin, or "" where the clock does not reach it
proc nls_clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# registers (and SRAMs) on each port of the forwarded clocks
proc nls_port_registers {} {
  set ingress [get_fanout -from [get_ports {ing_data[*] ing_valid[*]}] -endpoints_only -only_cells]
  set correction [get_fanin -to [get_ports {corr_word[*] corr_valid}] -startpoints_only -only_cells]
  set names {}
  foreach {port cells} [list clk_d2_out $ingress clk_d4_out $correction] {
    set registers {}
    foreach cell $cells {
      set name [get_name $cell]
      if {$name ne "" && [get_pins -quiet $name/CLK] ne ""} {
        lappend registers $name
      }
    }
    dict set names $port [lsort -unique $registers]
  }
  return $names
}

# Insertion and skew by clock at each corner, SRAM clock pins included, the
# spread across CORE, D2 and D4, and each forwarded clock's pin against the
# mean arrival at its port registers.
proc nls_clock_report {} {
  set ports [nls_port_registers]
  set roots {CLK_CORE CLK_D2 CLK_D4 HCLK}
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins [get_pins [$inst getName]/clk]
    }
  }
  foreach scene [sta::scenes] {
    set scene [$scene name]
    puts [format "clock report, corner %s (late arrivals, ps)" $scene]
    puts [format "  %-10s %7s %7s %7s %7s %7s %9s %9s" clock flops sram min mean max insertion skew]
    set group {}
    foreach clock $roots {
      set flops {}
      set srams {}
      foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set time [nls_clock_arrival $pin $clock $scene]
        if {$time ne ""} {
          lappend flops $time
        }
      }
      foreach pin $sram_pins {
        set time [nls_clock_arrival $pin $clock $scene]
        if {$time ne ""} {
          lappend srams $time
        }
      }
      set all [concat $flops $srams]
      if {[llength $all] == 0} {
        continue
      }
      if {$clock ne "HCLK"} {
        set group [concat $group $all]
      }
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      puts [format "  %-10s %7d %7d %7.1f %7.1f %7.1f %9.1f %9.1f" $clock [llength $flops] [llength $srams] \
        $low $mean $high $high [expr {$high - $low}]]
    }
    if {[llength $group] > 0} {
      puts [format "  %-10s %49s %9.1f" "CORE group" "" \
        [expr {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group]}]]
    }
    dict for {port insts} $ports {
      set master [expr {$port eq "clk_d2_out" ? "CLK_D2" : "CLK_D4"}]
      set times {}
      foreach name $insts {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} {
          continue
        }
        set time [nls_clock_arrival $pin $master $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set at_pin [nls_clock_arrival [get_ports $port] $port $scene]
      if {[llength $times] == 0 || $at_pin eq ""} {
        puts "  $port: not traced"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "  %-10s pin %7.1f, %d port registers mean %7.1f (%.1f to %.1f), pin minus mean %6.1f" \
        $port $at_pin [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {$at_pin - $mean}]]
    }
  }
}
