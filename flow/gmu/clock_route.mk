# ============================================================================
# clock_route.mk : gmu settings from the clock tree to GDS
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export POST_CTS_TCL           = $(GMU_FLOW)/gmu/clock.tcl

# The tree builder gives the banks and partitions a branch of their own,
# balanced to the registers with each partition's insertion delay, which
# its views give as min and max clock_tree_path. Timing is repaired in
# POST_CTS_TCL, once the port budgets have been read again against the
# built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export GMU_SDC                = $(GMU_ROOT)/constraints/gmu/func.sdc
export GMU_FLOW_SDC           = $(GMU_ROOT)/constraints/gmu/flow.sdc

export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 5

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1

# The partitions' GDS is merged into the top's
export ADDITIONAL_GDS         = $(GMU_ROOT)/build/gmu_lane/results/asap7/gmu_lane/base/6_final.gds
