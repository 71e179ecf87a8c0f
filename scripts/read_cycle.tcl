# ============================================================================
# read_cycle.tcl : worst buffer read-cycle slack of the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(GMU_SDC)
set_propagated_clock [all_clocks]

# The read cycle starts at a macro's clock pin and ends at a leaf register
set macros [get_cells -filter "ref_name == fakeram7_128x64" *]
if { [llength $macros] != 16 } {
  error "read cycle: [llength $macros] buffer macros found, 16 expected"
}
set starts [get_pins -of_objects $macros -filter "name == clk"]

set out [open $::env(READ_CYCLE_REPORT) w]
puts $out [format "%-8s %-8s %12s  %s" corner check "slack (ps)" endpoint]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -from $starts -path_delay $delay -corner $corner -group_path_count 1] 0]
    if { $path == "" } {
      error "read cycle: no $check path from the buffer macros at the $corner corner"
    }
    set slack [expr { [get_property $path slack] }]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $out [format "%-8s %-8s %12.1f  %s" $corner $check $slack $endpoint]
  }
}
close $out
