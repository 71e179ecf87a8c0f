# ============================================================================
# detail_layers.tcl : gmu detailed routing held to M7
# ============================================================================

# Global routing named M8 as its top layer only to keep M7 free over the
# partitions. M8 and M9 carry the grid and no signal.
set_routing_layers -signal M2-M7 -clock M4-M7
