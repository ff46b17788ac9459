# =============================================================================
# config.mk  Root partition layout settings
# =============================================================================

export DESIGN_NAME = ttc_root
TTC_MACROS         = fakeram7_64x256 fakeram7_64x21

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))/../common/partition.mk
