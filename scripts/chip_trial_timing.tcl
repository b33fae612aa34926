# NLS_TRIAL_DESIGN (chip or block), NLS_TRIAL_MODE (func or shift),
# NLS_TRIAL_CORNER (SS or FF), NLS_TRIAL_VIEWS, NLS_TRIAL_CASE
foreach name {NLS_TRIAL_DESIGN NLS_TRIAL_MODE NLS_TRIAL_CORNER NLS_TRIAL_VIEWS NLS_TRIAL_CASE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set design $::env(NLS_TRIAL_DESIGN)
set mode $::env(NLS_TRIAL_MODE)
set corner $::env(NLS_TRIAL_CORNER)
set views $::env(NLS_TRIAL_VIEWS)
set case $::env(NLS_TRIAL_CASE)
set platform $::env(FLOW_HOME)/platforms/asap7

proc need {file} {
  if {![file readable $file] || [file size $file] == 0} {
    puts "trial view-missing [file tail $file]"
    exit 1
  }
  return $file
}

# standard cells of this corner alone
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # the FF SIMPLE RVT set comes in two releases, and the older matches the other groups
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# the chip around the block view, or the block itself on its own constraints
if {$design eq "chip"} {
  # the shift mode has views of its own
  set view nls_top_[string tolower $corner].lib
  if {$mode eq "shift"} {
    set view nls_top_shift_[string tolower $corner].lib
  }
  read_liberty [need $views/$view]
  read_lef [need $views/nls_top.lef]
  read_verilog $case/nls_chip.v
  link_design nls_chip
  read_sdc $case/nls_chip_$mode.sdc
  set_propagated_clock [all_clocks]
  set prefix u_nls/
} else {
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
    read_lef $platform/lef/$macro.lef
  }
  read_verilog [need $views/nls_top.v]
  link_design nls_top
  set ::clock_tree_built 1
  read_sdc [need $views/nls_${mode}_[string tolower $corner].sdc]
  set_propagated_clock [all_clocks]
  read_spef [need $views/nls_top_[string tolower $corner].spef]
  set prefix ""
}

# port groups: direction, clock that the budget counts on, pins, and the clock
# at the other end of the path where a group keeps only some of its paths
set groups [dict create \
  func {
    ingress {in clk_d2_out {ing_data[*] ing_valid[*]} {}}
    correction {out clk_d4_out {corr_word[*] corr_valid} {}}
    ahb_in {in HCLK {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} HCLK}
    ahb_out {out HCLK {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq} HCLK}
    ahb_out_core {out HCLK {ahb_hrdata[*] ahb_hresp} CLK_CORE}
    host_reset {in HCLK {hresetn} HCLK}
    host_reset_core {in HCLK {hresetn} CLK_CORE}
    core_reset {in CLK_CORE {rst_n} {}}
    scan_in {in TCK {scan_in[*]} {}}
    scan_out {out TCK {scan_out[*]} {}}
  } \
  shift {
    scan_in {in TCK {scan_in[*]} {}}
    scan_out {out TCK {scan_out[*]} {}}
  }]

proc group_pins {pattern} {
  global design prefix
  if {$design eq "chip"} {
    return [get_pins [lmap name $pattern { string cat $::prefix $name }]]
  }
  return [get_ports $pattern]
}

proc late_early {pin} {
  # late and early arrival of the first rising clock edge at a pin
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $late $early]
  }
  return {}
}

proc point_arrival {path_end pin_name} {
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

proc other_clock {path_end direction} {
  set clock [expr {$direction eq "in" ? [get_property $path_end endpoint_clock] : [get_property $path_end startpoint_clock]}]
  expr {$clock eq "" ? "" : [get_name $clock]}
}

# worst path of each group, check and clock at the other end
# A bound without clock latency is checked in the model against the clock of
# the register behind each pin, so every clock of a group keeps its own worst path.
# The chip keeps its worst rising and worst falling path at the block's pins
# apart. Its own register and buffer make one edge arrive later than the
# other, while the budget puts both at one time, and the edge that is worst as
# built need not be the worst at the budget.
dict for {group spec} [dict get $groups $mode] {
  lassign $spec direction clock pattern other
  set pins [group_pins $pattern]
  set side [expr {$direction eq "in" ? "to" : "through"}]
  set options [list -rise_$side -fall_$side]
  if {$design eq "block"} {
    set side [expr {$direction eq "in" ? "from" : "to"}]
    set options [list -$side]
  }
  foreach delay {max min} {
    set worst [dict create]
    set crpr 0.0
    foreach option $options {
      foreach path_end [find_timing_paths $option $pins -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
        set path_clock [other_clock $path_end $direction]
        if {$other ne "" && $path_clock ne $other} {
          continue
        }
        if {$path_clock eq ""} {
          set path_clock -
        }
        # the block's largest clock reconvergence credit in the group, which the model cannot carry
        set crpr [expr {max($crpr, abs([$path_end check_crpr]) * 1e12)}]
        set slack [get_property $path_end slack]
        set key [list $path_clock $option]
        if {![dict exists $worst $key] || $slack < [get_property [dict get $worst $key] slack]} {
          dict set worst $key $path_end
        }
      }
    }
    if {[dict size $worst] == 0} {
      puts "trial path $group $delay none"
      continue
    }
    dict for {key path_end} $worst {
      set path_clock [lindex $key 0]
      set slack [get_property $path_end slack]
      set start_pin [get_full_name [get_property $path_end startpoint]]
      set end_pin [get_full_name [get_property $path_end endpoint]]
      set external 0
      set capture 0
      if {$design eq "chip" && $direction eq "in"} {
        # arrival at the block's pin, through the chip's own port driver
        set external [point_arrival $path_end $end_pin]
      } elseif {$design eq "chip"} {
        # setup or hold time of the capturing register, and its clock
        set external [expr {[$path_end margin] * 1e12}]
        set capture [late_early [regsub {/D$} $end_pin {/CLK}]]
        set capture [lindex $capture [expr {$delay eq "max" ? 1 : 0}]]
      }
      puts [format "trial path %s %s %.2f %.2f %.2f %s %s %.2f %s" $group $delay $slack $external $capture \
        $start_pin $end_pin $crpr $path_clock]
    }
  }
}

# every pin of a group carries a timed path, in the chip as in the block
dict for {group spec} [dict get $groups $mode] {
  lassign $spec direction clock pattern other
  if {$other eq "CLK_CORE"} {
    continue
  }
  if {$design eq "chip"} {
    set side [expr {$direction eq "in" ? "-to" : "-through"}]
  } else {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
  }
  foreach pin [group_pins $pattern] {
    set found [find_timing_paths $side $pin -path_delay max -group_path_count 1]
    if {[llength $found] == 0} {
      puts "trial untimed $group [string range [get_full_name $pin] [string length $prefix] end]"
    }
  }
}

# clock arrivals: the block's budget references, the chip's forwarded clocks and clock pins
if {$design eq "block"} {
  foreach {clock variable} {HCLK hclk_ports TCK tck_ports} {
    if {[info exists ::$variable] && [set index [lsearch [set ::$variable] -reference_pin]] >= 0} {
      set pin [lindex [set ::$variable] [expr {$index + 1}]]
      puts "trial reference $clock [join [late_early $pin]]"
    }
  }

  # Each input delay holds the intrinsic delay of the driving cell, whose
  # load-dependent part is added at the port. That part is taken here per
  # port as the port's arrival on its worst path less its input delay.
  set inputs {}
  dict for {group spec} [dict get $groups $mode] {
    lassign $spec direction clock pattern
    if {$direction eq "in"} {
      lappend inputs {*}[get_ports $pattern]
    }
  }
  set inputs [lsort -unique $inputs]
  foreach port $inputs {
    set name [get_full_name $port]
    set early ---
    set late ---
    with_output_to_variable text {report_arrival -digits 3 $port}
    regexp {\) r ([-0-9.]+|---):([-0-9.]+|---)} $text -> early late
    set times {}
    foreach delay {max min} start [list $late $early] {
      set found [find_timing_paths -from $port -path_delay $delay]
      if {[llength $found] && $start ne "---"} {
        lappend times [format %.2f [expr {[point_arrival [lindex $found 0] $name] - $start}]]
      } else {
        lappend times none
      }
    }
    puts "trial drive $name [join $times]"
  }

  # parasitics for every driver of the netlist
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section ""
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> found]} {
      set section [expr {$found eq "unannotated" ? "none" : "partly"}]
      continue
    }
    set pin [string trim $line]
    if {$pin eq "" || $section eq ""} {
      continue
    }
    # a driver without loads needs no parasitics
    if {$section eq "none"} {
      set object [get_pins -quiet $pin]
      if {![llength $object]} {
        set object [get_ports -quiet $pin]
      }
      set net [expr {[llength $object] ? [get_nets -quiet -of_objects $object] : {}}]
      if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
      }
    }
    puts "trial parasitics $section $pin"
  }
} else {
  foreach pin {clk_d2_out clk_d4_out} {
    set times [late_early [get_pins u_nls/$pin]]
    puts "trial forwarded $pin [expr {[llength $times] ? [join $times] : {none}}]"
  }
  # The chip's own registers are cut off their clocks here, so that the
  # block's pins are the only sinks and their latency is the one printed.
  set_disable_timing [get_cells {*_tap_buf}]
  foreach internal {1 0} {
    if {$internal} {
      with_output_to_variable text {report_clock_latency -include_internal_latency -digits 3}
    } else {
      with_output_to_variable text {report_clock_latency -digits 3}
    }
    foreach pin {clk_core hclk tck} {
      set late none
      set early none
      foreach {section} [regexp -all -inline {Clock \S+\nrise -> rise\n.*?\n-+} $text] {
        regexp "(\[-0-9.\]+) +network latency u_nls/$pin\n" $section -> early
        regexp " (\[-0-9.\]+) network latency u_nls/$pin\n" $section -> late
      }
      dict set latency $internal $pin [list $late $early]
    }
  }
  foreach pin {clk_core hclk tck} {
    lassign [dict get $latency 1 $pin] late early
    puts "trial latency $pin $late"
    # the block's own insertion, the clock-tree paths of its model
    lassign [dict get $latency 0 $pin] pin_late pin_early
    if {$late ne "none" && $pin_late ne "none"} {
      puts [format "trial insertion %s %.3f %.3f" $pin [expr {$late - $pin_late}] [expr {$early - $pin_early}]]
    }
  }
}
puts "trial end"
