# ============================================================================
# floorplan.tcl : gmu_lane scan swap ahead of the floorplan
# ============================================================================

source $::env(GMU_FLOW)/common/scan.tcl

# Swapped before the floorplan's timing repair, so that repair sees the
# SDFH setup times
scan_swap_flops scan_en
