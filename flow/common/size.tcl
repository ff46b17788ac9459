# ==============================================================================
# size.tcl  Partition outline from the synthesized area
# ==============================================================================

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------
# Each flop grows by the scan swap (DFFHQNxN to SDFHxN), so that the placed
# partition, not the netlist, comes out at the target utilization.
set cell_area  0.0
set macro_area 0.0
set widest     0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set widest [expr {max($widest, [$master getWidth] / double($dbu))}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQNx* [$master getName]]} {
    incr flops
  }
}

set swap_area [expr {$flops * 0.27 * 0.27}]
set core_area [expr {($cell_area + $swap_area + $macro_area) / $::env(TTC_UTILIZATION)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The height is shared by every partition in the row. The width is rounded up
# to whole sites and the core keeps a margin of whole rows and sites.
set height $::env(TTC_HEIGHT_UM)
set margin $::env(TTC_MARGIN_UM)
set site   0.054
set width  [expr {ceil($core_area / $height / $site) * $site}]

# The logic column between the two macro columns keeps at least 20 um.
set width  [expr {max($width, ceil((2 * $widest + 20.0) / $site) * $site)}]

# The outline never exceeds the partition's area limit. Logic added after
# the RTL freeze then raises the utilization above the target instead.
set die_limit $::env(TTC_DIE_AREA_LIMIT_UM2)
set width_limit [expr {floor(($die_limit / ($height + 2 * $margin) - 2 * $margin) / $site) * $site}]
if {$width > $width_limit} {
  puts "size: width [format %.3f $width] um held at [format %.3f $width_limit] um by the area limit"
  set width $width_limit
}

set core_x1 [format %.3f [expr {$margin + $width}]]
set core_y1 [format %.3f [expr {$margin + $height}]]
set die_x1  [format %.3f [expr {2 * $margin + $width}]]
set die_y1  [format %.3f [expr {2 * $margin + $height}]]

set out [open $::env(TTC_SIZE_FILE) w]
puts $out "# cells [format %.1f $cell_area] um2, scan swap [format %.1f $swap_area] um2 ($flops flops), macros [format %.1f $macro_area] um2"
puts $out "export CORE_AREA = $margin $margin $core_x1 $core_y1"
puts $out "export DIE_AREA  = 0 0 $die_x1 $die_y1"
close $out

puts "size: cells [format %.1f $cell_area] um2, swap [format %.1f $swap_area] um2, macros [format %.1f $macro_area] um2"
puts "size: core [format %.3f $width] x $height um, [format %.1f [expr {100.0 * ($cell_area + $swap_area + $macro_area) / ($width * $height)}]]% used"
