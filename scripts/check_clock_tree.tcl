# NLS_MODE (func or shift) and the settings of sta_setup.tcl, at SS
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

proc instance_of {pin_name} {
  regsub {/[^/]*$} $pin_name {}
}

# NLS_INSERTION_LIMITS and NLS_SKEW_LIMIT replace the plan's limits of release 1.0
proc insertion_limits {} {
  set limits {CLK_CORE 380 CLK_D2 450 CLK_D4 450 HCLK 380}
  if {[info exists ::env(NLS_INSERTION_LIMITS)] && $::env(NLS_INSERTION_LIMITS) ne ""} {
    set limits $::env(NLS_INSERTION_LIMITS)
  }
  if {[catch {dict keys $limits} domains] || [lsort $domains] ne {CLK_CORE CLK_D2 CLK_D4 HCLK}} {
    error "insertion limits '$limits' do not name CLK_CORE, CLK_D2, CLK_D4 and HCLK once each"
  }
  dict for {domain limit} $limits {
    if {![string is double -strict $limit] || $limit <= 0} {
      error "insertion limit '$limit' of $domain is no number of ps"
    }
  }
  return $limits
}

proc skew_limit {} {
  set limit 60.0
  if {[info exists ::env(NLS_SKEW_LIMIT)] && $::env(NLS_SKEW_LIMIT) ne ""} {
    set limit $::env(NLS_SKEW_LIMIT)
  }
  if {![string is double -strict $limit] || $limit <= 0} {
    error "skew limit '$limit' is no number of ps"
  }
  return $limit
}

proc run_checks {mode} {
  set parasitics [parasitics_source]
  set ::env(NLS_CORNER) SS
  source [file join [file dirname [info script]] sta_setup.tcl]
  puts "check: clock tree of $::env(NLS_DB), $mode mode, $parasitics"

  # domains with their insertion limits in ps (none for the scan clock)
  if {$mode eq "func"} {
    set domains [insertion_limits]
    set members {CLK_CORE CLK_CORE CLK_D2 CLK_D2 CLK_D4 CLK_D4 HCLK HCLK}
  } elseif {$mode eq "shift"} {
    set domains {TCK none}
    set members {TCK TCK TCK_D2 TCK TCK_D4 TCK}
  } else {
    error "mode '$mode' is neither func nor shift"
  }
  set skew_limit [skew_limit]

  # clock arrival at every register and SRAM clock pin
  set arrivals [dict create]
  set macro_arrivals [dict create]
  set domain_of [dict create]
  set unclocked 0
  set mixed {}
  foreach pin [all_registers -clock_pins] {
    set names [lsort -unique [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
    set found [lsort -unique [lmap name $names { expr {[dict exists $members $name] ? [dict get $members $name] : "other"} }]]
    if {[llength $found] == 0} {
      incr unclocked
      continue
    }
    if {[llength $found] > 1 || $found eq "other"} {
      lappend mixed "[get_full_name $pin] ($names)"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict lappend arrivals $found [list $arrival [get_full_name $pin]]
    if {[regexp {/clk$} [get_full_name $pin]]} {
      dict lappend macro_arrivals $found $arrival
    }
    dict set domain_of [instance_of [get_full_name $pin]] [list $found $arrival]
  }

  puts [format "%-9s %7s %12s %12s %9s %9s %9s" domain sinks min_ps max_ps limit_ps skew_ps limit_ps]
  set rows {}
  dict for {domain limit} $domains {
    if {![dict exists $arrivals $domain]} {
      lappend rows [list 0 "$domain has no clock sinks"]
      continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $domain]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "%-9s %7d %12.1f %12.1f %9s %9.1f %9.1f" $domain [llength $sorted] $earliest $latest $limit $skew $skew_limit]
    if {[dict exists $macro_arrivals $domain]} {
      set macros [lsort -real [dict get $macro_arrivals $domain]]
      puts [format "%-9s %7d %12.1f %12.1f" "  SRAMs" [llength $macros] [lindex $macros 0] [lindex $macros end]]
    }
    if {$limit ne "none"} {
      lappend rows [list [expr {$latest <= $limit}] [format "%s insertion %.1f ps at %s (limit %s)" $domain $latest $latest_pin $limit]]
    }
    lappend rows [list [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps, %s to %s (limit %.0f)" $domain $skew $earliest_pin $latest_pin $skew_limit]]
  }
  foreach row $rows {
    check {*}$row
  }
  puts "      $unclocked register clock pins carry no clock in this mode"
  check [expr {[llength $mixed] == 0}] "every clocked sink in exactly one domain ([llength $mixed] not[expr {[llength $mixed] ? {: } : {}}][lrange $mixed 0 2])"

  if {$mode ne "func"} {
    return
  }

  # skew at every register pair that crosses between CORE, D2 and D4
  puts [format "%-20s %9s %7s %12s  %s" direction endpoints pairs worst_skew_ps pair]
  foreach {launch capture} {CLK_D2 CLK_CORE CLK_CORE CLK_D2 CLK_CORE CLK_D4 CLK_D4 CLK_CORE CLK_D2 CLK_D4 CLK_D4 CLK_D2} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 10000000 -endpoint_path_count 1]
    set pairs 0
    set worst 0.0
    set worst_pair "none"
    set unknown {}
    foreach end $ends {
      set end_instance [instance_of [get_full_name [get_property $end endpoint]]]
      if {![dict exists $domain_of $end_instance]} {
        lappend unknown $end_instance
        continue
      }
      lassign [dict get $domain_of $end_instance] end_domain end_arrival
      foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only -flat] {
        set start_instance [instance_of [get_full_name $start]]
        if {![dict exists $domain_of $start_instance]} {
          continue
        }
        lassign [dict get $domain_of $start_instance] start_domain start_arrival
        if {$start_domain ne $launch} {
          continue
        }
        incr pairs
        set skew [expr {abs($end_arrival - $start_arrival)}]
        if {$skew >= $worst} {
          set worst $skew
          set worst_pair "$start_instance to $end_instance"
        }
      }
    }
    set direction "$launch->$capture"
    puts [format "%-20s %9d %7d %12.1f  %s" $direction [llength $ends] $pairs $worst $worst_pair]
    check [expr {[llength $unknown] == 0}] "$direction: every endpoint is a clocked register ([llength $unknown] not[expr {[llength $unknown] ? {: } : {}}][lrange $unknown 0 2])"
    check [expr {[llength $ends] == 0 || $pairs > 0}] "$direction: launching registers found for its [llength $ends] endpoints"
    check [expr {$worst <= $skew_limit}] [format "%s: worst skew %.1f ps over %d register pairs (limit %.0f)" $direction $worst $pairs $skew_limit]
  }
}

set mode [expr {[info exists ::env(NLS_MODE)] ? $::env(NLS_MODE) : ""}]
if {[catch {run_checks $mode} message]} {
  puts "FAIL  the clock tree check could not run: $message"
  exit 1
}
if {$failures} {
  puts "clock tree check ($mode): $failures failed"
  exit 1
}
puts "clock tree check ($mode): all passed"
exit 0
