# ==============================================================================
# post_place.tcl  Setup repair on the legal placement
# ==============================================================================

# Repair now, on wires estimated from placement, so that the placed timing
# already shows what the RTL must still fix before the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
