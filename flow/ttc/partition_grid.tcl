# =============================================================================
# partition_grid.tcl  M8 straps across the partition row
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m8    [$tech findLayer M8]
set width [expr {round(1.6 * $dbu)}]

set partitions [ttc_partitions]
set row_x0 [[$block getDieArea] xMin]
set row_x1 [[$block getDieArea] xMax]
set row_y0 [[[lindex $partitions 0] getBBox] yMin]
set row_y1 [[[lindex $partitions 0] getBBox] yMax]

# -----------------------------------------------------------------------------
# Supply shapes on M8 and M9, and cuts of V8
# -----------------------------------------------------------------------------
set m8_shapes {}
set m9_straps [dict create VDD {} VSS {}]
set v8_cuts   [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        foreach box [$wire getViaBoxes] {
          switch [[$box getTechLayer] getName] {
            M8 { lappend m8_shapes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            V8 { dict lappend v8_cuts $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
          }
        }
        continue
      }
      switch [[$wire getTechLayer] getName] {
        M8 {
          lappend m8_shapes [list $net [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
        M9 {
          if {[$wire xMax] - [$wire xMin] >= $width && [$wire yMin] <= $row_y0 && [$wire yMax] >= $row_y1} {
            dict lappend m9_straps $net [list [$wire xMin] [$wire xMax]]
          }
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Straps
# -----------------------------------------------------------------------------
# The tracks are those of the core grid's M8 straps, which pdn.tcl put on the
# partitions' pin rows. Each strap runs across the die and takes in the
# pieces of its track in the channels and at both ends of the row, so that
# the outer edges of B0 and B3 reach the bumped straps beyond them.
lassign [ttc_m8_tracks 1.6] pitch spacing offset
set pitch   [expr {round($pitch * $dbu)}]
set first   [expr {[[$block getCoreArea] yMin] + round($offset * $dbu) - $width / 2}]
set shift   [expr {$width + round($spacing * $dbu)}]
set clear   [expr {round(0.04 * $dbu)}]

set straps {}
for {set y $first} {$y + $shift + $width <= $row_y1 + $pitch} {incr y $pitch} {
  foreach {net y0} [list VDD $y VSS [expr {$y + $shift}]] {
    if {$y0 >= $row_y0 && $y0 + $width <= $row_y1} {
      lappend straps [list $net $y0 [expr {$y0 + $width}]]
    }
  }
}

# A shape of the other net within the minimum spacing would short or break
# the rule, so it stops the step.
foreach strap $straps {
  lassign $strap net y0 y1
  foreach shape $m8_shapes {
    lassign $shape shape_net sx0 sy0 sx1 sy1
    if {$shape_net ne $net && $sx1 > $row_x0 - $clear && $sx0 < $row_x1 + $clear
        && $sy1 > $y0 - $clear && $sy0 < $y1 + $clear} {
      error "ttc: $shape_net M8 at ([ttc_um $sx0] [ttc_um $sy0]) meets the $net strap at [ttc_um $y0] um"
    }
  }
}

foreach strap $straps {
  lassign $strap net y0 y1
  set swire [lindex [[$block findNet $net] getSWires] 0]
  odb::dbSBox_create $swire $m8 $row_x0 $y0 $row_x1 $y1 STRIPE
}

# -----------------------------------------------------------------------------
# Vias to the M9 straps
# -----------------------------------------------------------------------------
# Where a partition stack stands at the crossing, its two rows of V8 cuts
# lie at one edge of the strap. A shorter copy of the grid builder's via
# fills the rest of the crossing, one cut pitch from the stack's cuts.
set full_via [$block findVia via8_9_1600_1600_14_14_114_114]
if {$full_via eq "NULL"} {
  error "ttc: no 1.6 x 1.6 um via from M8 to M9 in the grid"
}
set full_params [$full_via getViaParams]
set cut_size    [$full_params getYCutSize]
set cut_pitch   [expr {$cut_size + [$full_params getYCutSpacing]}]
set enclosure   [$full_params getYBottomEnclosure]

proc partition_m8_via {block full_via rows} {
  set name [string map [list _1600_14_14_ _1600_${rows}_14_] [$full_via getName]]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [$full_via getViaParams]
  $params setNumCutRows $rows
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$full_via getViaGenerateRule]
  $via setViaParams $params
  return $via
}

set counts [dict create]
foreach strap $straps {
  lassign $strap net y0 y1
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach m9 [dict get $m9_straps $net] {
    lassign $m9 x0 x1
    if {$x0 < $row_x0 || $x1 > $row_x1} {
      continue
    }
    set x [expr {($x0 + $x1) / 2}]

    # Cuts already in the crossing
    set low {}
    set high {}
    foreach cut [dict get $v8_cuts $net] {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
        set low  [expr {$low eq "" ? $cy0 : min($low, $cy0)}]
        set high [expr {$high eq "" ? $cy1 : max($high, $cy1)}]
      }
    }
    if {$low eq ""} {
      odb::dbSBox_create $swire $full_via $x [expr {($y0 + $y1) / 2}] STRIPE
      dict incr counts "$net full vias"
      continue
    }

    # Free part of the crossing on the wider side of those cuts
    set below [expr {$low - ($cut_pitch - $cut_size) - $y0 - $enclosure}]
    set above [expr {$y1 - $enclosure - ($high + $cut_pitch - $cut_size)}]
    set span  [expr {max($below, $above)}]
    set rows  [expr {($span - $cut_size) / $cut_pitch + 1}]
    if {$span < $cut_size || $rows < 2} {
      dict incr counts "$net crossings already joined"
      continue
    }
    set height [expr {$cut_size + ($rows - 1) * $cut_pitch}]
    if {$above >= $below} {
      set centre [expr {$high + $cut_pitch - $cut_size + $height / 2}]
    } else {
      set centre [expr {$low - ($cut_pitch - $cut_size) - $height / 2}]
    }
    odb::dbSBox_create $swire [partition_m8_via $block $full_via $rows] $x $centre STRIPE
    dict incr counts "$net vias beside stacks"
  }
  dict incr counts "$net straps"
}

dict for {key count} $counts {
  puts "Partition grid: $key $count"
}
