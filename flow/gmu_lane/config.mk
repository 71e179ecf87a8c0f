# ============================================================================
# config.mk : gmu_lane settings for OpenROAD-flow-scripts
# ============================================================================

GMU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
KIT      := $(FLOW_HOME)/platforms/asap7

export GMU_ROOT
export GMU_FLOW    = $(GMU_ROOT)/flow
export PLATFORM    = asap7
export DESIGN_NAME = gmu_lane

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT comes first, so flops, ties and clock buffers are LVT
export ASAP7_USE_VT          = LVT SLVT
export CORNER                = WC
export ADDITIONAL_LEFS       = $(KIT)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS       = $(KIT)/lib/NLDM/fakeram7_128x64.lib
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(GMU_FLOW)/gmu_lane/setup.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES          = $(sort $(wildcard $(GMU_ROOT)/rtl/gmu_lane*.sv)) \
                                $(GMU_ROOT)/rtl/gmu_sram_128x64.sv
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1

# The kit's adder map (FAx1, HAxp5) is slow at this clock
export ADDER_MAP_FILE         =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline holds the placed netlist at 52% of the rows. Its derivation
# stands in the synthesis run record, section 3.
export DIE_AREA            = 0 0 403.92 60.48

# The rows stop one row short of the die's north and south edges. A rail
# on the die edge loses its vias to the straps (PDN-0195).
export CORE_AREA           = 0 0.27 403.92 60.21

export PRE_FLOORPLAN_TCL   = $(GMU_FLOW)/gmu_lane/floorplan.tcl
export FOOTPRINT_TCL       = $(GMU_FLOW)/gmu_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(GMU_FLOW)/gmu_lane/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(GMU_FLOW)/gmu_lane/pdn.tcl
export MAX_ROUTING_LAYER   = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.50
export POST_DETAIL_PLACE_TCL = $(GMU_FLOW)/gmu_lane/place.tcl
