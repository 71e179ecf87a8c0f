# ============================================================================
# macros.tcl : gmu partitions in a column, result banks in facing pairs
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { double([[$block getDieArea] dx]) / $dbu }]
set height [expr { double([[$block getDieArea] dy]) / $dbu }]

set site 0.054
set row 0.27
set column_x $::env(LANE_COLUMN_X)
set column_y $::env(LANE_COLUMN_Y)
set channel $::env(LANE_CHANNEL)
set bank_channel 20.0

proc snap { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc micron { dbu value } {
  return [expr { double($value) / $dbu }]
}

# ----------------------------------------------------------------------------
# Macros found by master and lane index
# ----------------------------------------------------------------------------

# Lane i's instances are u_lane<i> and g_lane[i].u_bank.u_sram.u_macro
set lanes [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {(?:g_lane\\?\[|u_lane)(\d+)} $name -> lane] } {
    utl::error FLW 920 "macros: $name belongs to no lane"
  }
  switch [$master getName] {
    gmu_lane        { dict set lanes $lane $inst }
    fakeram_256x128 { dict set banks $lane $inst }
    default         { utl::error FLW 921 "macros: $name has unknown master [$master getName]" }
  }
}
if { [dict size $lanes] != 4 || [dict size $banks] != 4 } {
  utl::error FLW 922 "macros: [dict size $lanes] partitions and [dict size $banks] banks, 4 each expected"
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# A column east of the ingress strip, lane 0 at the south, all unrotated
set lane_span [dict create]
dict for {lane inst} $lanes {
  set lane_height [micron $dbu [[$inst getMaster] getHeight]]
  set y [expr { $column_y + $lane * ($lane_height + $channel) }]
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation R0
  $inst setPlacementStatus FIRM
  dict set lane_span $lane [list $y [expr { $y + $lane_height }]]
}

# ----------------------------------------------------------------------------
# Result banks
# ----------------------------------------------------------------------------

# Lanes 0 and 1 share the southern pair, lanes 2 and 3 the northern one,
# each pair centred on its two partitions. The odd lane's bank has its back
# on the east edge with its pins facing west. The even lane's bank is
# mirrored so that its pins face east, across the channel that holds both
# writers and egress stages.
dict for {lane inst} $banks {
  set master [$inst getMaster]
  set bank_width [micron $dbu [$master getWidth]]
  set bank_height [micron $dbu [$master getHeight]]
  set pair [expr { $lane / 2 }]
  set low [lindex [dict get $lane_span [expr { 2 * $pair }]] 0]
  set high [lindex [dict get $lane_span [expr { 2 * $pair + 1 }]] 1]
  set y [snap [expr { ($low + $high - $bank_height) / 2 }] $row]
  set east_x [snap [expr { $width - $bank_width }] $site]
  if { $lane % 2 } {
    set x $east_x
    set orientation R0
  } else {
    set x [snap [expr { $east_x - $bank_channel - $bank_width }] $site]
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

utl::info FLW 923 "macros: 4 partitions and 4 result banks placed"

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# The channels between partitions have routing only on M2, M4 and M6
# sideways, since the partitions block M1 to M6 and M7 runs north-south.
# Without a blockage the placer fills them with east-region logic up to
# 75 um from their mouths, and global routing overflows there. Soft
# blockages keep the global placer out of every channel and of the strip
# north of the column. Repair buffers on wires along a channel may still
# stand there, since a hard blockage would leave them no legal site.
set lane_width [micron $dbu [[[dict get $lanes 0] getMaster] getWidth]]
set column_east [expr { $column_x + $lane_width }]
set strips {}
for { set lane 0 } { $lane < 3 } { incr lane } {
  lappend strips [list [lindex [dict get $lane_span $lane] 1] [lindex [dict get $lane_span [expr { $lane + 1 }]] 0]]
}
lappend strips [list [lindex [dict get $lane_span 3] 1] $height]
foreach strip $strips {
  lassign $strip low high
  set blockage [odb::dbBlockage_create $block [expr { round($column_x * $dbu) }] [expr { round($low * $dbu) }] \
    [expr { round($column_east * $dbu) }] [expr { round($high * $dbu) }]]
  $blockage setSoft
}
utl::info FLW 926 "macros: [llength $strips] channel blockages between and above the partitions"
