# =============================================================================
# view_clock_load.awk  Partition clock pin load for the top's tree
# =============================================================================

# A view written before the partition has its clock tree puts every
# register's clock pin on clk (about 4.8 pF in a bank). Capacitances of the
# clk pin above 100 fF are replaced by the input of the tree's root buffer,
# which a routed view shows by itself.
/pin\("clk"\)/ {
  clock_pin = 1
}
clock_pin && /timing\(\)/ {
  clock_pin = 0
}
clock_pin && /capacitance/ {
  rest = $0
  line = ""
  while (match(rest, /[0-9]+\.[0-9]+/)) {
    value = substr(rest, RSTART, RLENGTH)
    if (value + 0 > 100) {
      value = root_load
    }
    line = line substr(rest, 1, RSTART - 1) value
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}
{
  print
}
