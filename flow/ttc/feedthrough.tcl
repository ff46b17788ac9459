# =============================================================================
# feedthrough.tcl  Drivers and wires of the crossing over B2
# =============================================================================

set block [ord::get_db_block]

# The nets keep the default M7 rule. M7 takes only 32 nm and 160 nm widths,
# so a wider wire does not fit the bus, and a rule of double spacing left the
# router short of M7 tracks over B2, where it dropped the rule on 259 nets.

# -----------------------------------------------------------------------------
# Drivers
# -----------------------------------------------------------------------------
# The crossing net cannot be buffered, since B2 lies under it. Its driver is
# strengthened, kept in the south region next to the first stage, and the
# net is closed to buffering, or the repairs put buffers halfway and the
# legalizer moved them to the row end (placed bits up to 500 um long).
set strong {INV INVx6 AND2 AND2x6 BUF BUFx6f}
set group  [$block findGroup feed_south]
set nets   0
foreach pin [get_pins u_feedthrough.out_*/D] {
  set net    [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell   [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  regexp {^([A-Z]+[0-9]*)x[^_]*_ASAP7_75t_(.*)$} $master -> function flavour
  if {[dict exists $strong $function]} {
    replace_cell $cell [dict get $strong $function]_ASAP7_75t_$flavour
    $group addInst [sta::sta_to_db_inst $cell]
  } else {
    puts "ttc feedthrough: [get_full_name $pin] is driven by $master, which is left as it is"
  }
  set_dont_touch $net
  incr nets
}
puts "ttc feedthrough: $nets crossing nets with strong drivers"

# -----------------------------------------------------------------------------
# Stage flops
# -----------------------------------------------------------------------------
# Each stage flop also drives the scan input of its chain neighbour, which
# the move under the pins can take far away. SDFHx1 then took 186 ps to its
# QN, so both stages get the strongest scan flop.
set flops 0
foreach cell [get_cells {u_feedthrough.south_* u_feedthrough.out_*}] {
  set master [get_property $cell ref_name]
  if {![regexp {^SDFHx[0-9]+_ASAP7_75t_(.*)$} $master -> flavour]} continue
  replace_cell $cell SDFHx4_ASAP7_75t_$flavour
  incr flops
}
puts "ttc feedthrough: $flops stage flops sized up"
