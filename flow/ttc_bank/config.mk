# =============================================================================
# config.mk  Bank partition layout settings
# =============================================================================

export DESIGN_NAME = ttc_bank
TTC_MACROS         = fakeram7_64x256 fakeram7_64x28

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))/../common/partition.mk

# Routed hold repair with the inputs at the early figure of mode shift
export TTC_INPUT_HOLD = 1

# The routed repair routes every round that gains, in six rounds. With three
# rounds that took sign-off's setup at SS from -167.0 to -137.7 ps (run
# part-b11).
export TTC_REPAIR_ALL_GAINS = 1
export TTC_REPAIR_ROUNDS    = 6
