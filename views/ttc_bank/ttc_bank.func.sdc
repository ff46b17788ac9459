# ttc_bank.func.sdc  copied from constraints/ by scripts/handoff.py (make handoff)
# ==============================================================================
# ttc_bank.func.sdc  Bank partition constraints, functional mode
# ==============================================================================

# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their arcs take 10% either way
# and their setup checks 10% more. An early derate on their hold checks would
# shrink them, so those keep the library value.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
if {[info exists ::env(TTC_SCAN_FREE)]} {
  # The layout flow leaves scan_en free so that the shift paths get hold repair.
  # The enable is static in functional use, so its own tree is not timed here.
  set_false_path -from [get_ports scan_en]
} else {
  # Scan is off in functional use.
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------
# The partition views are written without input drivers (TTC_VIEW), or every
# arc of the model would carry the clock port's driver too.
if {![info exists ::env(TTC_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The first set gave every port an external delay of 540 ps, from the top's
# longest wire (the Kintamani-TTC Specification, section 10). This is the
# second set, set once from the first flat timing of the routed hierarchy: a
# group's external delay is the top's measured share of the group in its worst
# copy, plus half of the group's worst flat slack where that is positive, or
# two thirds on the root's forwards into the banks' lookups, whose paths join
# two partitions (specification, section 10.1). A group is the ports of one prefix and one
# direction. The early figures stay those of the first set: 20 ps, the
# fast-corner clock-to-output of the launching register rounded down, on
# inputs and 0 on outputs.
set outside [at_mean_arrival clk]

# A group is named by its prefix (lk for lk_valid and the rest) or by its one
# port (idle). A group that matches no port stops the constraints.
proc port_group {prefix direction} {
  set ports [get_ports -quiet -filter "direction == $direction" [list ${prefix}_* $prefix]]
  if {[llength $ports] == 0} {
    error "port group $prefix $direction matches no port"
  }
  return $ports
}

# Lookup from the root
set_input_delay  {*}$outside -max 470 [port_group lk input]
set_input_delay  {*}$outside -min 20  [port_group lk input]
set_output_delay {*}$outside -max 515 [port_group lk output]
set_output_delay {*}$outside -min 0   [port_group lk output]

# Responses and acknowledges
set_output_delay {*}$outside -max 420 [port_group rs output]
set_output_delay {*}$outside -min 0   [port_group rs output]
set_output_delay {*}$outside -max 480 [port_group ak output]
set_output_delay {*}$outside -min 0   [port_group ak output]

# Clears toward the root
set_output_delay {*}$outside -max 505 [port_group cl output]
set_output_delay {*}$outside -min 0   [port_group cl output]
set_input_delay  {*}$outside -max 450 [port_group cl input]
set_input_delay  {*}$outside -min 20  [port_group cl input]

# Line port, south edge
set_input_delay  {*}$outside -max 380 [port_group mq input]
set_input_delay  {*}$outside -min 20  [port_group mq input]
set_input_delay  {*}$outside -max 485 [port_group mf input]
set_input_delay  {*}$outside -min 20  [port_group mf input]
set_output_delay {*}$outside -max 465 [port_group mq output]
set_output_delay {*}$outside -min 0   [port_group mq output]
set_output_delay {*}$outside -max 505 [port_group mf output]
set_output_delay {*}$outside -min 0   [port_group mf output]

# Reset, control and ECC
set_input_delay  {*}$outside -max 465 [port_group rst input]
set_input_delay  {*}$outside -min 20  [port_group rst input]
set_input_delay  {*}$outside -max 420 [port_group ctl input]
set_input_delay  {*}$outside -min 20  [port_group ctl input]
set_input_delay  {*}$outside -max 355 [port_group ecc input]
set_input_delay  {*}$outside -min 20  [port_group ecc input]
set_output_delay {*}$outside -max 500 [port_group init output]
set_output_delay {*}$outside -min 0   [port_group init output]
set_output_delay {*}$outside -max 485 [port_group idle output]
set_output_delay {*}$outside -min 0   [port_group idle output]
set_output_delay {*}$outside -max 355 [port_group ecc output]
set_output_delay {*}$outside -min 0   [port_group ecc output]

# Scan
set_input_delay  {*}$outside -max 540 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 20  [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 540 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# Shift hold in the layout flow
# Mode shift gives every input 0 ps early, the tester's figure. The fill
# beats and the chain inputs reach their registers through little more than
# the port wire, and at 20 ps they missed shift hold by up to 6.9 ps at FF
# (run int-2). The layout flow, which repairs the hold of both modes in one
# pass (TTC_SCAN_FREE), takes 0 ps on them, so they keep that margin.
if {[info exists ::env(TTC_SCAN_FREE)]} {
  set_input_delay {*}$outside -min 0 [port_group mf input]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
}

# Routed hold repair of the inputs
# Mode shift gives every input 0 ps early. Sign-off takes the input delays
# from the register nearest the mean clock arrival of each corner, while the
# flow keeps the one that it chose after the clock tree, which on the routed
# bank (run part-b9) clocks 16 ps later at FF than sign-off's, and sign-off
# read the chain and injection inputs up to 25 ps worse than the flow. The
# routed repair (TTC_ROUTED_HOLD) therefore takes every input 35 ps earlier
# than the tester's figure.
if {[info exists ::env(TTC_ROUTED_HOLD)]} {
  set_input_delay {*}$outside -min -35 [all_inputs -no_clocks]
}
