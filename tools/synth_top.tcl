# ==============================================================================
# synth_top.tcl  Top synthesis with gatesyn, partitions as black boxes
# ==============================================================================

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASR*}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ------------------------------------------------------------------------------
# Read and constrain
# ------------------------------------------------------------------------------
# The partitions are laid out on their own, so only their port lists are
# read here, and the netlist instantiates them as cells.
set boxes {}
foreach partition $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $partition
}
read_rtl -top ttc {*}$boxes {*}$::env(SYNTH_SOURCES)
link_design

set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Synthesize and write
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                         > $out_dir/results.txt
report_cell_usage                      > $out_dir/cells.txt
report_estimate -path_count 20         > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
write_netlist $out_dir/ttc.v
