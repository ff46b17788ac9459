# =============================================================================
# global_route.tcl  Layer capacities and clock layers before global routing
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# M7 capacity
# -----------------------------------------------------------------------------
# Over the partition row M7 carries only straight crossing wires, and a
# gcell column there has about nine M7 tracks, some of them closed by the
# grid's via pads. The stock reserve of 25% left one track where two were
# free, in the columns where the feedthrough pins hold two bits, and the
# router counted every gcell edge up such a column as over capacity. M7
# has no cell pins at the top, so it is taken at its full capacity.
set_global_routing_layer_adjustment M7 0.0

# -----------------------------------------------------------------------------
# Clock trunks
# -----------------------------------------------------------------------------
# The trunk nets, which carry the wide spacing rule, run on M6 and M7.
set trunks 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
  incr trunks
}
puts "ttc clock trunk nets on M6 and M7: $trunks"
