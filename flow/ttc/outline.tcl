# =============================================================================
# outline.tcl  Die and core areas from the partition abstracts
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [ttc_geometry]
dict with geometry {}

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "ttc outline: C %d, south band %d wires %.2f um, north band %d wires %.2f um" \
  $line_columns $south_wires $south $north_wires $north]
puts [format "ttc outline: row %.2f um with %.2f um channels, ends %.2f um, die %.3f x %.3f um (%.2f:1)" \
  $row_width $channel $end $die_width $die_height [expr {$die_width / $die_height}]]
