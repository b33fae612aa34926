source $::env(NLS_FLOW)clock_report.tcl

# extracted timing of the final layout
set ::clock_tree_built 1
read_sdc $::env(NLS_FLOW)nls_flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
nls_clock_report
report_worst_slack -max
report_worst_slack -min
report_tns
