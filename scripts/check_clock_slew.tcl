# NLS_SDC lists the constraint files of all modes, and NLS_DB names the layout,
# which is read only when a limit is found
set failures 0

proc check {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  if {!$ok} {
    incr failures
  }
}

# set_max_transition -clock_path lines, with continuations joined
proc clock_path_limits {sdc} {
  set handle [open $sdc]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set limits {}
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {![regexp {^set_max_transition\s} $line] || ![regexp {(^|\s)-clock_path(\s|$)} $line]} {
      continue
    }
    if {![regexp {^set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s+(?:-\S+\s+)*\[(all_clocks|get_clocks\s+\{?([^\]\}]*)\}?)\]\s*$} \
          $line -> value command names]} {
      error "$sdc: cannot read '$line'"
    }
    set clocks [expr {$command eq "all_clocks" ? "*" : $names}]
    lappend limits [list $value $clocks "$sdc:$number"]
  }
  return $limits
}

proc run_checks {} {
  if {![info exists ::env(NLS_SDC)] || [llength $::env(NLS_SDC)] == 0} {
    error "NLS_SDC names no constraint files"
  }
  set limits {}
  foreach sdc $::env(NLS_SDC) {
    if {![file readable $sdc]} {
      error "$sdc cannot be read"
    }
    lappend limits {*}[clock_path_limits $sdc]
  }
  if {[llength $limits] == 0} {
    puts "check: clock-pin slew"
    check 1 "clock-pin slew not limited by the SDC (no set_max_transition -clock_path in $::env(NLS_SDC))"
    return
  }

  # measured at SS in the mode of the first limit's file
  lassign [lindex $limits 0] value clocks site
  set ::env(NLS_SDC) [lindex [split $site :] 0]
  set ::env(NLS_CORNER) SS
  source [file join [file dirname [info script]] sta_setup.tcl]
  puts "check: clock-pin slew of $::env(NLS_DB) at SS"
  puts [format "%-10s %7s %12s %9s  %s" clock sinks worst_ps limit_ps pin]
  foreach limit $limits {
    lassign $limit value names site
    set clock_list [expr {$names eq "*" ? [all_clocks] : [get_clocks $names]}]
    foreach clock $clock_list {
      set name [get_full_name $clock]
      set worst 0.0
      set worst_pin ""
      set sinks 0
      foreach pin [all_registers -clock $name -clock_pins] {
        if {$name ni [lmap carried [get_property $pin clocks] { get_full_name $carried }]} {
          continue
        }
        incr sinks
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      if {$sinks == 0} {
        puts [format "%-10s %7d %12s %9s  %s" $name 0 - $value "no register clock pins"]
        continue
      }
      puts [format "%-10s %7d %12.1f %9s  %s" $name $sinks $worst $value $worst_pin]
      check [expr {$worst <= $value}] [format "%s clock-pin slew %.1f ps at %s (limit %s ps, %s)" $name $worst $worst_pin $value $site]
    }
  }
}

if {[catch {run_checks} message]} {
  puts "FAIL  the clock slew check could not run: $message"
  exit 1
}
if {$failures} {
  puts "clock slew check: $failures failed"
  exit 1
}
puts "clock slew check: all passed"
exit 0
