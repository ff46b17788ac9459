# ttc.shift.sdc  copied from constraints/ by scripts/handoff.py (make handoff)
# ==============================================================================
# ttc.shift.sdc  Top-level constraints, scan shift mode
# ==============================================================================

# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk cfg_clk}]

# Chains stay within one clock, and the two clocks stay unrelated while they
# shift. Functional crossings keep their bound of one core period.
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
# Scan flip-flops shift, and clock gates pass the clock through SE.
set_case_analysis 1 [get_ports scan_en]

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
# Port budgets
# ------------------------------------------------------------------------------
# The tester gives every port 2 ns either way at 100 MHz.
set core_in [get_ports {fe_req_valid fe_req_addr[*] fe_req_id[*] fe_req_write fe_req_tags[*] fe_rsp_ready fe_ack_ready
                       dram_req_ready dram_rsp_valid dram_rsp_tag[*] dram_rsp_data[*]
                       rrb_in_valid rrb_in_data[*] scan_en}]
set core_out [get_ports {fe_req_ready fe_rsp_valid fe_rsp_id[*] fe_rsp_tags[*] fe_rsp_error fe_ack_valid fe_ack_id[*]
                        dram_req_valid dram_req_write dram_req_addr[*] dram_req_tag[*] dram_req_data[*] dram_rsp_ready
                        rrb_out_valid rrb_out_data[*]}]
set register_in  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_out [get_ports {csr_ack csr_rdata[*]}]

# Chain 22 holds the cfg_clk registers, so its ports count from cfg_clk.
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_in  {*}[get_ports "scan_in\[$chain\]"]
  lappend core_out {*}[get_ports "scan_out\[$chain\]"]
}
lappend register_in  {*}[get_ports {scan_in[22]}]
lappend register_out {*}[get_ports {scan_out[22]}]

set_input_delay  {*}$core_outside   -max 2000 $core_in
set_input_delay  {*}$core_outside   -min 0    $core_in
set_output_delay {*}$core_outside   -max 2000 $core_out
set_output_delay {*}$core_outside   -min 0    $core_out
set_input_delay  {*}$config_outside -max 2000 $register_in
set_input_delay  {*}$config_outside -min 0    $register_in
set_output_delay {*}$config_outside -max 2000 $register_out
set_output_delay {*}$config_outside -min 0    $register_out

