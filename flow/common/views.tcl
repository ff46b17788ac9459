# ==============================================================================
# views.tcl  Partition abstract and timing view of one corner
# ==============================================================================

set design $::env(DESIGN_NAME)
set corner $::env(TTC_VIEW_CORNER)
set out    $::env(TTC_VIEW_DIR)
file mkdir $out

# ------------------------------------------------------------------------------
# Load one corner
# ------------------------------------------------------------------------------
# Only this corner's libraries are read. With both loaded, the fast model
# takes the slow clock-to-output and hides hold misses at the top.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(TTC_VIEW_SOURCE).odb

# The SDC leaves out the driving cells of the inputs in this session, since
# the model would otherwise count the clock port's driver into every arc.
set ::env(TTC_VIEW) 1
read_sdc $::env(TTC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
