# =============================================================================
# pdn.tcl  Top grid on M8 and M9, fed at the bump sites
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Bump sites
# -----------------------------------------------------------------------------
# VDD bumps sit on a square grid centred on the die and VSS bumps on the same
# grid shifted by half a pitch in both directions. A strap pitch of a fifth
# of the bump pitch puts every bump of either net on a strap of its own net.
set bump_pitch  $::env(TTC_BUMP_PITCH_UM)
set strap_pitch [expr {$bump_pitch / 5.0}]
set strap_width 1.6
set centre_x [expr {([ttc_um [$die xMin]] + [ttc_um [$die xMax]]) / 2.0}]
set centre_y [expr {([ttc_um [$die yMin]] + [ttc_um [$die yMax]]) / 2.0}]

# Offsets put the first VDD strap's centre on the bump grid. The grid
# builder takes a strap's offset to its centre line.
proc ttc_strap_offset {centre origin pitch} {
  set offset [expr {fmod($centre - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}
set offset_x [ttc_strap_offset $centre_x [ttc_um [$core xMin]] $strap_pitch]
set offset_y [ttc_strap_offset $centre_y [ttc_um [$core yMin]] $strap_pitch]
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The bands' cells join the grid through M5 straps. M6 and M7 carry no
# straps, so the line buses keep M6 and the top keeps M7 for signals. The
# stacks from M5 to M8 are held to two rows of cuts for the same reason, and
# the M5 straps are twice as dense as in the partitions to make up for it
# (8.8 mV at the worst cell of the bands, against 12.1 mV at 5.4 um).
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# With TTC_PARTITION_M8 the M8 straps follow the partitions' pin rows, so
# that partition_grid.tcl can carry them on across the partitions.
set m8_pitch   $strap_pitch
set m8_spacing $strap_spacing
set m8_offset  $offset_y
if {$::env(TTC_PARTITION_M8)} {
  lassign [ttc_m8_tracks $strap_width] m8_pitch m8_spacing m8_offset
}
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $offset_x -starts_with POWER -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default V6 pitch leaves 34 nm between cuts, where the deck wants 45.
# At 0.078 um the via names also differ from the partitions' VIA56_2_2_66_58,
# whose taller M6 pad the GDS merge put into the top's via cell of that
# name, bending every M6 pad of these stacks.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_columns 2 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# M9 drops onto the partitions' M6 supply pins through stacked vias. M7
# holds only the landing pads of these stacks. Four columns of cuts keep each
# pad to a few M7 tracks, so that the straps do not close the M7 tracks over
# the partitions, which the feedthrough and the cross-row wires need.
#
# The kit's wide-cut rule for 0.288 um M6 sets its V6 bars 34 nm apart and
# makes a 1.254 um M7 pad, above the 0.64 um that M7 allows across its
# direction. With plain cuts at 0.114 um the pad is 0.374 x 0.282 um, and the
# M6 enclosure stays inside the pin.
define_pdn_grid -name partitions -macro -cells {ttc_bank ttc_root} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114 -max_columns 4 \
  -dont_use_vias M7_M6widePWR1p152

# -----------------------------------------------------------------------------
# Feed points for the drop analysis
# -----------------------------------------------------------------------------
# One line per bump: net, layer and centre in microns.
proc ttc_write_bumps {file_name centre_x centre_y pitch die} {
  set out [open $file_name w]
  foreach {net shift} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
    set first_x [expr {$centre_x + $shift - $pitch * floor(($centre_x + $shift - [ttc_um [$die xMin]]) / $pitch)}]
    set first_y [expr {$centre_y + $shift - $pitch * floor(($centre_y + $shift - [ttc_um [$die yMin]]) / $pitch)}]
    for {set x $first_x} {$x < [ttc_um [$die xMax]]} {set x [expr {$x + $pitch}]} {
      for {set y $first_y} {$y < [ttc_um [$die yMax]]} {set y [expr {$y + $pitch}]} {
        puts $out [format "%s M9 %.3f %.3f" $net $x $y]
      }
    }
  }
  close $out
}
ttc_write_bumps $::env(RESULTS_DIR)/ttc_bumps.txt $centre_x $centre_y $bump_pitch $die
