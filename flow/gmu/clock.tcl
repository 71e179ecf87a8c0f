# ============================================================================
# clock.tcl : gmu port budgets and repair after the tree
# ============================================================================

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Regional trees
# ----------------------------------------------------------------------------

clock_balance_regions BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Partition clocks
# ----------------------------------------------------------------------------

# The partitions' branch from the tree builder reached their registers
# 112 ps after the top's at FF, which took 5,640 hold buffers at their
# inputs. A trunk of its own, timed against the partition's mean register
# arrival behind its pin, replaces it. The view's session writes that
# figure beside the view.
set view_file [open $::env(LANE_VIEWS)/gmu_lane_slow_insertion.txt]
set lane_insertion [string trim [read $view_file]]
close $view_file
clock_build_block_trunk clk $lane_insertion BUFx12_ASAP7_75t_L
global_connect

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

clock_report_leads {fakeram_256x128} clk 45 $::env(REPORTS_DIR)/4_clock_leads.txt
