# NLS_ODB, NLS_CORNER (SS or FF), NLS_SDC, NLS_SPEF
# The clock report of the final layout on the sign-off run's extraction of one
# corner, in a session of its own, so that it matches the timing views.
source $::env(NLS_FLOW)clock_report.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(NLS_CORNER)

# the flow's corner names
define_corners [dict get {SS slow FF fast} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # the FF SIMPLE RVT set comes in two releases, and the older matches the other groups
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(NLS_ODB)
read_spef $::env(NLS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(NLS_SDC)
set_propagated_clock [all_clocks]
nls_clock_report
