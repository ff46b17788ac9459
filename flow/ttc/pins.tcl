# =============================================================================
# pins.tcl  Top pins by edge and interface
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set die_top    [ttc_um [$die yMax]]
set die_bottom [ttc_um [$die yMin]]
set geometry [ttc_geometry]

lassign [ttc_partitions] bank0 bank1 root bank2 bank3

proc ttc_span {inst} {
  set box [$inst getBBox]
  return [list [ttc_um [$box xMin]] [ttc_um [$box xMax]]]
}

proc ttc_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  return $ports
}

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
place_pin -pin_name clk -layer M7 -location [list [expr {[ttc_um [$die xMax]] / 2.0}] $die_top] \
  -force_to_die_boundary

# -----------------------------------------------------------------------------
# Feedthrough over B2
# -----------------------------------------------------------------------------
# Bit i enters on the south edge and leaves on the north edge at the same x,
# so each bit crosses the row on one M7 track. The pitch is the widest whole
# number of M7 tracks that fits the bus within B2.
set m7_pitch [ttc_um [[$tech findLayer M7] getPitch]]
lassign [ttc_span $bank2] b2_west b2_east
set feed_bits [expr {[llength [get_ports rrb_in_data*]] + 1}]
set feed_tracks [expr {int(($b2_east - $b2_west - 2.0) / ($feed_bits * $m7_pitch))}]
if {$feed_tracks < 1} {
  error "ttc: $feed_bits feedthrough bits do not fit over B2"
}
set feed_pitch [expr {$feed_tracks * $m7_pitch}]
set feed_x [expr {($b2_west + $b2_east) / 2.0 - ($feed_bits - 1) * $feed_pitch / 2.0}]
set m7_origin [ttc_um [lindex [[$block findTrackGrid [$tech findLayer M7]] getGridX] 0]]
set feed_x [expr {$m7_origin + [ttc_snap [expr {$feed_x - $m7_origin}] $m7_pitch]}]

set feed_in  [list rrb_in_valid]
set feed_out [list rrb_out_valid]
for {set bit 0} {$bit < $feed_bits - 1} {incr bit} {
  lappend feed_in  "rrb_in_data\[$bit\]"
  lappend feed_out "rrb_out_data\[$bit\]"
}
foreach in_port $feed_in out_port $feed_out {
  place_pin -pin_name $in_port  -layer M7 -location [list $feed_x $die_bottom] -force_to_die_boundary
  place_pin -pin_name $out_port -layer M7 -location [list $feed_x $die_top] -force_to_die_boundary
  set feed_x [expr {$feed_x + $feed_pitch}]
}
puts [format "ttc feedthrough: %d bits over B2 at %.3f um pitch" $feed_bits $feed_pitch]

# -----------------------------------------------------------------------------
# Front end, north over the root
# -----------------------------------------------------------------------------
lassign [ttc_span $root] root_west root_east
set_io_pin_constraint -pin_names [ttc_ports {fe_*}] -region top:$root_west-$root_east

# -----------------------------------------------------------------------------
# DRAM scheduler, south under the root and its channels
# -----------------------------------------------------------------------------
set dram_west [lindex [ttc_span $bank1] 1]
set dram_east [lindex [ttc_span $bank2] 0]
set_io_pin_constraint -pin_names [ttc_ports {dram_*}] -region bottom:$dram_west-$dram_east

# -----------------------------------------------------------------------------
# West edge
# -----------------------------------------------------------------------------
# The register port sits at the west end of the north band, the core reset
# and the scan ports below it.
set band_bottom [expr {$die_top - [dict get $geometry margin] - [dict get $geometry north]}]
set_io_pin_constraint -pin_names [ttc_ports {cfg_clk cfg_rst_n csr_*}] -region left:$band_bottom-$die_top
set_io_pin_constraint -pin_names [ttc_ports {rst_n scan_*}] -region left:$die_bottom-$band_bottom
