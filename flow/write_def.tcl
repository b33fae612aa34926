read_db $::env(NLS_ODB)
write_def $::env(NLS_DEF)
if {[info exists ::env(NLS_VERILOG)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(NLS_VERILOG)
}
