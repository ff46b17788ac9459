# =============================================================================
# channel_grid.tcl  M8 bridges and M5 stacks for the channel rows
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set m8      [$tech findLayer M8]
set clear   [expr {round(0.2 * $dbu)}]
set reach   [expr {round(30.0 * $dbu)}]

# -----------------------------------------------------------------------------
# Channels that hold rows
# -----------------------------------------------------------------------------
set channels {}
set partitions [ttc_partitions]
set row_bottom [[[lindex $partitions 0] getBBox] yMin]
set row_top    [[[lindex $partitions 0] getBBox] yMax]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set west_edge [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax]
  set east_edge [[[lindex $partitions $index] getBBox] xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge} {
      lappend channels [list $west_edge $east_edge]
      break
    }
  }
}

# -----------------------------------------------------------------------------
# Bump columns
# -----------------------------------------------------------------------------
set bump_x [dict create VDD {} VSS {}]
set bump_file [open $::env(RESULTS_DIR)/ttc_bumps.txt]
while {[gets $bump_file line] >= 0} {
  lassign $line net layer x y
  dict lappend bump_x $net [expr {round($x * $dbu)}]
}
close $bump_file

# -----------------------------------------------------------------------------
# Supply shapes near the channels
# -----------------------------------------------------------------------------
# Each entry: net, layer, xMin yMin xMax yMax and kind, on M5 to M9. Vias
# enter as their layer boxes.
proc near_channel {channels reach x_min x_max} {
  foreach channel $channels {
    lassign $channel west east
    if {$x_max >= $west - $reach && $x_min <= $east + $reach} {
      return 1
    }
  }
  return 0
}

set shapes {}
set ::ttc_stack_parts [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![near_channel $channels $reach [$wire xMin] [$wire xMax]]} {
        continue
      }
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[lsearch {M5 M6 M7} [[$via getBottomLayer] getName]] >= 0} {
          dict lappend ::ttc_stack_parts $net [list via $via {*}[$wire getViaXY]]
        }
        foreach box [$wire getViaBoxes] {
          if {[lsearch {M5 V5 M6 V6 M7 V7 M8 M9 V8} [[$box getTechLayer] getName]] < 0} {
            continue
          }
          lappend shapes [list $net [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] via]
        }
      } elseif {[lsearch {M5 M6 M7 M8 M9} [[$wire getTechLayer] getName]] >= 0} {
        if {[$wire getWireShapeType] eq "DRCFILL"} {
          dict lappend ::ttc_stack_parts $net [list fill [$wire getTechLayer] \
            [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}] \
            [expr {[$wire xMax] - [$wire xMin]}] [expr {[$wire yMax] - [$wire yMin]}]]
        }
        lappend shapes [list $net [[$wire getTechLayer] getName] \
          [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] wire]
      }
    }
  }
}

proc shapes_in {shapes layer x_min y_min x_max y_max {net ""}} {
  set found {}
  foreach shape $shapes {
    lassign $shape shape_net shape_layer sx0 sy0 sx1 sy1
    if {$shape_layer ne $layer || ($net ne "" && $shape_net ne $net)} {
      continue
    }
    if {$sx1 > $x_min && $sx0 < $x_max && $sy1 > $y_min && $sy0 < $y_max} {
      lappend found $shape
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Bridge outline
# -----------------------------------------------------------------------------
# Boxes of one bridge from x0 to x1 along a track from y0 to y1, or an empty
# list where no bridge fits. Two kinds of partition stack pad stand on the
# tracks over the partitions, and both are dealt with here.
#
# A pad of the same net that the track covers only in part would leave an
# M8 edge of a few nm (rule M8.L.1), so the bridge takes in the whole pad,
# and where a pad stands out by less than the minimum edge, the bulge is
# drawn that far out.
#
# A pad of the other net would short the track. The bridge narrows to the
# wider free part of the track beside it, with the clearance all round,
# so that these tracks are bridged too.
proc bridge_boxes {shapes net x0 y0 x1 y1 clear step} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set near [expr {2 * $step}]

  # Same-net pads across the track edges
  set pads {}
  foreach shape [shapes_in $shapes M8 $x0 [expr {$y0 - $near}] $x1 [expr {$y1 + $near}] $net] {
    lassign $shape - - sx0 sy0 sx1 sy1
    if {$sy0 < $y0 || $sy1 > $y1} {
      lappend pads [list $sx0 $sy0 $sx1 $sy1]
    }
  }
  set bulges {}
  foreach cluster [x_clusters $pads $step] {
    lassign $cluster bx0 by0 bx1 by1
    if {$by0 < $y0} {
      set by0 [expr {min($by0, $y0 - $step)}]
    } else {
      set by0 $y0
    }
    if {$by1 > $y1} {
      set by1 [expr {max($by1, $y1 + $step)}]
    } else {
      set by1 $y1
    }
    set x0 [expr {min($x0, $bx0)}]
    set x1 [expr {max($x1, $bx1)}]
    if {$bx0 - $x0 < $step} { set bx0 $x0 }
    if {$x1 - $bx1 < $step} { set bx1 $x1 }
    lappend bulges [list $bx0 $by0 $bx1 $by1]
  }

  # Other-net shapes near the track or a bulge
  set obstacles {}
  foreach shape [shapes_in $shapes M8 [expr {$x0 - $clear}] [expr {$y0 - $clear}] \
      [expr {$x1 + $clear}] [expr {$y1 + $clear}] $other] {
    lassign $shape - - ox0 oy0 ox1 oy1
    lappend obstacles [list $ox0 $oy0 $ox1 $oy1]
  }
  foreach bulge $bulges {
    lassign $bulge bx0 by0 bx1 by1
    if {[llength [shapes_in $shapes M8 [expr {$bx0 - $clear}] [expr {$by0 - $clear}] \
          [expr {$bx1 + $clear}] [expr {$by1 + $clear}] $other]] > 0} {
      return {}
    }
  }

  # Necks beside the other net's pads
  set necks {}
  foreach cluster [x_clusters $obstacles $clear] {
    lassign $cluster - - - - members
    set nx0 [expr {max($x0, [lindex $cluster 0] - $clear)}]
    set nx1 [expr {min($x1, [lindex $cluster 2] + $clear)}]
    set span [free_span $members $y0 $y1 $clear $step]
    if {$span eq ""} {
      return {}
    }
    if {$nx0 - $x0 < $step} { set nx0 $x0 }
    if {$x1 - $nx1 < $step} { set nx1 $x1 }
    foreach bulge $bulges {
      if {[lindex $bulge 2] > $nx0 - $step && [lindex $bulge 0] < $nx1 + $step} {
        return {}
      }
    }
    lappend necks [list $nx0 [lindex $span 0] $nx1 [lindex $span 1]]
  }

  # Full-width pieces between the necks
  set boxes {}
  set from $x0
  foreach neck [lsort -integer -index 0 $necks] {
    lassign $neck nx0 ny0 nx1 ny1
    if {$nx0 > $from} {
      lappend boxes [list $from $y0 $nx0 $y1]
    }
    lappend boxes $neck
    set from $nx1
  }
  if {$from < $x1} {
    lappend boxes [list $from $y0 $x1 $y1]
  }
  return [list $boxes $bulges $necks]
}

# Boxes grouped where they overlap in x, each group as its bounding box and
# its members
proc x_clusters {boxes gap} {
  set clusters {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 y0 x1 y1
    set last [lindex $clusters end]
    if {$last ne "" && $x0 <= [lindex $last 2] + 2 * $gap} {
      lassign $last lx0 ly0 lx1 ly1 members
      lset clusters end [list $lx0 [expr {min($ly0, $y0)}] [expr {max($lx1, $x1)}] \
        [expr {max($ly1, $y1)}] [concat $members [list $box]]]
    } else {
      lappend clusters [list $x0 $y0 $x1 $y1 [list $box]]
    }
  }
  return $clusters
}

# Widest part of the track that stays clear of every box, with its edges
# either on the track's own or at least one minimum edge inside them
proc free_span {boxes y0 y1 clear step} {
  set cuts [list [list $y0 $y0]]
  foreach box $boxes {
    lappend cuts [list [expr {[lindex $box 1] - $clear}] [expr {[lindex $box 3] + $clear}]]
  }
  lappend cuts [list $y1 $y1]
  set cuts [lsort -integer -index 0 $cuts]
  set best {}
  set top $y0
  foreach cut $cuts {
    lassign $cut low high
    set span_low [expr {max($top, $y0)}]
    set span_high [expr {min($low, $y1)}]
    if {$span_low > $y0 && $span_low - $y0 < $step} { set span_low [expr {$y0 + $step}] }
    if {$span_high < $y1 && $y1 - $span_high < $step} { set span_high [expr {$y1 - $step}] }
    if {$span_high - $span_low > 0 && ($best eq "" || $span_high - $span_low > [lindex $best 1] - [lindex $best 0])} {
      set best [list $span_low $span_high]
    }
    set top [expr {max($top, $high)}]
  }
  if {$best eq "" || [lindex $best 1] - [lindex $best 0] < round(0.4 * [[ord::get_db_block] getDbUnitsPerMicron])} {
    return {}
  }
  return $best
}

# -----------------------------------------------------------------------------
# Stacks in the channels
# -----------------------------------------------------------------------------
# The grid builder joins each channel track to a single M5 strap by one stack
# of two cuts a layer, too few for the current of the feedthrough repeaters
# that cluster under their pins. Its stack is repeated at the rail pitch
# along the track and at every M5 strap of the net that the bridge crosses.
# The copies stand 0.27 um apart, so two M6 tracks pass between them.
proc channel_stacks {block shapes net swire y0 y1 straps necks} {
  set dbu   [$block getDbUnitsPerMicron]
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set pitch [expr {round(0.27 * $dbu)}]
  set reach [expr {round(0.6 * $dbu)}]
  set near  [expr {round(0.1 * $dbu)}]

  # The grid builder's own stack on this track
  set origin {}
  foreach part [dict get $::ttc_stack_parts $net] {
    lassign $part kind master x y
    if {$kind eq "via" && [string match via7_8_* [$master getName]] && $y > $y0 && $y < $y1
        && [llength [shapes_in $shapes M5 [expr {$x - $near}] $y [expr {$x + $near}] [expr {$y + $near}] $net]] > 0} {
      set origin [list $x $y]
      break
    }
  }
  if {$origin eq ""} {
    return 0
  }
  lassign $origin origin_x origin_y
  set parts {}
  foreach part [dict get $::ttc_stack_parts $net] {
    lassign $part kind master x y
    if {abs($x - $origin_x) < $near && abs($y - $origin_y) < $near} {
      lappend parts [list $kind $master [expr {$x - $origin_x}] [expr {$y - $origin_y}] {*}[lrange $part 4 end]]
    }
  }

  # Copies at each strap and rail pitch, clear of the other net and the necks
  set added 0
  foreach strap $straps {
    set x [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
    for {set offset [expr {-$reach / $pitch * $pitch}]} {$offset <= $reach} {incr offset $pitch} {
      set y [expr {$origin_y + $offset}]
      if {abs($x - $origin_x) < $near && $offset == 0} {
        continue
      }
      if {$y - $near < $y0 || $y + $near > $y1} {
        continue
      }
      set blocked 0
      foreach layer {M6 M7} {
        if {[llength [shapes_in $shapes $layer [expr {$x - $near}] [expr {$y - 2 * $near}] \
              [expr {$x + $near}] [expr {$y + 2 * $near}] $other]] > 0} {
          set blocked 1
        }
      }
      foreach neck $necks {
        if {[lindex $neck 2] > $x - $near && [lindex $neck 0] < $x + $near} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      foreach part $parts {
        if {[lindex $part 0] eq "via"} {
          lassign $part - via dx dy
          if {[[$via getTopLayer] getName] eq "M8"} {
            set via [short_m8_via $block $via]
          }
          odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
        } else {
          lassign $part - layer dx dy width height
          odb::dbSBox_create $swire $layer [expr {$x + $dx - $width / 2}] [expr {$y + $dy - $height / 2}] \
            [expr {$x + $dx + $width / 2}] [expr {$y + $dy + $height / 2}] DRCFILL
        }
      }
      incr added
    }
  }
  return $added
}

# The grid builder's via onto M8 with its M8 pad cut to 0.4 um along the
# track, so that a copy up to 0.6 um off the track's centre stays inside it
proc short_m8_via {block via} {
  set name [string map {_1600_ _400_} [$via getName]]
  set short [$block findVia $name]
  if {$short ne "NULL"} {
    return $short
  }
  set params [$via getViaParams]
  set cuts [expr {[$params getNumCutRows] * [$params getYCutSize]
                  + ([$params getNumCutRows] - 1) * [$params getYCutSpacing]}]
  $params setYTopEnclosure [expr {(round(0.4 * [$block getDbUnitsPerMicron]) - $cuts) / 2}]
  set short [odb::dbVia_create $block $name]
  $short setViaGenerateRule [$via getViaGenerateRule]
  $short setViaParams $params
  return $short
}

# -----------------------------------------------------------------------------
# Bridges
# -----------------------------------------------------------------------------
# Each M8 piece in a channel is stretched along its own track across the
# channel and to the nearest M9 strap of its net that carries bumps, and
# joined to it by a via where no stack of the partitions stands. The outline
# keeps clear of the other net's stack pads, so that no stack of the
# partitions is lost.
set bridge_via [$block findVia via8_9_1600_1600_14_14_114_114]
if {$bridge_via eq "NULL"} {
  error "ttc: no 1.6 x 1.6 um via from M8 to M9 in the grid"
}
# Shortest M8 edge that the bridges draw: the rule's 40 nm with a margin
set step [expr {round(0.05 * $dbu)}]

# Cut array of the bridge via, from its centre
set via_reach 0
foreach box [$bridge_via getBoxes] {
  if {[[$box getTechLayer] getName] eq "V8"} {
    set via_reach [expr {max($via_reach, abs([$box xMin]), abs([$box xMax]), abs([$box yMin]), abs([$box yMax]))}]
  }
}
set cut_clear [expr {$via_reach + 2 * $step}]

set counts [dict create]
foreach channel $channels {
  lassign $channel west east
  set middle [expr {($west + $east) / 2}]

  foreach net {VDD VSS} {
    # Nearest bumped M9 strap of this net
    set target {}
    set best -1
    foreach shape [shapes_in $shapes M9 [expr {$west - $reach}] 0 [expr {$east + $reach}] [[$block getDieArea] yMax] $net] {
      lassign $shape - - sx0 sy0 sx1 sy1 kind
      if {$kind ne "wire" || $sx1 - $sx0 < round(1.6 * $dbu)} {
        continue
      }
      set bumped 0
      foreach x [dict get $bump_x $net] {
        if {$x >= $sx0 && $x <= $sx1} {
          set bumped 1
        }
      }
      set distance [expr {abs(($sx0 + $sx1) / 2 - $middle)}]
      if {$bumped && ($best < 0 || $distance < $best)} {
        set best $distance
        set target [list $sx0 $sx1]
      }
    }
    if {$target eq ""} {
      error "ttc: no bumped M9 strap of $net near the channel at [ttc_um $west] um"
    }
    lassign $target strap_x0 strap_x1

    # M5 straps of this net that run the whole row in the channel
    set m5_straps {}
    foreach shape [shapes_in $shapes M5 $west $row_bottom $east $row_top $net] {
      lassign $shape - - sx0 sy0 sx1 sy1 kind
      if {$kind eq "wire" && $sy0 <= $row_bottom && $sy1 >= $row_top} {
        lappend m5_straps [list $sx0 $sx1]
      }
    }
    set m5_x0 $east
    set m5_x1 $west
    foreach strap $m5_straps {
      set m5_x0 [expr {min($m5_x0, [lindex $strap 0] - $clear)}]
      set m5_x1 [expr {max($m5_x1, [lindex $strap 1] + $clear)}]
    }

    # M8 pieces of this net inside the channel
    foreach piece [shapes_in $shapes M8 $west 0 $east [[$block getDieArea] yMax] $net] {
      lassign $piece - - px0 py0 px1 py1 kind
      if {$kind ne "wire" || $py1 - $py0 < round(1.6 * $dbu) || $px0 < $west || $px1 > $east
          || $py0 < $row_bottom || $py1 > $row_top} {
        continue
      }
      # The partition straps cross the channel on this track, so the piece
      # needs its stacks but no bridge.
      if {$::env(TTC_PARTITION_M8)} {
        set swire [lindex [[$block findNet $net] getSWires] 0]
        set added [channel_stacks $block $shapes $net $swire $py0 $py1 $m5_straps {}]
        dict incr counts "$net stacks added" $added
        continue
      }

      set outline [bridge_boxes $shapes $net [expr {min($px0, $strap_x0, $m5_x0)}] $py0 \
        [expr {max($px1, $strap_x1, $m5_x1)}] $py1 $clear $step]
      if {$outline eq ""} {
        dict incr counts "$net blocked"
        continue
      }
      lassign $outline boxes bulges necks

      # Joined to the strap by the stack cuts inside the bridge, else by a via
      set cuts {}
      foreach box [concat $boxes $bulges] {
        lassign $box bx0 by0 bx1 by1
        lappend cuts {*}[shapes_in $shapes V8 [expr {max($bx0, $strap_x0)}] $by0 \
          [expr {min($bx1, $strap_x1)}] $by1 $net]
      }
      set via_x [expr {($strap_x0 + $strap_x1) / 2}]
      set via_y [expr {($py0 + $py1) / 2}]
      set joint via
      if {[llength $cuts] > 0} {
        set joint stack
      } elseif {[llength [shapes_in $shapes V8 [expr {$via_x - $cut_clear}] [expr {$via_y - $cut_clear}] \
                  [expr {$via_x + $cut_clear}] [expr {$via_y + $cut_clear}]]] > 0} {
        set joint none
      }
      foreach neck $necks {
        lassign $neck nx0 - nx1
        if {($nx1 > $strap_x0 - $clear && $nx0 < $strap_x1 + $clear)
            || ($nx1 > $px0 - $clear && $nx0 < $px1 + $clear)} {
          set joint none
        }
      }
      if {$joint eq "none"} {
        dict incr counts "$net blocked"
        continue
      }

      set swire [lindex [[$block findNet $net] getSWires] 0]
      foreach box [concat $boxes $bulges] {
        odb::dbSBox_create $swire $m8 {*}$box STRIPE
      }
      dict incr counts "$net bridges"
      if {[llength $necks] > 0} {
        dict incr counts "$net necked"
      }
      if {[llength $bulges] > 0} {
        dict incr counts "$net bulged"
      }
      if {$joint eq "via"} {
        odb::dbSBox_create $swire $bridge_via $via_x $via_y STRIPE
        dict incr counts "$net vias"
      } else {
        dict incr counts "$net on stacks"
      }

      set added [channel_stacks $block $shapes $net $swire $py0 $py1 $m5_straps $necks]
      dict incr counts "$net stacks added" $added
    }
  }
}

dict for {key count} $counts {
  puts "Channel grid: $key $count"
}

if {$::env(TTC_PARTITION_M8)} {
  source [file join [file dirname [info script]] partition_grid.tcl]
}
