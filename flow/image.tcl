set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(NLS_DEF)

# the supply mesh would hide the cells, and this session writes nothing back
foreach net {VDD VSS} {
  set supply [[ord::get_db_block] findNet $net]
  foreach wire [$supply getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

save_image -resolution 0.6 $::env(NLS_PNG)
