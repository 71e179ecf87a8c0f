# ============================================================================
# clock_route.mk : gmu settings from the clock tree to GDS
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder builds the two regional trees and the ring's. The
# partitions' trunk is built after it.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                -clk_nets {clkbuf_clk_west_out clkbuf_clk_east_out ring_clk}
export PRE_CTS_TCL            = $(GMU_FLOW)/gmu/clock_setup.tcl
export POST_CTS_TCL           = $(GMU_FLOW)/gmu/clock.tcl

# The tree builder gives the banks a branch of their own. The partitions'
# clock pins are taken off the clock ahead of it and fed by a trunk in
# POST_CTS_TCL, which then repairs timing once the port budgets have been
# read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export GMU_SDC                = $(GMU_ROOT)/constraints/gmu/func.sdc
export GMU_FLOW_SDC           = $(GMU_ROOT)/constraints/gmu/flow.sdc
export LANE_VIEWS

export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 5

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1

# The partitions' obstructions would leave the global router no M7 over
# them (route_layers.tcl), and the detailed router stays on M7
export PRE_GLOBAL_ROUTE_TCL   = $(GMU_FLOW)/gmu/route_layers.tcl
export PRE_DETAIL_ROUTE_TCL   = $(GMU_FLOW)/gmu/detail_layers.tcl

# Extracted slews read up to 2% over the placement estimates. Repair at
# global route keeps 10% under the limit.
export SLEW_MARGIN            = 10

# The partitions' GDS is merged into the top's
export ADDITIONAL_GDS         = $(GMU_ROOT)/build/gmu_lane/results/asap7/gmu_lane/base/6_final.gds
