# =============================================================================
# config.mk  Root partition layout settings
# =============================================================================

export DESIGN_NAME = ttc_root
TTC_MACROS         = fakeram7_64x256 fakeram7_64x21
TTC_ROOT_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

include $(TTC_ROOT_FLOW_DIR)/../common/partition.mk

# Outline area limit of the specification (um2)
export TTC_DIE_AREA_LIMIT_UM2 = 37650

# Macros in four corner groups around a logic band
export MACRO_PLACEMENT_TCL = $(TTC_ROOT_FLOW_DIR)macros.tcl

# The columns between the root's macro groups are 12 um narrower than a
# bank's central column. Rows 4.32 um from the macro sides left the router
# 7,501 violations in the root's former two-column plan, and at 2.16 um both
# plans route.
export MACRO_ROWS_HALO_X = 2.16

# The tag macros' own grid of dense M5 straps (flow/common/pdn.tcl), which
# takes the root's static drop from 2.43% to within its 1.0% share
export TTC_TAG_GRID = 1

# The root's forward registers sit at the logic band's north end, 102 um
# below their pins. Drawn to 100 um, legalization left fw_valid 151 um from
# its pin, over the port rule's 150 um, so the root draws them to 80 um.
export TTC_PORT_REACH_UM = 80

# Release 1.0 clocked the root's port registers up to 44 ps after the mean
# at SS, over the port skew limit. Their leaves held 40 and 42 registers on
# M2 and M3 wire, below a branch onto which the gate step had moved six
# history gates, and the placement estimate, which prices clock wires as
# M5, saw neither. Leaves take at most 20 registers, and the tree script
# aims gates and leaves at the mean of every register and holds them within
# 10 ps of it (post_cts.tcl).
export CTS_ARGS += -sink_clustering_size 20

# One leaf of 11 write buffer registers spread over 93 um along the macro
# column and reached 63.7 ps of clock slew at TT, over the 60 ps limit (run
# part-r10). Leaves span at most 50 um.
export CTS_ARGS += -sink_clustering_max_diameter 50

# Data macro 4's rd_out[224], with its loads within 250 um, still missed
# setup at TT by 1.4 ps into decide_column behind the repeater ECO (run
# int-10). The root's macro outputs get repeaters beyond 230 um.
export TTC_ECO_MACRO_REACH_UM = 230

# Routed hold repair with the inputs earlier than the tester's figure
export TTC_INPUT_HOLD = 1

# The routed repair stopped after two rounds because the second gained too
# little. Routing every round that gains, in six rounds, took the flow's
# setup from -163.2 to -104.9 ps (run part-r11).
export TTC_REPAIR_ALL_GAINS = 1
export TTC_REPAIR_ROUNDS    = 6

export TTC_LEAF_BALANCE_PS = 10

# Chains stitched again after the final global placement (port_registers.tcl)
export TTC_SCAN_RESTITCH = 1

# Global routing of the root as placed by the flow of commit 72c1926 stopped
# on the router's cut test (GRT-0116): 2,776 nets must cross the south
# quarter's north edge against 2,398 tracks, while no gcell edge was short
# of free tracks. A density of 0.55 spreads the logic further, and the
# router goes on past the cut test. Detailed routing then ended with no
# violations (run part-r10). The root with its lost-set flags placed at 0.55
# left the global route 22,365 tracks over 115% of what detailed routing
# fills, in the central column between the south macros, and the detailed
# route stopped with 12,926 violations. At 0.50 the global route left 5,897
# such tracks and the detailed route ended clean; at 0.45 it left 17,657
# (run part-r13). The root with the load register and send queue of its
# write-back buffer, held at its area limit at 63.9%, routed clean at both
# 0.50 and 0.55, and 0.55 left the flow's setup at SS 5.6 ps better
# (-86.1 against -91.7 ps, run wb-2).
export PLACE_DENSITY     = 0.55
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
