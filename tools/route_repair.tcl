# ==============================================================================
# route_repair.tcl  Router markers and timing repair of a routed level
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Inputs at the early figure of mode shift, where the level asks for it
if {[info exists ::env(TTC_INPUT_HOLD)]} {
  set ::env(TTC_ROUTED_HOLD) 1
  set ::clock_tree_built 1
  read_sdc $::env(TTC_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Port budgets from the routed tree, where the level asks for it. The
# reference register chosen after the tree can clock 15 to 20 ps off the
# routed mean, and sign-off takes the register nearest that mean.
if {[info exists ::env(TTC_ROUTED_REFERENCE)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set ::clock_tree_built 1
  read_sdc $::env(TTC_SDC_FILE)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Markers that the detailed route left
set left [finish_route]
puts "route_repair: $left markers left after finish_route"

# Setup and hold on extracted wires, both corners. The setup margin, where
# the level sets one, covers the gap between the flow's extraction and
# sign-off's on the level's worst paths.
set repair_options {}
if {[info exists ::env(TTC_REPAIR_ALL_GAINS)]} {
  lappend repair_options -all_gains
}
set rounds [expr {[info exists ::env(TTC_REPAIR_ROUNDS)] ? $::env(TTC_REPAIR_ROUNDS) : 3}]
set setup_margin [expr {[info exists ::env(TTC_REPAIR_SETUP_MARGIN)] ? $::env(TTC_REPAIR_SETUP_MARGIN) : 0}]
repair_routed_timing -rounds $rounds -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin \
  -extract_args "-ext_model_file $::env(RCX_RULES)" {*}$repair_options

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set left [finish_route]
puts "route_repair: $left markers left at the end"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
