# NLS_LABEL and the settings of sta_setup.tcl: the worst setup or hold slack
# (by the corner) at each endpoint that the HOLD ECO changes
source [file join [file dirname [info script]] sta_setup.tcl]

set groups {
  corr_valid {u_joint_loop.corr_valid$_DFF_P_/D}
  corr_word {u_joint_loop.corr_word[*]$_DFFE_PP_/D}
  read_data_bit_1 {u_ahb.u_regs.acknowledge_rdata[1]$_DFFE_PP_/D}
  hold_register {u_ahb.u_regs.cfg_loop_hold$_DFFE_PP_/D}
  scan_successor {u_ahb.u_regs.cfg_gain_f[3]$_DFFE_PP_/SI}
}
set property [expr {$::env(NLS_CORNER) eq "SS" ? "slack_max" : "slack_min"}]
set check [expr {$::env(NLS_CORNER) eq "SS" ? "setup" : "hold"}]
foreach {group pattern} $groups {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts "changed path $::env(NLS_LABEL) $group $check none"
    continue
  }
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst == 1e9} {
    puts "FAIL  changed path $::env(NLS_LABEL) $group: no timed path"
  } else {
    puts [format "changed path %s %s %s %.1f %d" $::env(NLS_LABEL) $group $check $worst [llength $pins]]
  }
}
