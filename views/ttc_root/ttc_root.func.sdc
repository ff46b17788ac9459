# ttc_root.func.sdc  copied from constraints/ by scripts/handoff.py (make handoff)
# ==============================================================================
# ttc_root.func.sdc  Root partition constraints, functional mode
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]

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

# Requests from ingress
set_input_delay  {*}$outside -max 395 [port_group rq input]
set_input_delay  {*}$outside -min 20  [port_group rq input]
set_output_delay {*}$outside -max 340 [port_group rq output]
set_output_delay {*}$outside -min 0   [port_group rq output]

# Forwards to the banks
set_output_delay {*}$outside -max 445 [port_group fw output]
set_output_delay {*}$outside -min 0   [port_group fw output]
set_input_delay  {*}$outside -max 410 [port_group fw input]
set_input_delay  {*}$outside -min 20  [port_group fw input]

# Zero-region responses and dropped-write acknowledges
set_output_delay {*}$outside -max 305 [port_group rr output]
set_output_delay {*}$outside -min 0   [port_group rr output]
set_output_delay {*}$outside -max 310 [port_group ra output]
set_output_delay {*}$outside -min 0   [port_group ra output]

# Clears from the banks
set_input_delay  {*}$outside -max 390 [port_group cl input]
set_input_delay  {*}$outside -min 20  [port_group cl input]
set_output_delay {*}$outside -max 320 [port_group cl output]
set_output_delay {*}$outside -min 0   [port_group cl output]

# Line port, south edge
set_input_delay  {*}$outside -max 410 [port_group mq input]
set_input_delay  {*}$outside -min 20  [port_group mq input]
set_input_delay  {*}$outside -max 425 [port_group mf input]
set_input_delay  {*}$outside -min 20  [port_group mf input]
set_output_delay {*}$outside -max 385 [port_group mq output]
set_output_delay {*}$outside -min 0   [port_group mq output]
set_output_delay {*}$outside -max 580 [port_group mf output]
set_output_delay {*}$outside -min 0   [port_group mf output]

# Reset, control and ECC
set_input_delay  {*}$outside -max 430 [port_group rst input]
set_input_delay  {*}$outside -min 20  [port_group rst input]
set_input_delay  {*}$outside -max 400 [port_group ctl input]
set_input_delay  {*}$outside -min 20  [port_group ctl input]
set_input_delay  {*}$outside -max 395 [port_group ecc input]
set_input_delay  {*}$outside -min 20  [port_group ecc input]
set_output_delay {*}$outside -max 290 [port_group init output]
set_output_delay {*}$outside -min 0   [port_group init output]
set_output_delay {*}$outside -max 310 [port_group idle output]
set_output_delay {*}$outside -min 0   [port_group idle output]
set_output_delay {*}$outside -max 335 [port_group ecc output]
set_output_delay {*}$outside -min 0   [port_group ecc output]

# Scan
set_input_delay  {*}$outside -max 540 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 20  [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 540 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# Mode shift gives every input the tester's 0 ps early. Inputs that reach
# their registers with little logic between missed shift hold at FF against
# it: the credit inputs by 3.7 ps (run so-r1), and cl_line, scan_in,
# ecc_inject, rq_addr and cl_seq by up to 2.3 ps behind the clock tree of
# run part-r10. The layout flow, which repairs the hold of both modes in one
# pass (TTC_SCAN_FREE), therefore takes 0 ps on every input.
if {[info exists ::env(TTC_SCAN_FREE)]} {
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
}

# Routed hold repair of the inputs
# Sign-off takes the input delays from the register nearest the mean clock
# arrival of each corner, while the flow keeps the one that it chose after
# the clock tree. With leaves of at most 50 um, the routed root met hold by
# 10 ps in the flow and missed shift hold from scan_in[0] by 3.6 ps in
# sign-off (run part-r11). The routed repair (TTC_ROUTED_HOLD) therefore
# takes every input 25 ps earlier than the tester's figure.
if {[info exists ::env(TTC_ROUTED_HOLD)]} {
  set_input_delay {*}$outside -min -25 [all_inputs -no_clocks]
}
