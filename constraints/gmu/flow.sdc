# ============================================================================
# flow.sdc : gmu constraints for the flow after the clock tree
# ============================================================================

# ORFS writes each stage's SDC with write_sdc, which loses the port budgets'
# reference to the tree and the -to list of every exception. The stages
# after the tree read this file instead, which reads the functional SDC
# against the built tree.
set ::clock_tree_built 1
source $::env(GMU_SDC)

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The flow times one mode, with scan_en free so that shift paths get hold
# repair. Its setup to the SE pins is not a functional path: sign-off holds
# scan_en at 0 in func and times it at the 10 ns shift period. Setup from
# scan_en is therefore left out here, and its hold stays timed.
set_false_path -setup -from [get_ports scan_en]
