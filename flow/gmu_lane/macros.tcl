# ============================================================================
# macros.tcl : gmu_lane buffer macros in eight columns
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { double([[$block getDieArea] dx]) / $dbu }]
set height [expr { double([[$block getDieArea] dy]) / $dbu }]

# A strip without macros along the east edge holds the output stage and
# gives the east pins free access
set east_strip 8.0
set site 0.054

# ----------------------------------------------------------------------------
# Buffers found by name
# ----------------------------------------------------------------------------

# Instance names come from the RTL, g_peer[p].g_leaf.u_buffer.u_bank<b>
set banks {}
set peers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {g_peer\\?\[(\d+)\\?\]\..*u_bank([01])\.} $name -> peer bank] } {
    utl::error FLW 911 "macros: $name is not a buffer bank"
  }
  lappend banks [list $inst $peer $bank]
  set peers [expr { max($peers, $peer + 1) }]
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# One column per buffer with its logic slice to the west. Bank 0 is flush
# with the north edge and bank 1 with the south edge, both unrotated, so
# the pins on the west edge of each macro face the slice. The rows stop one
# row short of those edges, and place_macro keeps macros inside the rows,
# so the macros are placed in the database directly. Both edges lie on the
# M4 track grid.
set pitch [expr { ($width - $east_strip) / $peers }]
foreach item $banks {
  lassign $item inst peer bank
  set master [$inst getMaster]
  set macro_width [expr { double([$master getWidth]) / $dbu }]
  set macro_height [expr { double([$master getHeight]) / $dbu }]
  set x [expr { floor((($peer + 1) * $pitch - $macro_width) / $site) * $site }]
  set y [expr { $bank == 0 ? $height - $macro_height : 0.0 }]
  $inst setOrient R0
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}
utl::info FLW 912 [format "macros: %d banks of %d buffers, columns %.2f um apart" \
  [llength $banks] $peers $pitch]
