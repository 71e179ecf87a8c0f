# ============================================================================
# clock_fault.tcl : SRAM clock pin taken off the tree
# ============================================================================

# Reads CHECK_ODB, takes the clock pin of the first buffer bank of peer 0
# off its net and writes the copy to FAULT_ODB. clock_report.tcl must
# report that no clock reaches it.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set sram [$block findInst {g_peer\[0\].g_leaf.u_buffer.u_bank0.u_macro}]
[$sram findITerm clk] disconnect
puts "fault: clock pin of [$sram getName] left open"

write_db $::env(FAULT_ODB)
