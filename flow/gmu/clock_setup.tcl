# ============================================================================
# clock_setup.tcl : gmu partition clocks off the tree, regional roots
# ============================================================================

source $::env(GMU_FLOW)/common/clock.tcl

clock_detach_blocks gmu_lane clk

# The ingress strip and the east region lie on either side of the
# partition column. One tree over both put the ingress registers 120 ps
# after the east region's at FF. Each region gets a tree of its own, and
# the two are balanced after.
clock_split_regions clk 16.0 BUFx12_ASAP7_75t_L
