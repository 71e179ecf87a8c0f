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
# The SDC sets no driving cell while writing_views is set. A view of
# the placed partition has ideal clocks and placement parasitics, and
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

# The SDC's 10 fF on each output stays out of the view. The timer keeps a
# port's load in the arrival that the model is built from, and the top adds
# its own load to it again in the arc's table.
set_load 0 [all_outputs]

set_clock_latency -source 0 [all_clocks]
set model $dir/gmu_lane_${corner}_model.lib
write_timing_model -library_name gmu_lane_$corner -cell_name gmu_lane $model

# Mean register arrival behind the clock pin, which the top's tree balances
set insertion_file [open $dir/gmu_lane_${corner}_insertion.txt w]
puts $insertion_file [format %.1f [mean_clock_arrival clk]]
close $insertion_file

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $dir/gmu_lane.lef
}

# ----------------------------------------------------------------------------
# Derated checks and early arcs
# ----------------------------------------------------------------------------

# A path that takes more than one cycle would raise its check by a period
# or more, so a raise of a quarter period stops the script.
source $::env(GMU_FLOW)/common/view.tcl
set period [get_property [get_clocks clk] period]
set checks [slack_checks clk]
set early [early_offsets]
set spread 0.0
foreach edges [dict values $early] {
  set spread [tcl::mathfunc::min $spread {*}[dict values $edges]]
}

if { $corner != "fast" } {
  set early {}
}
lassign [write_view $model $dir/gmu_lane_$corner.lib $checks $early [expr { $period / 4 }]] \
  derated raised arcs moved
file delete $model
puts [format "abstract: %s view, %d checks derated, up to %.1f ps higher" $corner $derated $raised]
if { $corner == "fast" } {
  puts [format "abstract: %d clock-to-output tables moved to the early arrival, up to %.1f ps sooner" \
    $arcs [expr { -$moved }]]
} else {
  puts [format "abstract: clock-to-output tables kept late, up to %.1f ps after the early arrival" \
    [expr { -$spread }]]
}
