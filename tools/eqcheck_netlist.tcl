# ==============================================================================
# eqcheck_netlist.tcl  Layout netlist for equivalence, written by laypnr
# ==============================================================================

read_db $::env(EQCHECK_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Physical-only cells
# ------------------------------------------------------------------------------
# Taps, fill, decaps and antenna diodes are found as masters without a
# signal output.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} {
        incr outputs
      }
    }
    if {!$outputs} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQCHECK_FULL)

# ------------------------------------------------------------------------------
# Compared copy
# ------------------------------------------------------------------------------
# The chain ends take the place of the RTL's tied scan_out, so the compared
# copy has no scan_out ports. The database itself is not written back.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells $physical $::env(EQCHECK_COMPARED)
