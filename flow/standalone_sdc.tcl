# NLS_ODB, NLS_CORNER (SS or FF), NLS_SDC, NLS_SPEF, NLS_OUT
# The port budgets of the constraints count from a reference register chosen
# on the layout by a procedure of the sign-off installation. The hand-off copy
# names that register itself, so that it reads nothing outside its own file.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(NLS_CORNER)

# libraries of this corner alone
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # the FF SIMPLE RVT set comes in two releases, and the older matches the other groups
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# final layout and extracted wires ahead of the constraints, as sign-off reads them
read_db $::env(NLS_ODB)
read_spef $::env(NLS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(NLS_SDC)
set_propagated_clock [all_clocks]

# each reference register, resolved on this layout
set handle [open $::env(NLS_SDC)]
set text [read $handle]
close $handle
set resolved {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
  set found [at_mean_arrival $clock]
  set at [lsearch -exact $found -reference_pin]
  # a clock that reaches no register in this mode has no reference
  if {$at < 0} {
    lappend resolved $call "\[list -clock $clock\]"
    puts "reference of $clock at $corner: none, the clock reaches no register in this mode"
    continue
  }
  set pin [get_full_name [lindex $found $at+1]]
  lappend resolved $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  puts "reference of $clock at $corner: $pin"
}
if {![llength $resolved]} {
  error "$::env(NLS_SDC) has no port budget on a mean clock arrival"
}

set lines {}
foreach line [split [string map $resolved $text] \n] {
  if {[regexp {^\s*source\s} $line]} {
    lappend lines "# reference registers of the signed-off layout at $corner, chosen at the mean clock arrival"
    continue
  }
  lappend lines $line
}
set output [join $lines \n]
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/|build/} $output]} {
  error "the hand-off constraints still read outside their file"
}
set handle [open $::env(NLS_OUT) w]
puts -nonewline $handle $output
close $handle
