# NLS_CORNER, NLS_BAND_OLD and NLS_BAND_NEW (the stated band in clk_d4_out
# cycles) and the settings of sta_setup.tcl: the clock and data arrivals that
# place the HOLD band on the layout, in ps from the clock sources
source [file join [file dirname [info script]] sta_setup.tcl]

proc fail {what} {
  puts "FAIL  hold band: $what"
  exit 1
}

# late arrival of a clock's rising edge at a pin
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

proc one_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no pin $name"
  }
  return $pin
}

set acknowledge [one_pin {u_ahb.u_regs.acknowledge$_DFFE_PP_/CLK}]
set hold [one_pin {u_ahb.u_regs.cfg_loop_hold$_DFFE_PP_/CLK}]
set stage1 [one_pin u_ahb.u_slave.u_ack_sync.u_stage1/D]
set stage1_clock [one_pin u_ahb.u_slave.u_ack_sync.u_stage1/CLK]
set valid [one_pin {u_joint_loop.corr_valid$_DFF_P_/CLK}]
set port [get_ports clk_d4_out]

# the synchronizer's setup time, from its path report
with_output_to_variable text {report_checks -to $stage1 -path_delay max -digits 3}
if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup]} {
  fail "no setup time in the report of [get_full_name $stage1]"
}
set setup [expr {-$setup}]

set core_acknowledge [arrival $acknowledge CLK_CORE]
set core_hold [arrival $hold CLK_CORE]
set data [arrival $stage1 CLK_CORE]
set hclk [arrival $stage1_clock HCLK]
set d4_valid [arrival $valid CLK_D4]
set d4_pin [arrival $port clk_d4_out]
set offset [expr {$data + $setup - $hclk - $d4_pin}]

set corner $::env(NLS_CORNER)
puts [format "hold band %s: CORE at the acknowledge %.1f, at HOLD %.1f; acknowledge at the synchronizer %.1f, setup %.1f" \
  $corner $core_acknowledge $core_hold $data $setup]
puts [format "hold band %s: HCLK at the synchronizer %.1f; D4 at corr_valid %.1f, at the clk_d4_out pin %.1f" \
  $corner $hclk $d4_valid $d4_pin]
puts [format "hold band %s: offset of the band from its zero-delay ends %.1f" $corner $offset]

# The last update that obeys the old value lies 3 to 4 HCLK periods plus the
# offset before the end of the data phase, 5 with a synchronizer that
# resolves one cycle late.
set hclk_period [get_property [get_clocks HCLK] period]
set d4_period [get_property [get_clocks CLK_D4] period]
set latest [expr {(5 * $hclk_period + $offset) / $d4_period}]
set earliest [expr {(3 * $hclk_period + $offset) / $d4_period}]
puts [format "hold band %s: HCLK %.1f, D4 %.1f; old value obeyed up to %.2f cycles before the end, new from %.2f, stated %s and %s" \
  $corner $hclk_period $d4_period $latest $earliest $::env(NLS_BAND_OLD) $::env(NLS_BAND_NEW)]
if {$latest > $::env(NLS_BAND_OLD)} {
  fail [format "an update %.2f cycles before the end may obey the old value, beyond the stated %s" $latest $::env(NLS_BAND_OLD)]
}
if {$earliest < $::env(NLS_BAND_NEW)} {
  fail [format "an update %.2f cycles before the end may obey the new value, beyond the stated %s" $earliest $::env(NLS_BAND_NEW)]
}
puts "hold band $corner: pass"
