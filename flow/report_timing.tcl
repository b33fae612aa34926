set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(NLS_ODB)
read_sdc $::env(NLS_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner, by capturing clock
puts [format "%-12s %10s %12s %9s" clock wns_ps tns_ps failing]
foreach name [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay}}] {
  set ends [find_timing_paths -path_delay max -path_group [list $name] -group_path_count 1000000 -endpoint_path_count 1]
  set worst 0.0
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "%-12s %10.1f %12.1f %9d" $name $worst $total $failing]
}
report_checks -path_delay max -group_path_count 1 -format end
report_design_area
