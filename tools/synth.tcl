# ==============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ==============================================================================

set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Standard cells first, since the first library sets the units (ps, fF).
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# DFFHQx4 has no scan twin, and the scan flops themselves are swapped in
# during layout. Clock gates are only those that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASR*}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
# Registers keep their names and polarity, so that equivalence and the
# sign-off register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Threshold mix
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ------------------------------------------------------------------------------
# Read and constrain
# ------------------------------------------------------------------------------
read_rtl -top $design {*}$::env(SYNTH_SOURCES)
link_design

# Always-enabled clock gates would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Synthesize and write
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                        > $out_dir/results.txt
report_cell_usage                     > $out_dir/cells.txt
report_estimate -path_count 20        > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
write_netlist $out_dir/$design.v
