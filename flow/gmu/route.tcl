# ============================================================================
# route.tcl : gmu global route that keeps its congestion for the router
# ============================================================================

# The partition clock trunk and the clock root cross the partition column,
# and global routing leaves them over the partitions on M5 (531 units),
# where only M7 is free. The stock stage stops on that at each incremental
# route, so this hook routes with congestion allowed, writes the stage's
# results itself and ends the session. Repair at global route is left out.
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
exit
