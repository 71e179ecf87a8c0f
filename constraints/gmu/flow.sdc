# ============================================================================
# flow.sdc : gmu constraints for the flow after the clock tree
# ============================================================================

# ORFS writes each stage's SDC with write_sdc, which loses the port budgets'
# reference to the tree and the -to list of every exception. The stages
# after the tree read this file instead, which reads the functional SDC
# against the built tree.
set ::clock_tree_built 1
source $::env(GMU_SDC)
