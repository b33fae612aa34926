# NLS_ODB, NLS_CORNER (SS or FF), NLS_SDC, NLS_SPEF, NLS_LIB, NLS_LIBRARY, and NLS_LEF where the abstract is wanted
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

# final layout, extracted wires and functional constraints
read_db $::env(NLS_ODB)
read_spef $::env(NLS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(NLS_SDC)
set_propagated_clock [all_clocks]

# the model carries the tree's latency, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(NLS_LIBRARY) -cell_name nls_top $::env(NLS_LIB)

# abstract with pins, obstructions and the M9 supply pins
if {[info exists ::env(NLS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(NLS_LEF)
}
