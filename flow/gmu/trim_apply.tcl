# ============================================================================
# trim_apply.tcl : gmu threshold swaps of the trim list
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_trim_in.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $::env(RESULTS_DIR)/6_trim_swaps.txt]
set count 0
foreach line [split [read -nonewline $handle] \n] {
  lassign $line name from to
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] != $from } {
    error "trim: $name is not a $from in 6_trim_in.odb"
  }
  $inst swapMaster [$db findMaster $to]
  incr count
}
close $handle
utl::info FLW 973 "trim: $count swaps made"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(GMU_FLOW_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
