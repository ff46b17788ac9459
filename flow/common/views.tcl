# ==============================================================================
# views.tcl  Partition abstract and timing view of one corner
# ==============================================================================

set design $::env(DESIGN_NAME)
set corner $::env(TTC_VIEW_CORNER)
set source $::env(TTC_VIEW_SOURCE)
set out    $::env(TTC_VIEW_DIR)
file mkdir $out

# ------------------------------------------------------------------------------
# Constraints without input drivers
# ------------------------------------------------------------------------------
# The model would count the clock port's driving cell into every arc, so the
# view is written from a copy of the constraints without set_driving_cell.
set view_sdc $out/${design}_view_$corner.sdc
set input [open $::env(TTC_SDC_FILE)]
set output [open $view_sdc w]
foreach line [split [read $input] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $output $line
  }
}
close $input
close $output

# ------------------------------------------------------------------------------
# Load one corner
# ------------------------------------------------------------------------------
# Only this corner's libraries are read. With both loaded, the fast model
# takes the slow clock-to-output and hides hold misses at the top.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$source.odb

# A routed partition is timed on its extracted wires and its built tree, so
# the view carries the insertion delay that the top must balance.
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [file exists $::env(RESULTS_DIR)/$source.spef]
if {$routed} {
  read_spef $::env(RESULTS_DIR)/$source.spef
}
set ::clock_tree_built $routed
set ::env(TTC_VIEW) 1
read_sdc $view_sdc
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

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
