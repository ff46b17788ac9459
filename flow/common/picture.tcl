# ==============================================================================
# picture.tcl  Picture of a placed partition
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Display controls need the GUI, which cannot save here, so the supply wires
# and pins are dropped in this session to let the cells show. Nothing is
# written back.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Cells are drawn only when a row is at least a few pixels high.
save_image -resolution 0.08 $::env(TTC_PICTURE)
