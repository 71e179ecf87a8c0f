# ============================================================================
# config.mk : gmu settings for OpenROAD-flow-scripts
# ============================================================================

GMU_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
KIT        := $(FLOW_HOME)/platforms/asap7
LANE_VIEWS ?= $(GMU_ROOT)/build/gmu_lane/abstract
BANK       := fakeram_256x128

export GMU_ROOT
export GMU_FLOW    = $(GMU_ROOT)/flow
export PLATFORM    = asap7
export DESIGN_NAME = gmu

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT comes first, so flops, ties and clock buffers are LVT. Synthesis
# takes the partition's interface from its slow view.
export ASAP7_USE_VT          = LVT SLVT
export CORNER                = WC
export ADDITIONAL_LEFS       = $(KIT)/lef/$(BANK).lef $(LANE_VIEWS)/gmu_lane.lef
export ADDITIONAL_LIBS       = $(KIT)/lib/NLDM/$(BANK).lib $(LANE_VIEWS)/gmu_lane_slow.lib
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(KIT)/lib/NLDM/$(BANK).lib $(LANE_VIEWS)/gmu_lane_slow.lib
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(KIT)/lib/NLDM/$(BANK).lib $(LANE_VIEWS)/gmu_lane_fast.lib
export LAYER_PARASITICS_FILE = $(GMU_FLOW)/gmu/setup.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partitions are hardened on their own, so their RTL is left out and
# they stand as Liberty cells
export VERILOG_FILES          = $(filter-out $(GMU_ROOT)/rtl/gmu_lane% $(GMU_ROOT)/rtl/gmu_sram_128x64.sv, \
                                  $(sort $(wildcard $(GMU_ROOT)/rtl/*.sv)))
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

# 494.64 x 262.44 um: a 15.12 um ingress strip, the partition column
# (403.92 wide) and a 75.6 um east region. The partitions stand 60.48 um
# tall with 4.32 um channels, from 4.32 um above the south edge. These
# steps are multiples of 2.16 um, which keeps every partition on the row
# and M4 track grids.
export DIE_AREA            = 0 0 494.64 262.44
export LANE_COLUMN_X       = 15.12
export LANE_COLUMN_Y       = 4.32
export LANE_CHANNEL        = 4.32

# The rows stop one row short of the die's north and south edges. A rail
# on the die edge loses its vias to the straps (PDN-0195).
export CORE_AREA           = 0 0.27 494.64 262.17

export PRE_FLOORPLAN_TCL   = $(GMU_FLOW)/gmu/floorplan.tcl
export FOOTPRINT_TCL       = $(GMU_FLOW)/gmu/pins.tcl
export MACRO_PLACEMENT_TCL = $(GMU_FLOW)/gmu/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(GMU_FLOW)/gmu/pdn.tcl
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                = 0.55
export POST_GLOBAL_PLACE_TCL        = $(GMU_FLOW)/gmu/fence.tcl
export PRE_DETAIL_PLACE_TCL         = $(GMU_FLOW)/gmu/detail_place.tcl
export POST_DETAIL_PLACE_TCL        = $(GMU_FLOW)/gmu/place.tcl
