# ============================================================================
# abstract.tcl : gmu_lane LEF and one Liberty corner for the top
# ============================================================================

# Only the named corner is loaded. With both loaded, the fast view gets the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)
file mkdir $dir

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
# The SDC leaves out set_driving_cell while writing_views is set. A view
# of the placed partition has ideal clocks and placement parasitics, and
# serves the top's synthesis only.
set ::writing_views 1
if { $::env(VIEW_STAGE) == "place" } {
  read_db $::env(RESULTS_DIR)/3_place.odb
  read_sdc $::env(VIEW_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name gmu_lane_$corner -cell_name gmu_lane $dir/gmu_lane_$corner.lib

# Mean register arrival behind the clock pin, which the top's tree balances
set insertion_file [open $dir/gmu_lane_${corner}_insertion.txt w]
puts $insertion_file [format %.1f [mean_clock_arrival clk]]
close $insertion_file

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $dir/gmu_lane.lef
}
