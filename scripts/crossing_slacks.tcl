# NLS_OUT names the table to write, beside the settings of sta_setup.tcl
set group {CLK_CORE CLK_D2 CLK_D4}
set directions {CLK_D2 CLK_CORE CLK_CORE CLK_D2 CLK_CORE CLK_D4 CLK_D4 CLK_CORE CLK_D2 CLK_D4 CLK_D4 CLK_D2}
set exception_commands {set_multicycle_path set_false_path set_max_delay set_min_delay set_clock_groups}

proc clocks_of_pin {pin} {
  set names [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {[llength $names] == 0} {
    # a data pin: the clocks at its instance's clock pins
    set instance [regsub {/[^/]*$} [get_full_name $pin] {}]
    foreach clock_pin [get_pins -quiet $instance/*] {
      lappend names {*}[lmap clock [get_property $clock_pin clocks] { get_full_name $clock }]
    }
  }
  return $names
}

# clocks of the registers behind SDC objects, or "port" for block ports
proc clocks_of {objects} {
  set names {}
  foreach object $objects {
    switch -regexp -- $object {
      {_p_Clock$} { lappend names [get_full_name $object] }
      {_p_Port$} { lappend names port }
      {_p_Pin$} { lappend names {*}[clocks_of_pin $object] }
      {_p_Instance$} {
        foreach pin [get_pins -quiet [get_full_name $object]/*] {
          lappend names {*}[lmap clock [get_property $pin clocks] { get_full_name $clock }]
        }
      }
      default { error "cannot tell the clock of '$object'" }
    }
  }
  lsort -unique $names
}

# pins and ports that paths through an exception side start or end at
proc pins_of {objects} {
  set pins {}
  foreach object $objects {
    if {[regexp {_p_(Pin|Port)$} $object]} {
      lappend pins $object
    } elseif {[regexp {_p_Instance$} $object]} {
      lappend pins {*}[get_pins -quiet [get_full_name $object]/*]
    }
  }
  return $pins
}

proc exception_rows {sdc} {
  global group exception_commands
  set handle [open $sdc]
  set lines [split [read $handle] "\n"]
  close $handle
  set rows {}
  set text ""
  set first 0
  set number 0
  foreach line $lines {
    incr number
    if {$text eq ""} {
      set first $number
    }
    append text [string trimright $line "\\"] " "
    if {[string index $line end] eq "\\" || ![info complete $text]} {
      continue
    }
    set command [lindex [regexp -inline {^\s*(\S+)} $text] 1]
    set statement [string trim $text]
    set text ""
    if {$command ni $exception_commands} {
      continue
    }

    # evaluate the options where the SDC set its variables
    set words [uplevel #0 [list subst [string range $statement [string length $command] end]]]
    set words [uplevel #0 [list list {*}$words]]
    set sides [dict create]
    set groups {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {[regexp {^-(from|to|through|rise_from|fall_from|rise_to|fall_to)$} $word -> side]} {
        regsub {^(rise|fall)_} $side {} side
        incr index
        dict lappend sides $side {*}[lindex $words $index]
      } elseif {$word eq "-group"} {
        incr index
        lappend groups [lmap clock [lindex $words $index] { get_full_name $clock }]
      }
    }

    if {$command eq "set_clock_groups"} {
      set crossing 0
      foreach one $groups {
        foreach other $groups {
          if {$one ne $other && [llength [lmap name $one { expr {$name in $group ? $name : [continue]} }]]
              && [llength [lmap name $other { expr {$name in $group ? $name : [continue]} }]]} {
            set crossing 1
          }
        }
      }
      lappend rows [list exception $first $command [join [lmap one $groups { join $one , }] " / "] "" $crossing $statement]
      continue
    }

    # a missing side takes the clocks that reach the other side's pins
    if {[dict exists $sides from]} {
      set from [clocks_of [dict get $sides from]]
    } elseif {[dict exists $sides to] && [llength [pins_of [dict get $sides to]]]} {
      set from [clocks_of [get_fanin -to [pins_of [dict get $sides to]] -startpoints_only -flat]]
    } else {
      set from $group
    }
    if {[dict exists $sides to]} {
      set to [clocks_of [dict get $sides to]]
    } elseif {[dict exists $sides from] && [llength [pins_of [dict get $sides from]]]} {
      set to [clocks_of [get_fanout -from [pins_of [dict get $sides from]] -endpoints_only -flat]]
    } else {
      set to $group
    }
    set crossing 0
    foreach launch $from {
      foreach capture $to {
        if {$launch ne $capture && $launch in $group && $capture in $group} {
          set crossing 1
        }
      }
    }
    lappend rows [list exception $first $command [join $from ,] [join $to ,] $crossing $statement]
  }
  return $rows
}

proc run {} {
  global directions
  if {![info exists ::env(NLS_OUT)]} {
    error "NLS_OUT is not set"
  }
  source [file join [file dirname [info script]] sta_setup.tcl]
  set rows {}
  foreach {launch capture} $directions {
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
        -group_path_count 10000000 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        lappend rows [list slack $launch $capture $check none 0 "" ""]
        continue
      }
      set worst [lindex $ends 0]
      foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      lappend rows [list slack $launch $capture $check [format %.1f [get_property $worst slack]] [llength $ends] \
        [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
    }
  }
  lappend rows {*}[exception_rows $::env(NLS_SDC)]
  set handle [open $::env(NLS_OUT) w]
  puts $handle [join [list source $::env(NLS_DB) $::env(NLS_CORNER) [expr {[info exists ::env(NLS_CLOCKS)] ? $::env(NLS_CLOCKS) : "propagated"}] \
    [expr {[info exists ::env(NLS_SPEF)] && $::env(NLS_SPEF) ne "" ? $::env(NLS_SPEF) : "estimated"}]] \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
  foreach row $rows {
    puts [join [lrange $row 0 5] "  "]
  }
}

if {[catch {run} message]} {
  puts "FAIL  crossing slacks could not be found: $message"
  exit 1
}
exit 0
