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
  read_liberty [need $views/nls_top_[string tolower $corner].lib]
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
  read_sdc [need $views/nls_$mode.sdc]
  set_propagated_clock [all_clocks]
  read_spef [need $views/nls_top.spef]
  set prefix ""
}

# port groups: direction, clock that the budget counts on, pins
set groups [dict create \
  func {
    ingress {in clk_d2_out {ing_data[*] ing_valid[*]}}
    correction {out clk_d4_out {corr_word[*] corr_valid}}
    ahb_in {in HCLK {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}}
    ahb_out {out HCLK {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}}
    host_reset {in HCLK {hresetn}}
    core_reset {in CLK_CORE {rst_n}}
    scan_in {in TCK {scan_in[*]}}
    scan_out {out TCK {scan_out[*]}}
  } \
  shift {
    scan_in {in TCK {scan_in[*]}}
    scan_out {out TCK {scan_out[*]}}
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

# worst path of each group and check
dict for {group spec} [dict get $groups $mode] {
  lassign $spec direction clock pattern
  set pins [group_pins $pattern]
  set side [expr {$direction eq "in" ? "-to" : "-through"}]
  if {$design eq "block"} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
  }
  foreach delay {max min} {
    set worst ""
    foreach path_end [find_timing_paths $side $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      # the fabric groups keep their own HCLK paths, not the crossings into CORE
      if {$clock eq "HCLK"} {
        set other [expr {$direction eq "in" ? [get_property $path_end endpoint_clock] : [get_property $path_end startpoint_clock]}]
        if {$other eq "" || [get_name $other] ne "HCLK"} {
          continue
        }
      }
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      puts "trial path $group $delay none"
      continue
    }
    set slack [get_property $worst slack]
    set start_pin [get_full_name [get_property $worst startpoint]]
    set end_pin [get_full_name [get_property $worst endpoint]]
    set external 0
    set capture 0
    if {$design eq "chip" && $direction eq "in"} {
      # arrival at the input of the port driver, from the launching register
      regsub {_reg_(.*)/QN$} $start_pin {_drv_\1/A} driver
      set external [point_arrival $worst $driver]
    } elseif {$design eq "chip"} {
      # setup or hold time of the capturing register, and its clock
      set external [expr {[$worst margin] * 1e12}]
      set capture [late_early [regsub {/D$} $end_pin {/CLK}]]
      set capture [lindex $capture [expr {$delay eq "max" ? 1 : 0}]]
    }
    puts [format "trial path %s %s %.2f %.2f %.2f %s %s" $group $delay $slack $external $capture $start_pin $end_pin]
  }
}

# every pin of a group carries a timed path, in the chip as in the block
dict for {group spec} [dict get $groups $mode] {
  lassign $spec direction clock pattern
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
} else {
  foreach pin {clk_d2_out clk_d4_out} {
    set times [late_early [get_pins u_nls/$pin]]
    puts "trial forwarded $pin [expr {[llength $times] ? [join $times] : {none}}]"
  }
  # The chip's own registers are cut off their clocks here, so that the
  # block's pins are the only sinks and their latency is the one printed.
  set_disable_timing [get_cells {*_tap_buf}]
  with_output_to_variable text {report_clock_latency -include_internal_latency -digits 3}
  foreach pin {clk_core hclk tck} {
    set late none
    foreach {section} [regexp -all -inline {Clock \S+\nrise -> rise\n.*?\n-+} $text] {
      if {[regexp "(\[-0-9.\]+) network latency u_nls/$pin\n" $section -> time]} {
        set late $time
      }
    }
    puts "trial latency $pin $late"
  }
}
puts "trial end"
