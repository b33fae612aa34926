# NLS_LABEL and the settings of sta_setup.tcl: the worst setup slack of each
# clock relation between CORE, D2 and D4, and of the joint loop's state update
source [file join [file dirname [info script]] sta_setup.tcl]

proc worst_of {label paths} {
  if {[llength $paths] == 0} {
    puts "FAIL  group $::env(NLS_LABEL) $label: no timed path"
    return
  }
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
    if {$slack < 0} {
      incr failing
    }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts [format "group %s %-14s %8.1f ps  %5d of %6d failing  %s -> %s" $::env(NLS_LABEL) $label \
    [get_property $worst slack] $failing [llength $paths] $start $end]
}

set names {CORE CLK_CORE D2 CLK_D2 D4 CLK_D4}
foreach {from from_clock} $names {
  foreach {to to_clock} $names {
    set paths [find_timing_paths -path_delay max -from [get_clocks $from_clock] -to [get_clocks $to_clock] \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {$from ne $to && [llength $paths] == 0} {
      puts "group $::env(NLS_LABEL) ${from}_to_$to   none"
      continue
    }
    worst_of ${from}_to_$to $paths
  }
}

# the joint loop's state registers, updated once a D4 cycle
set state [get_pins -quiet {u_joint_loop.state_t*/D u_joint_loop.state_f*/D u_joint_loop.state_d*/D}]
puts "joint loop state pins: [llength $state]"
if {[llength $state] == 0} {
  puts "FAIL  group $::env(NLS_LABEL) joint_state: no state register found"
} else {
  worst_of joint_state [find_timing_paths -path_delay max -to $state -group_path_count 1000000 -endpoint_path_count 1]
  report_checks -path_delay max -to $state -format full_clock_expanded -digits 1
}

# the lane array's registers
set lanes [get_pins -quiet {u_lane_array.*/D}]
puts "lane array pins: [llength $lanes]"
if {[llength $lanes] == 0} {
  puts "FAIL  group $::env(NLS_LABEL) lane_array: no lane array register found"
} else {
  worst_of lane_array [find_timing_paths -path_delay max -to $lanes -group_path_count 1000000 -endpoint_path_count 1]
}
