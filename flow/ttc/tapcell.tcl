# =============================================================================
# tapcell.tcl  Rows, end caps and well taps of the top
# =============================================================================

# Row pieces under 14 um, which are those in the channels, are removed
# because they are too short to hold a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
