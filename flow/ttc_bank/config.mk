# =============================================================================
# config.mk  Bank partition layout settings
# =============================================================================

export DESIGN_NAME = ttc_bank
TTC_MACROS         = fakeram7_64x256 fakeram7_64x28

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))/../common/partition.mk

# Outline area limit of the specification (um2)
export TTC_DIE_AREA_LIMIT_UM2 = 42100

# Routed hold repair with the inputs at the early figure of mode shift
export TTC_INPUT_HOLD = 1

# The routed repair routes every round that gains, in six rounds. With three
# rounds that took sign-off's setup at SS from -167.0 to -137.7 ps (run
# part-b11).
export TTC_REPAIR_ALL_GAINS = 1
export TTC_REPAIR_ROUNDS    = 6

# The int-4 bank clocked 24 of its 681 port registers over the port skew
# limit at SS (44.4 ps against 41.7 ps, run so-b3), u_input.input_request[2]
# 44 ps before the mean. The root's port skew closed with leaves of at most
# 20 registers and gates and leaves held within 10 ps of the mean
# (post_cts.tcl); the bank takes the same bound.
export CTS_ARGS += -sink_clustering_size 20
export TTC_LEAF_BALANCE_PS = 10

# A leaf of the write-back buffer spread along the south band reached 73.2 ps
# of clock slew at TT, over the 60 ps limit (whole run int-9). Leaves span at
# most 50 um, as in the root.
export CTS_ARGS += -sink_clustering_max_diameter 50

# u_request.mq_entry[2], drawn to 100 um from its south pin, missed output
# setup by 9.3 ps at SS (whole run int-9). Output registers are drawn to
# 80 um, as in the root.
export TTC_PORT_REACH_UM = 80

# A second round of the routed ECO left 19 violations and 16 open nets in
# the bank (run int-10), so the bank takes one round.
export TTC_ECO_ROUNDS = 1

# Chain 1 of the int-4 bank ended at s2_op[26], and its scan_out path missed
# output setup by 9.6 ps at SS (run part-b11). The chains are stitched again
# on the final global placement (port_registers.tcl), as in the root.
export TTC_SCAN_RESTITCH = 1

# The tag macros' own grid at half the root's strap count. At 2.7 um the
# analysis of run part-ir1 gave 5.7 mV at the bank's tag macros, against
# 13.2 mV on the common macro grid and the 7 mV share, with the straps on
# 20% of the M5 tracks over the tag macros in place of 39%.
export TTC_TAG_GRID     = 1
export TTC_TAG_PITCH_UM = 2.7

# ------------------------------------------------------------------------------
# Placement density and global routing
# ------------------------------------------------------------------------------
# The bank placed at a density of 0.60 left the global route 40,000 tracks
# over capacity in the central column between the middle data macros, and a
# last reroute ended with 642 gcell edges short of tracks (GRT-0232, run
# part-b15). At 0.55 the logic spreads further, the global route left 10,656
# tracks over 115% of what detailed routing fills and no edge short, and
# detailed routing ended with no violations (run part-b17). The router goes on
# past a soft overflow, as in the root, and detailed routing judges it.
export PLACE_DENSITY     = 0.55
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

