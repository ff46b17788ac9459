# ==============================================================================
# picture_routed.tcl  Picture of a routed partition
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# The supply wires would hide the signal routes, so they are dropped in this
# session. Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

save_image -resolution 0.08 $::env(TTC_PICTURE)
