# =============================================================================
# config.mk  Top-level layout settings for ttc
# =============================================================================

TTC_FLOW_DIR  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TTC_ROOT_DIR  := $(abspath $(TTC_FLOW_DIR)/../..)
TTC_BUILD_DIR ?= $(TTC_ROOT_DIR)/build

export DESIGN_NAME     = ttc
export DESIGN_NICKNAME = ttc
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(TTC_BUILD_DIR)/ttc/synth/ttc.v
export SDC_FILE             = $(TTC_ROOT_DIR)/constraints/ttc.func.sdc
export TTC_SDC_FILE         = $(SDC_FILE)

# The flow times shift paths for hold too, so scan_en stays free.
export TTC_SCAN_FREE = 1

# Partition abstracts from the partition flow: LEF, and the slow and fast
# Liberty views as the top reads them, with the clk pin load of a built tree
# (view_clock_load.awk)
TTC_BANK_VIEWS ?= $(TTC_BUILD_DIR)/ttc_bank/views
TTC_ROOT_VIEWS ?= $(TTC_BUILD_DIR)/ttc_root/views
TTC_TOP_VIEWS  ?= $(TTC_BUILD_DIR)/ttc/views
export ADDITIONAL_LEFS = $(TTC_BANK_VIEWS)/ttc_bank.lef $(TTC_ROOT_VIEWS)/ttc_root.lef
TTC_SLOW_VIEWS = $(wildcard $(TTC_TOP_VIEWS)/ttc_bank_slow.lib $(TTC_TOP_VIEWS)/ttc_root_slow.lib)
TTC_FAST_VIEWS = $(wildcard $(TTC_TOP_VIEWS)/ttc_bank_fast.lib $(TTC_TOP_VIEWS)/ttc_root_fast.lib)
export ADDITIONAL_LIBS = $(TTC_SLOW_VIEWS)

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# LVT first, as in the partitions, so that flops, clock buffers and taps are LVT.
# The fast corner needs both partitions' fast views, and is left out until
# they exist.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
ifeq ($(words $(TTC_FAST_VIEWS)),2)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TTC_SLOW_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TTC_FAST_VIEWS)
endif

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The die is sized by the outline hook from the partition abstracts. The
# north band is kept tall enough to hold the ingress unit over the root and
# its channels at the placement density.
export PRE_FLOORPLAN_TCL   = $(TTC_FLOW_DIR)/outline.tcl
export TTC_CHANNEL_UM     ?= 10.0
export TTC_ASPECT_RATIO   ?= 1.6
export TTC_NORTH_BAND_MIN ?= 30.0
export TTC_ROUTE_SHARE    ?= 0.5

export MACRO_PLACEMENT_TCL  = $(TTC_FLOW_DIR)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(TTC_FLOW_DIR)/regions.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

export TAPCELL_TCL         = $(TTC_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TTC_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TTC_FLOW_DIR)/channel_grid.tcl
export TTC_BUMP_PITCH_UM  ?= 50.0

# M8 straps cross the partition row on the partitions' pin rows
# (partition_grid.tcl), in place of the channel bridges of earlier tops
export TTC_PARTITION_M8   ?= 1

# Scan flops are swapped in after the floorplan and stitched after the first
# global placement. The top's own chains are 20 and 21 on clk and 22 on
# cfg_clk.
export POST_FLOORPLAN_TCL            = $(TTC_ROOT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TTC_FLOW_DIR)/scan_stitch.tcl
export TTC_TOP_CHAINS                = clk:20 clk:21 cfg_clk:22

# The feedthrough's crossing nets get strong drivers and their repeaters in
# the channels beside B2 before the timing-driven placement can buffer them,
# and both stages are moved under their pins after it.
export PRE_GLOBAL_PLACE_TCL  = $(TTC_FLOW_DIR)/feedthrough.tcl
export POST_GLOBAL_PLACE_TCL = $(TTC_FLOW_DIR)/feedthrough_spread.tcl
export TTC_FEED_REPEATERS   ?= 3
export TTC_FEED_WINDOW_UM   ?= 16.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(TTC_FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PLACE_DENSITY        ?= 0.60
export NUM_CORES            ?= 4

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# Times in ps. One tree serves the top's registers and the five partition
# clock pins, whose routed views carry their own insertion delay. The port
# budgets are read again once the tree stands (post_cts.tcl), and repair
# follows there.
TTC_CLOCK_BUFFERS = $(foreach size,4 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export CTS_ARGS   = -repair_clock_nets -max_skew 25 -max_slew 60 -no_inverters \
                    -apply_ndr none -buf_list "$(TTC_CLOCK_BUFFERS)"

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TTC_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(TTC_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TTC_FLOW_DIR)/global_route_report.tcl

# The routed repair counts the port budgets from the routed tree's mean
# arrival, which moved the feedthrough inputs' reference by 16 ps at SS
# (run int-3).
export TTC_ROUTED_REFERENCE = 1

# Routed hold repair with the margin that flat timing asks at the
# feedthrough outputs (constraints)
export TTC_INPUT_HOLD = 1

# The routed repair routes every round that gains and, at a narrow miss,
# moves the clocks of late registers, since its third round on the int-10
# top was undone for too little gain at -2.7 ps. It aims 15 ps over the
# target: sign-off read -10.7 ps at SS from u_root's fw_line[14] into
# u_bank0's lk_line[14], a path that the flow's extraction put at -2.7 ps
# or better.
export TTC_REPAIR_ALL_GAINS    = 1
export TTC_REPAIR_SETUP_MARGIN = 15

# -----------------------------------------------------------------------------
# Final layout
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(TTC_FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(TTC_FLOW_DIR)/final_report.tcl

# The partitions' layouts join the top's GDS once they are routed. Until
# then their cells stay empty in it, as the SRAM stubs do in theirs.
TTC_PARTITION_GDS = $(wildcard $(foreach level,ttc_bank ttc_root, \
  $(TTC_BUILD_DIR)/$(level)/orfs/results/asap7/$(level)/base/6_final.gds))
export ADDITIONAL_GDS = $(TTC_PARTITION_GDS)
ifeq ($(words $(TTC_PARTITION_GDS)),2)
export GDS_ALLOW_EMPTY = fakeram7_.*
else
export GDS_ALLOW_EMPTY = (ttc_bank|ttc_root|fakeram7_.*)
endif
