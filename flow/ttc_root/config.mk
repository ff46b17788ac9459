# =============================================================================
# config.mk  Root partition layout settings
# =============================================================================

export DESIGN_NAME = ttc_root
TTC_MACROS         = fakeram7_64x256 fakeram7_64x21

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))/../common/partition.mk

# The root's central column is 12 um narrower than a bank's, and with rows
# 4.32 um from the macro sides the router gave up at 7,501 violations. At
# 2.16 um it routes.
export MACRO_ROWS_HALO_X = 2.16
