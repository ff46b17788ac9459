# ==============================================================================
# global_route.tcl  Timing and congestion after global routing
# ==============================================================================

# Parasitics of the global routes, after the stage's own repair
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/ttc_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/ttc_grt_hold.rpt
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/ttc_grt_skew.rpt
