# =============================================================================
# final_report.tcl  Timing of the routed top at each corner
# =============================================================================

set out $::env(REPORTS_DIR)

# The final report reads the extracted wires once. Each corner reads them
# again, or the fast corner keeps the slow one's annotation.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The committed constraints are read again, as sign-off reads them, so that
# the port budgets count from the routed tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TTC_SDC_FILE)

# -----------------------------------------------------------------------------
# Slack at each corner
# -----------------------------------------------------------------------------
foreach corner {slow fast} {
  puts "ttc final corner $corner"
  report_check_types -scenes $corner -max_delay -min_delay -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1 > $out/ttc_final_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/ttc_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/ttc_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/ttc_final_electrical.rpt

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------
foreach corner {slow fast} {
  foreach clock {clk cfg_clk} {
    puts [format "ttc final %s %s mean clock arrival %.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
  }
}
