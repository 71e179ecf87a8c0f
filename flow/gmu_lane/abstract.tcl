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
read_db $::env(RESULTS_DIR)/3_place.odb

# The SDC leaves out set_driving_cell while writing_views is set
set ::writing_views 1
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name gmu_lane_$corner -cell_name gmu_lane $dir/gmu_lane_$corner.lib

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $dir/gmu_lane.lef
}
