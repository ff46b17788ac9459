# ttc.func.sdc  copied from constraints/ by scripts/handoff.py (make handoff)
# ==============================================================================
# ttc.func.sdc  Top-level constraints, functional mode
# ==============================================================================

# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 833.3 [get_ports clk]
create_clock -name cfg_clk -period 4000  [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk cfg_clk}]

# The register port crosses between the two clocks through ttc_sync, with
# address and data held stable across the crossing. Each direction is bounded
# to one core period and has no hold check.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Both resets enter a two-stage synchronizer, so they are bounded to one core
# period and have no hold check.
set core_outside   [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# Flat timing counts the partitions' own registers into the mean arrival, which
# moves it about 60 ps later. It takes instead the reference registers that the
# top's timing on the partitions' views finds, so that the budgets mean the same.
if {[info exists ::env(TTC_TOP_REFERENCE)]} {
  source $::env(TTC_TOP_REFERENCE)
  set core_outside   [list -clock clk -reference_pin [get_pins $core_reference]]
  set config_outside [list -clock cfg_clk -reference_pin [get_pins $config_reference]]
}
set_input_delay {*}$core_outside   0 [get_ports rst_n]
set_input_delay {*}$config_outside 0 [get_ports cfg_rst_n]
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ------------------------------------------------------------------------------
# Front end, north edge
# ------------------------------------------------------------------------------
set front_in  [get_ports {fe_req_valid fe_req_addr[*] fe_req_id[*] fe_req_write fe_req_tags[*] fe_rsp_ready fe_ack_ready}]
set front_out [get_ports {fe_req_ready fe_rsp_valid fe_rsp_id[*] fe_rsp_tags[*] fe_rsp_error fe_ack_valid fe_ack_id[*]}]
set_input_delay  {*}$core_outside -max 330 $front_in
set_input_delay  {*}$core_outside -min 0   $front_in
set_output_delay {*}$core_outside -max 330 $front_out
set_output_delay {*}$core_outside -min 0   $front_out

# ------------------------------------------------------------------------------
# DRAM scheduler, south edge
# ------------------------------------------------------------------------------
set dram_in  [get_ports {dram_req_ready dram_rsp_valid dram_rsp_tag[*] dram_rsp_data[*]}]
set dram_out [get_ports {dram_req_valid dram_req_write dram_req_addr[*] dram_req_tag[*] dram_req_data[*] dram_rsp_ready}]
set_input_delay  {*}$core_outside -max 375 $dram_in
set_input_delay  {*}$core_outside -min 0   $dram_in
set_output_delay {*}$core_outside -max 375 $dram_out
set_output_delay {*}$core_outside -min 0   $dram_out

# ------------------------------------------------------------------------------
# Read-return feedthrough, in at south, out at north
# ------------------------------------------------------------------------------
set feed_in  [get_ports {rrb_in_valid rrb_in_data[*]}]
set feed_out [get_ports {rrb_out_valid rrb_out_data[*]}]
set_input_delay  {*}$core_outside -max 420 $feed_in
set_input_delay  {*}$core_outside -min 0   $feed_in
set_output_delay {*}$core_outside -max 420 $feed_out
set_output_delay {*}$core_outside -min 0   $feed_out

# Flat timing clocks the north stage about 18 ps earlier than the top's own
# timing on the partitions' views, and missed hold from it to rrb_out by
# 3.6 ps at FF with the 10 ps margin of the layout flow (run int-4). The
# routed repair (TTC_ROUTED_HOLD) therefore asks 15 ps more hold at these
# outputs.
if {[info exists ::env(TTC_ROUTED_HOLD)]} {
  set_output_delay {*}$core_outside -min -15 $feed_out
}

# ------------------------------------------------------------------------------
# Register port, west edge, cfg_clk
# ------------------------------------------------------------------------------
set register_in  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay  {*}$config_outside -max 2000 $register_in
set_input_delay  {*}$config_outside -min 0    $register_in
set_output_delay {*}$config_outside -max 2000 $register_out
set_output_delay {*}$config_outside -min 0    $register_out

# ------------------------------------------------------------------------------
# Scan, west edge
# ------------------------------------------------------------------------------
# Test ports take the front end's budget in functional mode. Chain 22 holds
# the cfg_clk registers, so its ports count from cfg_clk.
set core_scan_in    [get_ports scan_en]
set core_scan_out   {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_in  {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set config_scan_in  [get_ports {scan_in[22]}]
set config_scan_out [get_ports {scan_out[22]}]
set_input_delay  {*}$core_outside   -max 330 $core_scan_in
set_input_delay  {*}$core_outside   -min 0   $core_scan_in
set_output_delay {*}$core_outside   -max 330 $core_scan_out
set_output_delay {*}$core_outside   -min 0   $core_scan_out
set_input_delay  {*}$config_outside -max 330 $config_scan_in
set_input_delay  {*}$config_outside -min 0   $config_scan_in
set_output_delay {*}$config_outside -max 330 $config_scan_out
set_output_delay {*}$config_outside -min 0   $config_scan_out

# Setup from scan_in and to scan_out is not checked in this mode. Scan data
# reaches only the SI pins of scan flops and the partitions' scan_in pins,
# which are not selected while scan_en is 0, and scan_out is not read. The
# budgets above stay, hold stays checked, and mode shift times both fully.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]
