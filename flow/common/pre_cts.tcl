# ==============================================================================
# pre_cts.tcl  Clock wire values and macro clock pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock wire estimate
# ------------------------------------------------------------------------------
# The platform prices clock wires at about 51 ohm/um, while the tree runs on
# M4 to M6. M5's values are taken so that the builder does not overbuild it.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, well ahead of
# the registers. Their clock pins are taken off the clock net here and hung on
# an earlier tap of the register tree once it is built (post_cts.tcl).
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set ::ttc_macro_clock_pins {}
foreach pin [$clock_net getITerms] {
  if {![[[$pin getInst] getMaster] isBlock]} continue
  lappend ::ttc_macro_clock_pins [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
  $pin disconnect
}
puts "macro clock pins taken off [$clock_net getName]: [llength $::ttc_macro_clock_pins]"
