# ============================================================================
# clock_route.mk : gmu_lane settings from the clock tree to GDS
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export POST_CTS_TCL           = $(GMU_FLOW)/gmu_lane/clock.tcl

# The tree builder gives the macros a branch of their own, balanced to
# the registers. Timing is repaired in POST_CTS_TCL, once the port budgets
# have been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export GMU_SDC                = $(GMU_ROOT)/constraints/gmu_lane/func.sdc
export GMU_FLOW_SDC           = $(GMU_ROOT)/constraints/gmu_lane/flow.sdc

# Flat timing of a partition inside the top reads hold 4 to 6 ps worse
# than the partition alone
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 5

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1

# Extracted slews read up to 2% over the placement estimates. Repair at
# global route keeps 10% under the limit.
export SLEW_MARGIN            = 10
