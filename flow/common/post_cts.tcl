# ==============================================================================
# post_cts.tcl  Port budgets against the built tree, then repair
# ==============================================================================

# The budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TTC_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
