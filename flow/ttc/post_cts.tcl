# =============================================================================
# post_cts.tcl  Port budgets, clock arrivals and repair after the tree
# =============================================================================

set block [ord::get_db_block]
set out   $::env(REPORTS_DIR)

# Arrival of a clock's rising edge at a pin in one corner, midway between
# early and late as sign-off takes it
proc ttc_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r +(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock nets below a net, through buffers and clock gates
proc ttc_clock_nets {net} {
  set found [list $net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} continue
    if {[string match ICG* [$master getName]] && [[$load getMTerm] getName] ne "CLK"} continue
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[ttc_clock_nets [$output getNet]]
      }
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Budgets
# -----------------------------------------------------------------------------
# Sign-off counts the port budgets from the registers' mean clock arrival,
# which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TTC_SDC_FILE)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Arrivals before repair
# -----------------------------------------------------------------------------
# The port registers must stay within 30 ps, or 5% of the period, of the
# mean arrival at every corner. The partitions' clock pins are reported
# beside the mean.
set port_registers {}
foreach pin [get_fanout -from [all_inputs] -endpoints_only] {
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} continue
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
set port_clock_pins {}
foreach name [lsort -unique $port_registers] {
  if {[string match *DF* [get_property [get_cells $name] ref_name]]} {
    lappend port_clock_pins [get_pins $name/CLK]
  }
}
puts "ttc port registers: [llength $port_clock_pins]"

proc ttc_report_arrivals {port_clock_pins label} {
  foreach corner {slow fast} {
    foreach clock {clk cfg_clk} {
      set mean [mean_clock_arrival $clock $corner]
      set low 1e9
      set high -1e9
      foreach pin $port_clock_pins {
        set arrival [ttc_arrival $pin $clock $corner]
        if {$arrival eq ""} continue
        set low  [expr {min($low, $arrival - $mean)}]
        set high [expr {max($high, $arrival - $mean)}]
      }
      puts [format "ttc %s %s %-7s mean %6.1f ps, port registers %+6.1f to %+6.1f ps" \
        $label $corner $clock $mean $low $high]
    }
    foreach pin [get_pins {u_bank*/clk u_root/clk}] {
      puts [format "ttc %s %s pin %-12s %6.1f ps" $label $corner [get_full_name $pin] [ttc_arrival $pin clk $corner]]
    }
  }
}
ttc_report_arrivals $port_clock_pins tree

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
estimate_parasitics -placement
ttc_report_arrivals $port_clock_pins repaired

# -----------------------------------------------------------------------------
# Clock wiring rule
# -----------------------------------------------------------------------------
# Trunk nets, which reach no register, get double spacing. M4 to M7 take
# only a few wire widths (0.024 or 0.032 um, then 0.12 or 0.16 um), so the
# wires keep the default width.
create_ndr -name ttc_clock_trunk -spacing {M4:M7 *2}
set trunks 0
foreach port {clk cfg_clk} {
  foreach net [ttc_clock_nets [[$block findBTerm $port] getNet]] {
    set registers 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} continue
    assign_ndr -ndr ttc_clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "ttc clock trunk nets with double spacing: $trunks"

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1 > $out/ttc_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/ttc_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/ttc_cts_hold.rpt
report_checks -path_delay max -group_path_count 500 -format end > $out/ttc_cts_setup_ends.rpt
