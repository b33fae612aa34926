# NLS_HANDOFF: the hand-off folder, read back in a session of its own
set dir $::env(NLS_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc check {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  if {!$ok} {
    incr failures
  }
}

# every view is there
set views {nls_top.odb nls_top.def nls_top.gds nls_top.lef nls_top_ss.lib nls_top_ff.lib nls_top_shift_ss.lib nls_top_shift_ff.lib
  nls_top.v nls_top_ss.spef nls_top_ff.spef nls_clocks.txt
  nls_func_ss.sdc nls_func_ff.sdc nls_shift_ss.sdc nls_shift_ff.sdc nls_crossings.rst}
foreach file $views {
  check [expr {[file exists $dir/$file] && [file size $dir/$file] > 0}] "$file present"
}

# constraints that read nothing outside their own file
foreach file [glob -nocomplain $dir/nls_*_??.sdc] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  check [expr {![regexp {(^|\n)\s*source\s|/opt/|build/|at_mean_arrival} $text]}] "[file tail $file] stands alone"
}

# abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
set lef_ok [expr {![catch {read_lef $dir/nls_top.lef} message]}]
check $lef_ok "nls_top.lef read"
set master [expr {$lef_ok ? [[ord::get_db] findMaster nls_top] : "NULL"}]
check [expr {$master ne "NULL"}] "nls_top.lef holds the block nls_top"
set lef_pins {}
if {$master ne "NULL"} {
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      check [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"}] "[$mterm getName] pins on M9"
    } else {
      lappend lef_pins [$mterm getName]
      if {[llength $layers] == 0} {
        check 0 "[$mterm getName] has no shape"
      }
    }
  }
  check [expr {[llength [$master getObstructions]] > 0}] "nls_top.lef has obstructions"
}

# timing views, each with the abstract's signal pins
foreach corner {ss ff shift_ss shift_ff} {
  set lib_ok [expr {![catch {read_liberty $dir/nls_top_$corner.lib} message]}]
  check $lib_ok "nls_top_$corner.lib read"
  set cell [expr {$lib_ok ? [get_lib_cells -quiet nls_top_$corner/nls_top] : {}}]
  check [expr {[llength $cell] == 1}] "nls_top_$corner.lib holds the cell nls_top"
  if {[llength $cell] == 1} {
    set lib_pins [lmap pin [get_lib_pins -of_objects $cell] {
      if {[$pin is_bus]} continue
      get_name $pin
    }]
    check [expr {[lsort $lib_pins] eq [lsort $lef_pins]}] "nls_top_$corner.lib has the [llength $lef_pins] signal pins of the abstract"
  }
}

if {$failures > 0} {
  puts "FAIL  hand-off views: $failures checks failed"
  exit 1
}
puts "PASS  hand-off views"
