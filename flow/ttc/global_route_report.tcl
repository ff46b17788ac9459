# =============================================================================
# global_route_report.tcl  Timing and clocks on the global routes
# =============================================================================

set out $::env(REPORTS_DIR)

# -----------------------------------------------------------------------------
# Full route of the repaired design
# -----------------------------------------------------------------------------
# The stage's incremental updates after repair left 42 gcell edges over the
# adjusted capacity in the south band, and a fresh route of the same design
# 9. The detailed router follows this one.
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $out/ttc_grt_congestion.rpt
write_guides $::env(RESULTS_DIR)/route.guide

# -----------------------------------------------------------------------------
# Timing on the global routes
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1 > $out/ttc_grt_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/ttc_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/ttc_grt_hold.rpt
report_checks -path_delay max -group_path_count 500 -format end > $out/ttc_grt_setup_ends.rpt
