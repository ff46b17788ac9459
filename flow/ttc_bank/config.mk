# =============================================================================
# config.mk  Bank partition layout settings
# =============================================================================

export DESIGN_NAME = ttc_bank
TTC_MACROS         = fakeram7_64x256 fakeram7_64x28

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))/../common/partition.mk

# Routed hold repair with the inputs at the early figure of mode shift
export TTC_INPUT_HOLD = 1
