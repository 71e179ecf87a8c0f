# ============================================================================
# pins.tcl : gmu pin placement by edge
# ============================================================================

source $::env(GMU_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { double([[$block getDieArea] dx]) / $dbu }]
set height [expr { double([[$block getDieArea] dy]) / $dbu }]

# Partition rows as macros.tcl places them
set column_y $::env(LANE_COLUMN_Y)
set channel $::env(LANE_CHANNEL)
set lane_height [expr { double([[[ord::get_db] findMaster gmu_lane] getHeight]) / $dbu }]

set lane_centers {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  lappend lane_centers [expr { $column_y + $lane * ($lane_height + $channel) + $lane_height / 2 }]
}

proc flit_slot { base lane } {
  set names {}
  for { set bit [expr { 64 * $lane }] } { $bit < 64 * ($lane + 1) } { incr bit } {
    lappend names "${base}\[$bit\]"
  }
  return $names
}

# ----------------------------------------------------------------------------
# West edge: input flit
# ----------------------------------------------------------------------------

# Lane i's slot (and, for lane 3, the tag) stands beside partition i, whose
# own inputs face it across the ingress strip. The handshake and the
# per-peer ready bits sit in the channel between lanes 1 and 2.
for { set lane 0 } { $lane < 4 } { incr lane } {
  place_pin_line [flit_slot in_flit $lane] west M4 [lindex $lane_centers $lane] 0.192
}
set handshake [pin_bits $block {{^in_valid$} {^in_ready$} {^in_peer_ready\[}}]
place_pin_line $handshake west M4 [expr { ([lindex $lane_centers 1] + [lindex $lane_centers 2]) / 2 }] 0.192

# ----------------------------------------------------------------------------
# East edge: output flit
# ----------------------------------------------------------------------------

# The east edge is free between the two bank pairs. Slots 0 and 1 leave the
# southern pair's channel there, slots 2 and 3 the northern one's.
set middle [expr { $height / 2 }]
place_pin_line [concat [flit_slot out_flit 0] [flit_slot out_flit 1]] east M4 \
  [expr { $middle - 10.5 }] 0.144
place_pin_line [pin_bits $block {{^out_valid$} {^out_ready$}}] east M4 $middle 0.144
place_pin_line [concat [flit_slot out_flit 2] [flit_slot out_flit 3]] east M4 \
  [expr { $middle + 10.5 }] 0.144

# ----------------------------------------------------------------------------
# North edge: register ring
# ----------------------------------------------------------------------------

# Above the ring node in the north-east corner
set ring [pin_bits $block {
  {^ring_clk$} {^ring_rst_n$} {^ring_in_valid$} {^ring_in_data\[}
  {^ring_out_valid$} {^ring_out_data\[}
}]
place_pin_line $ring north M5 [expr { $width - 37.8 }] 0.192

# ----------------------------------------------------------------------------
# South edge: clock, reset and scan
# ----------------------------------------------------------------------------

# The clock enters at the middle, below the partition column. Reset and
# scan go under the east region: the partitions' scan and reset pins lie
# on their east edges, right above, and the 4.32 um strip below the column
# has too few tracks for 170 nets running east.
set center [expr { $width / 2 }]
place_pin_line {clk} south M5 $center 0.192
set test [pin_bits $block {{^rst_n$} {^scan_en$} {^scan_in\[} {^scan_out\[}}]
place_pin_line $test south M5 [expr { $width - 37.8 }] 0.192

set placed 0
foreach term [$block getBTerms] {
  if { [$term getFirstPinPlacementStatus] != "NONE" } {
    incr placed
  }
}
utl::info FLW 924 "pins: $placed of [llength [$block getBTerms]] ports placed"
