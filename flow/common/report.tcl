# ==============================================================================
# report.tcl  Timing, area and congestion of a placed partition
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set out   $::env(REPORTS_DIR)

# ------------------------------------------------------------------------------
# Cells and thresholds
# ------------------------------------------------------------------------------
set cells 0
set slvt  0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]]} { incr flops }
}
puts "figure cells $cells"
puts "figure scan_flops $flops"
puts "figure slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
report_design_area

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/ttc_setup.rpt
report_checks -path_delay max -group_path_count 300 -format end > $out/ttc_setup_ends.rpt

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $out/ttc_congestion.rpt

# ------------------------------------------------------------------------------
# Layout for other tools
# ------------------------------------------------------------------------------
write_def $::env(RESULTS_DIR)/3_place.def
