# =============================================================================
# partition.mk  Layout settings shared by both partitions
# =============================================================================

TTC_COMMON_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TTC_ROOT_DIR   := $(abspath $(TTC_COMMON_DIR)/../..)
TTC_BUILD_DIR  ?= $(TTC_ROOT_DIR)/build

export DESIGN_NICKNAME = $(DESIGN_NAME)
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(TTC_BUILD_DIR)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SDC_FILE             = $(TTC_ROOT_DIR)/constraints/$(DESIGN_NAME).func.sdc
export TTC_SDC_FILE         = $(SDC_FILE)

# The flow times shift paths for hold too, so scan_en stays free.
export TTC_SCAN_FREE = 1

TTC_MACRO_LEFS = $(foreach macro,$(TTC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TTC_MACRO_LIBS = $(foreach macro,$(TTC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(TTC_MACRO_LEFS)
export ADDITIONAL_LIBS = $(TTC_MACRO_LIBS)

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# LVT first, so flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TTC_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TTC_MACRO_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Die and core come from the synthesized area (size.tcl writes size.mk).
-include $(TTC_BUILD_DIR)/$(DESIGN_NAME)/size.mk
export TTC_UTILIZATION = 0.62
export TTC_HEIGHT_UM   = 340.2
export TTC_MARGIN_UM   = 1.08

# Core height
# The top's die is the partition row plus two bands, so the shared core
# height h sets its aspect ratio. At 62% the cores need A = 39,028 um2
# (bank) and 37,210 um2 (root) at C = 4 (synthesis of commit 2f386b2),
# and every outline adds 2.16 um.
#
#   die width   4.32 + 2 x 10 + 4 x 10 + 5 x 2.16 + (4 A_bank + A_root) / h
#   die height  4.32 + 32.40 + 20.25 + 2.16 + h
#
# with 2.16 um die margins, 10 um row ends and channels, and the south and
# north bands. A ratio of 1.6 gives 1.6 h^2 + 19.49 h = 193,321, so h is
# 341.6 um. It is rounded down to 340.2 um (1,260 rows, 63 strap pitches).
#
#   core height (um)            297.0       340.2
#   bank outline width (um)     133.60      116.91
#   root outline width (um)     127.49      111.56
#   die width (um)              727.49      644.54
#   die height (um)             356.13      399.33
#   aspect ratio                2.04        1.61
#
# A 30 um north band gives 1.60 at this height, since the die is then
# widened at the row ends. The synthesis of commit b64b91c gives outlines
# of 119.56 um (bank) and 107.62 um (root) and a die of 1.63:1. The west
# macro column (5 x 46.8 um and four 1.08 um gaps, 238.3 um) leaves 51 um
# above and below it.

export POST_FLOORPLAN_TCL  = $(TTC_COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TTC_COMMON_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
# Rows stop 6.48 um short of the macros' sides, which leaves the wires from
# the pin edges a lane free of cell pins. At 2.16 um the router left its
# last violations on M5 and M6 along the pin edges of the middle macros, and
# at 4.32 um the bank of the port-register and second-budget changes still
# left 200 to 1,300 there after twenty rounds; at 6.48 um it left 21 after
# three.
export MACRO_ROWS_HALO_X   = 6.48
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(TTC_COMMON_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# The line port puts over a thousand pins on the south edge, more than M5
# alone has slots for at two tracks apart, so M3 carries pins too.
export PRE_IO_PLACEMENT_TCL = $(TTC_COMMON_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M3 M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TTC_COMMON_DIR)/scan_stitch.tcl
export TTC_SCAN_CHAINS = 4
export PLACE_DENSITY   = 0.60
export POST_DETAIL_PLACE_TCL = $(TTC_COMMON_DIR)/post_place.tcl

# Port registers that the placer leaves over 100 um from their pins are
# drawn in, inputs next to the pin and outputs to 100 um. The port budget of
# 268 ps covers about 150 um of repeated wire besides the register's own
# delay and the port buffer, and the floorplan check holds every port
# register to that. Legalization among the line port's thousand registers
# moved registers drawn to 150 um out to 187 um, so the draw keeps 50 um
# in hand.
export POST_GLOBAL_PLACE_TCL = $(TTC_COMMON_DIR)/port_registers.tcl
export TTC_PORT_REACH_UM     = 100

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# Times in ps. The skew bound keeps the port registers near the mean arrival,
# and buffers alone keep the tree's polarity plain for the macro taps. LVT
# buffers keep the insertion delay, and the derates on it, low.
TTC_CLOCK_BUFFERS = $(foreach size,4 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export CTS_ARGS   = -repair_clock_nets -max_skew 25 -max_slew 60 -no_inverters \
                    -apply_ndr none -buf_list "$(TTC_CLOCK_BUFFERS)"

# A port register that clocks more than 25 ps after the registers' mean once
# the macros are tapped has the macro branches above it buffered at their
# taps (post_cts.tcl). Routing took the root's late port registers 12 ps
# further from the mean than the tree's estimate, so 25 ps keeps them inside
# the port skew limit of 41.7 ps.
export TTC_PORT_LATE_PS = 25

export PRE_CTS_TCL            = $(TTC_COMMON_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TTC_COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(TTC_COMMON_DIR)/global_route.tcl

# Repeater of the slew ECO after the routed repair (eco_slew.tcl)
export TTC_ECO_BUFFER         = BUFx4_ASAP7_75t_L
export TTC_ECO_SLEW_PS        = 270
export TTC_ECO_MACRO_REACH_UM = 250
export TTC_ECO_REPEATER_UM    = 80
export TTC_ECO_ROUNDS         = 3

# -----------------------------------------------------------------------------
# Final report and GDS
# -----------------------------------------------------------------------------
# The SRAM views have no layout of their own, so their cells stay empty in
# the merged GDS.
export POST_FINAL_REPORT_TCL = $(TTC_COMMON_DIR)/final.tcl
export GDS_ALLOW_EMPTY       = fakeram7_.*
