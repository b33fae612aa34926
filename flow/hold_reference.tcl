# NLS_SYNTH (release 1.0's synthesized netlist), NLS_OUT
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}

read_verilog $::env(NLS_SYNTH)
link_design nls_top

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(NLS_FLOW)hold_change.tcl

write_verilog $::env(NLS_OUT)
