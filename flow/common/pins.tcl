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

# ------------------------------------------------------------------------------
# Scan pins
# ------------------------------------------------------------------------------
# Every chain starts and ends near the north edge, and its two pins are
# placed within 5 um of its end registers, so that mode func, which times
# the chain ends against the port budget, sees no long port wire.
proc first_register {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return {}
}

# scan_out is driven through its port buffer or directly
proc last_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

set placed {}
foreach name [lsearch -all -inline -regexp $north {^scan_(in|out)\[}] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} continue
  set register [expr {[string match scan_in* $name] ? [first_register $net] : [last_register $net]}]
  if {$register eq ""} continue
  set box [$register getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set low  [expr {max([$die xMin] / double($dbu) + 1, $x - 5)}]
  set high [expr {min([$die xMax] / double($dbu) - 1, $x + 5)}]
  set_io_pin_constraint -pin_names $name -region top:$low-$high
  lappend placed $name
}
set north [lmap name $north { if {$name in $placed} continue; set name }]

# ------------------------------------------------------------------------------
# Sides
# ------------------------------------------------------------------------------
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
# The top's clock trunk enters at the middle of the north edge.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 2}]-[expr {$middle + 2}]
