# ============================================================================
# handoff_read_cycle_fault.tcl : partition copy with one bank cut off
# ============================================================================

# Bank 1 of peer 0 loses its read data pins, so the leaf register of that
# buffer is no longer behind a two-bank mux
read_db $::env(FAULT_SOURCE_ODB)
set block [ord::get_db_block]
# The database keeps the brackets of generate blocks escaped
set name {g_peer\[0\].g_leaf.u_buffer.u_bank1.u_macro}
set macro [$block findInst $name]
if { $macro == "NULL" } {
  error "read cycle fault: no instance $name"
}

set cut 0
foreach iterm [$macro getITerms] {
  if { [string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
    $iterm disconnect
    incr cut
  }
}
if { $cut == 0 } {
  error "read cycle fault: $name has no connected read data pin"
}
write_db $::env(FAULT_ODB)
puts "read cycle fault: $cut read data pins of $name disconnected"
