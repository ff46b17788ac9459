# =============================================================================
# picture.tcl  Picture of the placed or routed top
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# The placed layout unless another DEF is named
set layout $::env(RESULTS_DIR)/3_place.def
if {[info exists ::env(TTC_PICTURE_DEF)]} {
  set layout $::env(TTC_PICTURE_DEF)
}
read_def $layout

# The supply wires hide the cells and are dropped in this session only.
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

# Cells are drawn only when a row is a few pixels high, so the picture is
# saved at 0.09 um a pixel and made smaller afterwards.
save_image -resolution 0.09 $::env(TTC_PICTURE)
