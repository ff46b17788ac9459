# ==============================================================================
# final.tcl  Routed timing at each corner and macro clock lead
# ==============================================================================

# The stock report reads the extracted parasitics once, which leaves the fast
# corner's hold a few ps off. Each corner gets them here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack by corner
# ------------------------------------------------------------------------------
set out $::env(REPORTS_DIR)
foreach corner {slow fast} {
  puts "final $corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  puts "final $corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/ttc_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/ttc_final_hold.rpt
report_clock_skew -digits 1 > $out/ttc_final_skew.rpt

# ------------------------------------------------------------------------------
# Macro clock lead
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(TTC_SDC_FILE)
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 1 [get_pins [$inst getName]/clk] }
    if {[regexp {\(clk \^\) r +([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts [format "macro %s %s: clock %.1f ps ahead of the registers' mean %.1f ps" \
        [$inst getName] $corner [expr {$mean - ($early + $late) / 2}] $mean]
    }
  }
}
