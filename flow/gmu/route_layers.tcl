# ============================================================================
# route_layers.tcl : gmu global routing layers over the partitions
# ============================================================================

# The global router copies a block's obstructions on the layer below its
# top routing layer onto that top layer. The partitions block M1 to M6, so
# with M7 on top the router sees no capacity at all over them on M7, and
# the partition clock trunk and every other wire that crosses the column
# overflow (run top-10: 531 units on M5). With M8 named as the top layer
# and given no capacity, M7 over the partitions keeps its tracks and M8
# gets no guide. Detailed routing is held to M7 again ahead of it.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M8 1.0
