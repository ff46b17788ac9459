# =============================================================================
# partitions.tcl  Partition row B0 B1 root B2 B3 and its channels
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [ttc_geometry]
dict with geometry {}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lly [ttc_um [$core yMin]]

# -----------------------------------------------------------------------------
# Row
# -----------------------------------------------------------------------------
# Every partition stands on the south band with its line port facing south.
# The row is centred on the die, under the clock pin.
#
# All five are placed R0. A bank's edge pins lie on its M3 and M5 tracks,
# whose offsets are a quarter of their pitches (0.009 of 0.036 um and 0.012
# of 0.048 um). Mirrored, the M3 pins fall half a track off the top's grid
# wherever the M5 pins are on it, and the router found no access to the
# 818 M3 pins of the west pair.
set x [expr {([ttc_um [$core xMin]] + [ttc_um [$core xMax]] - $row_width) / 2.0}]
set y [expr {$core_lly + $south}]
set orientations {R0 R0 R0 R0 R0}

foreach inst [ttc_partitions] orientation $orientations {
  set x [ttc_snap $x $x_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + [ttc_um [[$inst getMaster] getWidth]] + $channel}]
}

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
# Channels carry wires only. The tap step drops their short rows, which
# would get no well tap.
set partitions [ttc_partitions]
for {set i 0} {$i < 4} {incr i} {
  set west [[lindex $partitions $i] getBBox]
  set east [[lindex $partitions [expr {$i + 1}]] getBBox]
  set gap [ttc_um [expr {[$east xMin] - [$west xMax]}]]
  if {$gap > 12.0} {
    error [format "ttc: channel %d is %.3f um wide, above 12 um" $i $gap]
  }
  puts [format "ttc channel %d: %.3f um" $i $gap]
}
