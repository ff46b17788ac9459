# ==============================================================================
# pins.tcl  Partition pin sides
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Sort ports by side
# ------------------------------------------------------------------------------
# The line port (mq_, mf_) faces the DRAM port in the south band. Everything
# else comes from the north band: lookups, responses, clears, credits, reset,
# control and ECC from the crossbar and the register port, and scan from the
# top's chain wiring, which runs along the same band.
set south {}
set north {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {$name eq "clk"} continue
  if {[regexp {^(mq|mf)_} $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}

set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
# The top's clock trunk enters at the middle of the north edge.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 2}]-[expr {$middle + 2}]
