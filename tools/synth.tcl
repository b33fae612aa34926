lassign $argv out_dir threads
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# slow corner, every Vt the floorplan allows, macros last
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# cells the layout must not see
# DFFHQx4 has no scan twin with the same output, and the scan swap needs one for every flop.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* ASYNC_* DFFASRHQN*}

# registers as written, for the RTL check and scan
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units kept apart, for cell counts by unit only
if {[info exists ::env(NLS_UNITS_APART)]} {
  set_keep_hierarchy {*}$::env(NLS_UNITS_APART)
}

read_rtl -top nls_top {*}$sources
# a speed grade names its own constraints
set sdc constraints/nls_func.sdc
if {[info exists ::env(NLS_SYNTH_SDC)]} {
  set sdc $::env(NLS_SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# room for what layout adds: scan flops, wires and the clock tree
# A late derate 5% over the sign-off one leaves that margin on every path.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay
# full-adder chains lose more in layout than the estimate gives them, since
# their carry outputs switch slowly into the next cell
set_timing_derate -late 1.35 -cell_delay [get_lib_cells */FAx1_ASAP7_75t_*]

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_cell_usage -flat > $out_dir/synth_cells_flat.txt
write_netlist $out_dir/synth.v
