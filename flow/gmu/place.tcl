# ============================================================================
# place.tcl : gmu scan stitching and setup repair after placement
# ============================================================================

source $::env(GMU_FLOW)/common/scan.tcl
source $::env(GMU_FLOW)/common/mirror.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# ring_clk flops get chains of their own. No chain ends on a synchronizer's
# first stage, whose output may be metastable in capture.
scan_stitch $::env(SCAN_CHAIN_LIMIT) {*meta_q*}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The stock place stage repairs slew and load only. Setup is repaired here
# on placed wires, ahead of the tree, and the moved cells are legalized.
# The detailed placement session sets no dont-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
detailed_placement
mirror_cells
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_5_place_check.rpt
utl::info FLW 925 "placement legal after repair"

# Cells added by repair get their supplies from the grid's rules
global_connect
estimate_parasitics -placement
