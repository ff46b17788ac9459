# ==============================================================================
# ttc.limits.toml  Kintamani-TTC top level, specification limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 60000                  # ceiling: twice the top's own 30,000-cell estimate

[limits]
ir_drop_pct = 1.5              # top share of the 2.5% budget; each partition has 1.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8333          # crossings and asynchronous inputs, one core period

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8333        # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0           # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0          # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "fe_*"             # front end, north edge
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "dram_*"           # DRAM scheduler, south edge
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "rrb_*"            # read-return feedthrough, in at south, out at north
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "csr_*"            # register port, west edge, on cfg_clk
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*"                # every port during scan shift
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*"                # test ports in functional mode
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_pct"        # hits spread across the banks, one request per cycle
min    = 100.0

[[goal]]
figure = "bench_hit_latency_cycles"    # root-and-leaf hit, ingress register to response register
max    = 12

[[goal]]
figure = "bench_feedthrough_cycles"    # read-return bus, exactly two cycles
min    = 2
max    = 2

[[goal]]
figure = "bench_fill_interval_cycles"       # line rate, a line every 8/C cycles at C = 4:
max    = 2.0                                # fills of one bank, back to back

[[goal]]
figure = "bench_root_fill_interval_cycles"  # fills of the root, back to back
max    = 2.0

[[goal]]
figure = "bench_writeback_interval_cycles"  # write-backs of one cache alone, back to back
max    = 2.0                                # (a flush of dirty lines)

# In the goals below, reads that miss are presented back to back and DRAM
# answers each at once, so that the cache sets the pace.

[[goal]]
figure = "bench_stream_fill_interval_cycles"       # fills of one bank into free ways
max    = 2.0

[[goal]]
figure = "bench_evict_fill_interval_cycles"        # fills of one bank, each pushing out a clean line
max    = 2.0

[[goal]]
figure = "bench_dirty_evict_fill_interval_cycles"  # fills of one bank, each pushing out a dirty line:
max    = 4.0                                       # a fill and its write-back, two lines

[[goal]]
figure = "bench_root_stream_fill_interval_cycles"  # fills of the root into free ways
max    = 2.0

[[goal]]
figure = "bench_root_evict_fill_interval_cycles"   # fills of the root, each pushing out a clean line
max    = 2.0

[[goal]]
figure = "die_area_um2"                # outline that 62% in both partitions gives:
max    = 275000                        # 665.3 x 409.3 um = 272,300 um2 at the RTL freeze, 1% for grid snapping

[[goal]]
figure = "die_aspect"                  # rectangle about 1.6:1, long edges north and south
value  = "die_width_um / die_height_um"
min    = 1.55
max    = 1.65
