# NLS_DB (.odb or .def), NLS_CORNER (SS or FF), NLS_SDC, and optionally NLS_SPEF
# and NLS_CLOCKS (propagated or ideal)
foreach name {NLS_DB NLS_CORNER NLS_SDC} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach file [list $::env(NLS_DB) $::env(NLS_SDC)] {
  if {![file readable $file]} {
    error "$file cannot be read"
  }
}

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(NLS_CORNER)
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {[llength $found] == 0} {
      error "no $group $vt library for corner $corner"
    }
    # the FF SIMPLE RVT set comes in two releases, and the older matches the other groups
    lappend libraries [lindex $found 0]
  }
}
foreach library $libraries {
  read_liberty $library
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# layout
if {[file extension $::env(NLS_DB)] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(NLS_DB)
} else {
  read_db $::env(NLS_DB)
}

# constraints and clocks
set clocks [expr {[info exists ::env(NLS_CLOCKS)] ? $::env(NLS_CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(NLS_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# parasitics
if {[info exists ::env(NLS_SPEF)] && $::env(NLS_SPEF) ne ""} {
  read_spef $::env(NLS_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
