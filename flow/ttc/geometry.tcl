# =============================================================================
# geometry.tcl  Partition row, band and die sizes of the top
# =============================================================================

proc ttc_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ttc_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc ttc_snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Partition instances from west to east: B0 B1 root B2 B3
proc ttc_partitions {} {
  set banks {}
  set root {}
  foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
      ttc_bank { lappend banks [list [$inst getName] $inst] }
      ttc_root { set root $inst }
    }
  }
  if {[llength $banks] != 4 || $root eq ""} {
    error "ttc: expected four ttc_bank instances and one ttc_root, found [llength $banks] banks"
  }
  set banks [lmap pair [lsort -index 0 $banks] {lindex $pair 1}]
  return [list [lindex $banks 0] [lindex $banks 1] $root [lindex $banks 2] [lindex $banks 3]]
}

proc ttc_count_pins {master pattern} {
  set count 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [string match $pattern [$term getName]]} {
      incr count
    }
  }
  return $count
}

# Horizontal tracks per micron on the layers that carry the lateral buses
proc ttc_lateral_tracks {} {
  set tech [ord::get_db_tech]
  set tracks 0.0
  foreach name {M4 M6} {
    set tracks [expr {$tracks + 1.0 / [ttc_um [[$tech findLayer $name] getPitch]]}]
  }
  return $tracks
}

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
# Returns a dict of the derived sizes in microns. The die follows from the
# partition outlines, the channels and the two bands, whose heights come from
# the wires that cross the busiest cut of each band.
proc ttc_geometry {} {
  set row_height 0.27
  set x_grid     1.728
  set margin     2.16

  set partitions [ttc_partitions]
  set bank [[lindex $partitions 0] getMaster]

  # Bus widths from the bank abstract
  set beat_bits    [ttc_count_pins $bank mq_data*]
  set line_columns [expr {$beat_bits / 64}]
  set line_control [expr {[ttc_count_pins $bank mq_*] + [ttc_count_pins $bank mf_*] - 2 * $beat_bits}]
  set lookup_bits  [expr {[ttc_count_pins $bank lk_*] - [ttc_count_pins $bank lk_credit]}]
  set bank_signals [ttc_count_pins $bank *]
  set bank_north   [expr {$bank_signals - $beat_bits * 2 - $line_control - $lookup_bits - 2}]

  # Band heights from the cut between B1 and the root. The south band carries
  # the chained write-back bus, the fill broadcast and two banks' headers, the
  # north band the lookup broadcast and two banks' returns.
  set capacity [expr {[ttc_lateral_tracks] * $::env(TTC_ROUTE_SHARE)}]
  set south_wires [expr {2 * $beat_bits + 2 * $line_control}]
  set north_wires [expr {$lookup_bits + 2 * $bank_north}]
  set south [ttc_snap_up [expr {$south_wires / $capacity}] $row_height]
  set north [ttc_snap_up [expr {max($north_wires / $capacity, $::env(TTC_NORTH_BAND_MIN))}] $row_height]

  # Partition row
  set channel $::env(TTC_CHANNEL_UM)
  set row_width 0.0
  set part_height 0.0
  foreach inst $partitions {
    set master [$inst getMaster]
    set row_width [expr {$row_width + [ttc_um [$master getWidth]]}]
    set part_height [expr {max($part_height, [ttc_um [$master getHeight]])}]
  }
  set row_width [expr {$row_width + 4 * $channel}]

  # Die, widened at both ends toward the aspect ratio
  set die_height [ttc_snap_up [expr {2 * $margin + $south + $part_height + $north}] $row_height]
  set target_width [expr {$::env(TTC_ASPECT_RATIO) * $die_height}]
  set end [expr {max($channel, ($target_width - $row_width) / 2.0 - $margin)}]
  set end [ttc_snap $end $x_grid]
  set die_width [ttc_snap_up [expr {2 * $margin + 2 * $end + $row_width}] $x_grid]

  return [dict create \
    margin       $margin \
    x_grid       $x_grid \
    channel      $channel \
    line_columns $line_columns \
    south_wires  $south_wires \
    north_wires  $north_wires \
    south        $south \
    north        $north \
    end          $end \
    row_width    $row_width \
    part_height  $part_height \
    die_width    $die_width \
    die_height   $die_height]
}

# -----------------------------------------------------------------------------
# M8 tracks on the partition pin rows
# -----------------------------------------------------------------------------
# The partitions' M6 pins come in pairs, VSS under VDD, one pair every pitch.
# A VDD strap rests on the lower edge of a VDD pin and a VSS strap on the
# upper edge of the VSS pin one pair higher, so that each covers the stacks
# of its own pin row and stays off the other net's stacks beside it. Returns
# the pitch, the spacing, and the offset of the first VDD strap's centre
# from the core's lower edge, in microns, as add_pdn_stripe takes them.
proc ttc_m8_tracks {width} {
  set block [ord::get_db_block]
  set inst [lindex [ttc_partitions] 0]
  if {[$inst getOrient] ne "R0"} {
    error "ttc: partition [$inst getName] is not placed R0"
  }
  set origin_y [lindex [$inst getLocation] 1]
  set rows [dict create VDD {} VSS {}]
  foreach iterm [$inst getITerms] {
    set net [[$iterm getMTerm] getName]
    if {$net ni {VDD VSS}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          dict lappend rows $net [list [ttc_um [expr {$origin_y + [$box yMin]}]] \
            [ttc_um [expr {$origin_y + [$box yMax]}]]]
        }
      }
    }
  }
  set vdd [lsort -real -unique -index 0 [dict get $rows VDD]]
  set vss [lsort -real -unique -index 0 [dict get $rows VSS]]
  set pair_pitch [expr {[lindex $vdd 1 0] - [lindex $vdd 0 0]}]
  set vdd_bottom [lindex $vdd 0 0]
  set vss_top {}
  foreach row $vss {
    if {[lindex $row 1] - $width >= $vdd_bottom + $width} {
      set vss_top [lindex $row 1]
      break
    }
  }
  if {$vss_top eq ""} {
    error "ttc: no VSS pin row above [format %.3f $vdd_bottom] um for an M8 strap"
  }
  set pitch   [expr {2 * $pair_pitch}]
  set spacing [expr {$vss_top - $width - $vdd_bottom - $width}]
  set offset  [expr {fmod($vdd_bottom + $width / 2.0 - [ttc_um [[$block getCoreArea] yMin]], $pitch)}]
  return [list $pitch $spacing $offset]
}
