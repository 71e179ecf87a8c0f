# ============================================================================
# clock.tcl : gmu_lane port budgets and repair after the tree
# ============================================================================

source $::env(GMU_FLOW)/common/clock.tcl

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets count from the mean register arrival, which only exists now
read_sdc $::env(GMU_FLOW_SDC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

scan_buffer_outputs BUFx4_ASAP7_75t_L
global_connect

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
sta::redirect_file_begin $::env(REPORTS_DIR)/4_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_clock_latency
sta::redirect_file_end

clock_report_leads {fakeram7_128x64} clk 45 $::env(REPORTS_DIR)/4_clock_leads.txt
