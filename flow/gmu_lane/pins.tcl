# ============================================================================
# pins.tcl : gmu_lane pin placement by edge
# ============================================================================

source $::env(GMU_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { double([[$block getDieArea] dx]) / $dbu }]
set height [expr { double([[$block getDieArea] dy]) / $dbu }]

# Four M4 tracks between pins
set pitch 0.192

# ----------------------------------------------------------------------------
# West edge: element stream from the ingress
# ----------------------------------------------------------------------------

# Centred on the band between the macro rows, where the input register and
# the write bus sit
set west [pin_bits $block {
  {^in_valid$} {^in_ready$} {^in_elem$} {^in_last$} {^in_peer\[}
  {^in_index\[} {^in_value\[} {^in_peer_ready\[}
}]
place_pin_line $west west M4 [expr { $height / 2 }] $pitch

# ----------------------------------------------------------------------------
# East edge: merged stream, configuration, status, reset and scan
# ----------------------------------------------------------------------------

set output [pin_bits $block {
  {^out_valid$} {^out_ready$} {^out_elem$} {^out_last$} {^out_index\[}
  {^out_value\[} {^out_bin\[}
}]
lassign [place_pin_line $output east M4 [expr { $height / 2 }] $pitch] output_low output_high

set config [pin_bits $block {{^cfg_} {^stat_}}]
set config_center [expr { $output_high + $pitch * (1 + [llength $config] / 2.0) + 1.0 }]
place_pin_line $config east M4 $config_center $pitch

set test [pin_bits $block {{^rst_n$} {^scan_en$} {^scan_in\[} {^scan_out\[}}]
set test_center [expr { $output_low - $pitch * (1 + [llength $test] / 2.0) - 1.0 }]
place_pin_line $test east M4 $test_center $pitch

# ----------------------------------------------------------------------------
# South edge: clock
# ----------------------------------------------------------------------------

# clk enters at the middle of the south edge. The partition's own tree then
# starts at its centre, and the top reaches the pin through the channel
# below each partition.
place_pin_line {clk} south M5 [expr { $width / 2 }] $pitch

set placed 0
foreach term [$block getBTerms] {
  if { [$term getFirstPinPlacementStatus] != "NONE" } {
    incr placed
  }
}
utl::info FLW 910 "pins: $placed of [llength [$block getBTerms]] ports placed"
