# NLS_SDC lists the constraint files of all modes, and NLS_DB and NLS_SPEF name
# the layout and its extraction
set failures 0

proc check {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  if {!$ok} {
    incr failures
  }
}

# the wires behind the figures, named on the check line
proc parasitics_source {} {
  if {![info exists ::env(NLS_SPEF)] || $::env(NLS_SPEF) eq ""} {
    return "wires estimated from placement"
  }
  set spef $::env(NLS_SPEF)
  if {![file isfile $spef] || [file size $spef] == 0} {
    error "extraction $spef is missing or empty"
  }
  return "parasitics of $spef"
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
  set files $::env(NLS_SDC)
  set limits {}
  foreach sdc $files {
    if {![file readable $sdc]} {
      error "$sdc cannot be read"
    }
    lappend limits {*}[clock_path_limits $sdc]
  }
  set parasitics [parasitics_source]

  # measured at SS in the mode of the first limit's file, else of the first file
  set sdc [lindex $files 0]
  if {[llength $limits] > 0} {
    set sdc [lindex [split [lindex $limits 0 2] :] 0]
  }
  set ::env(NLS_SDC) $sdc
  set ::env(NLS_CORNER) SS
  source [file join [file dirname [info script]] sta_setup.tcl]
  puts "check: clock-pin slew of $::env(NLS_DB) at SS, $sdc, $parasitics"

  # worst rise or fall slew at the register and SRAM clock pins of each clock
  set worst [dict create]
  puts [format "%-10s %7s %12s  %s" clock sinks worst_ps pin]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set kinds [dict create]
    foreach pin [all_registers -clock $name -clock_pins] {
      if {$name ni [lmap carried [get_property $pin clocks] { get_full_name $carried }]} {
        continue
      }
      set kind [expr {[regexp {/clk$} [get_full_name $pin]] ? "SRAMs" : "registers"}]
      dict lappend kinds $kind [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] \
        [get_full_name $pin]]
    }
    if {[dict size $kinds] == 0} {
      puts [format "%-10s %7d %12s  %s" $name 0 - "no register clock pins"]
      continue
    }
    set all [lsort -real -index 0 [concat {*}[dict values $kinds]]]
    lassign [lindex $all end] slew slew_pin
    puts [format "%-10s %7d %12.1f  %s" $name [llength $all] $slew $slew_pin]
    if {[dict size $kinds] > 1} {
      foreach kind {registers SRAMs} {
        set sorted [lsort -real -index 0 [dict get $kinds $kind]]
        puts [format "%-10s %7d %12.1f  %s" "  $kind" [llength $sorted] {*}[lindex $sorted end]]
      }
    }
    dict set worst $name [list $slew $slew_pin]
  }

  if {[llength $limits] == 0} {
    check 1 "clock-pin slew not limited by the SDC (no set_max_transition -clock_path in $files)"
    return
  }
  foreach limit $limits {
    lassign $limit value names site
    set clock_list [expr {$names eq "*" ? [all_clocks] : [get_clocks $names]}]
    foreach clock $clock_list {
      set name [get_full_name $clock]
      if {![dict exists $worst $name]} {
        continue
      }
      lassign [dict get $worst $name] slew slew_pin
      check [expr {$slew <= $value}] [format "%s clock-pin slew %.1f ps at %s (limit %s ps, %s)" $name $slew $slew_pin $value $site]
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
