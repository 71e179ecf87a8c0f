# ============================================================================
# setup.tcl : gmu parasitic estimates for every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# The tree is routed on M5 (19 ohm/um), not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
