source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(NLS_FLOW)nls_flow.sdc
set_propagated_clock [all_clocks]

# parasitics
# Sign-off's own extraction is read where a whole run has left it, so that
# the repair sees the slack that sign-off saw.
set spef_dir $::env(NLS_SIGNOFF_SPEF)
if {[file exists $spef_dir/slow.spef] && [file exists $spef_dir/fast.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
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

# repair on the routed database
remove_fillers
global_route -start_incremental
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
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
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
