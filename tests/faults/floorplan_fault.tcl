# ============================================================================
# floorplan_fault.tcl : deliberate test bug for check_floorplan.tcl
# ============================================================================

# Turns the first buffer macro upside down and moves in_valid to the east
# edge, then writes the database to FAULT_ODB. check_floorplan.tcl must
# report both.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}

set die [$block getDieArea]
set east [expr { double([$die xMax]) / $dbu }]
set middle [expr { double([$die yMax]) / $dbu / 2 + 3.0 }]
place_pin -pin_name in_valid -layer M4 -location [list $east $middle] -pin_size {0.048 0.048} -force_to_die_boundary
write_db $::env(FAULT_ODB)
