# ============================================================================
# detail_place.tcl : gmu mirroring in a fixed order
# ============================================================================

# The stock detailed placement step ends with the tool's optimize_mirroring,
# whose result follows the order of database pointers (two builds of one
# database mirrored different cells). The command is taken over here by
# mirror_cells, which makes the same moves in an order of its own.

source $::env(GMU_FLOW)/common/mirror.tcl

if { [info commands tool_optimize_mirroring] == "" } {
  rename optimize_mirroring tool_optimize_mirroring
}
proc optimize_mirroring { args } {
  mirror_cells
}
