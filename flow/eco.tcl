source $::env(SCRIPTS_DIR)/load.tcl
# the routed database as the route stage left it, so that the stage repeats
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(NLS_FLOW)nls_flow.sdc
set_propagated_clock [all_clocks]

# parasitics
# one extraction, read into each corner, as the final report does
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair in the functional mode
remove_fillers
global_route -start_incremental
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(NLS_ECO_HOLD_MARGIN) -verbose

# hold in the shift mode
# The functional constraints bound the scan inputs without a hold check, so
# the shift constraints replace them here for a hold repair of their own.
# Shift setup has a whole TCK period and needs nothing. The flow's SDC file of
# this stage is left as it is.
set_mode shift
read_sdc $::env(NLS_SHIFT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(NLS_ECO_HOLD_MARGIN) -verbose
report_worst_slack -min

# electrical limits on the extraction
# The global route stage repairs slew and capacitance before its hold repair,
# and judges both on estimated wires. Where NLS_ECO_SLEW_MARGIN is set (in
# percent of the library's limits), the extracted nets are repaired here
# once more, after every hold buffer is in.
if {[info exists ::env(NLS_ECO_SLEW_MARGIN)]} {
  report_check_types -max_slew -max_capacitance -violators
  repair_design -slew_margin $::env(NLS_ECO_SLEW_MARGIN) -cap_margin $::env(NLS_ECO_SLEW_MARGIN) -verbose
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_worst_slack -min
}
detailed_placement

# Wires of every net at a new, moved or resized cell are taken away, so the
# router connects them afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
