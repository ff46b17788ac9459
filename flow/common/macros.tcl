# ==============================================================================
# macros.tcl  Two macro columns with pin edges facing the logic
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Find the macros
# ------------------------------------------------------------------------------
# Data macro g_data[2*way+half], the check macro, and tag macro g_tag[way].
set check {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[regexp {g_data\\?\[(\d+)\\?\]} $name -> index]} {
    set data($index) $inst
  } elseif {[regexp {g_tag\\?\[(\d+)\\?\]} $name -> way]} {
    set tag($way) $inst
  } elseif {[string match *u_check* $name]} {
    set check $inst
  } else {
    utl::error FLW 1 "Macro $name has no place in the partition plan."
  }
}
if {[array size data] != 8 || [array size tag] != 4 || $check eq ""} {
  utl::error FLW 2 "Expected 8 data, 1 check and 4 tag macros."
}

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------
# Ways 0 and 1 and the check macro stand west, ways 2 and 3 east under the tag
# macros. Every way's first half lies in the north part of both columns and
# its second half in the south part, so that the words of one half, which the
# read station selects among the ways, stay on one side of the check macro.
# The kit's macros have every pin on their west edge, so the west column is
# mirrored to face east.
set west [list $data(0) $data(2) $check $data(1) $data(3)]
set east [list $tag(0) $tag(1) $tag(2) $tag(3) $data(4) $data(6) $data(5) $data(7)]

set gap  1.08
set row  0.27
set site 0.054

proc column_height {insts gap dbu} {
  set height [expr {-$gap}]
  foreach inst $insts {
    set height [expr {$height + [[$inst getMaster] getHeight] / double($dbu) + $gap}]
  }
  return $height
}

# Both columns start at one top edge, with the taller one centred.
set tallest [expr {max([column_height $west $gap $dbu], [column_height $east $gap $dbu])}]
set top [expr {$core_y0 + floor(($core_y1 - $core_y0 + $tallest) / 2 / $row) * $row}]

# ------------------------------------------------------------------------------
# Place
# ------------------------------------------------------------------------------
set y $top
foreach inst $west {
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$y - $height}]
  place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY
  $inst setPlacementStatus FIRM
  set y [expr {floor(($y - $gap) / $row) * $row}]
}

set y $top
foreach inst $east {
  set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {floor(($core_x1 - $width) / $site) * $site}]
  set y [expr {$y - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {floor(($y - $gap) / $row) * $row}]
}
