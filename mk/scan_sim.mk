# ============================================================================
# scan_sim.mk : scan shift simulation of both levels
# ============================================================================

SCAN_SIM              = $(BUILD)/scan-sim
SCAN_SIM_LANE_DB     ?= $(BUILD)/$(LANE)/results/asap7/$(LANE)/base/6_final.odb
SCAN_SIM_TOP_DB      ?= $(BUILD)/$(TOP)/results/asap7/$(TOP)/base/6_final.odb
# The specification's longest chain
SCAN_SIM_LIMIT       ?= 500
SCAN_SIM_SEED        ?= 1
SCAN_SIM_FAULT_CHAIN ?= 5
SCAN_SIM_KIT         ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
VERILATOR            ?= verilator

# The generated C++ is compiled without optimization: at -Os the partition
# took 7 minutes to build, and the shift itself runs in under a second. The
# clock tree's dummy loads leave their outputs open (PINMISSING), and the
# cells' specify blocks are not simulated (SPECIFYIGN).
SCAN_SIM_VERILATOR    = $(VERILATOR) --binary --timing -j 3 --top-module scan_shift_tb \
                        -Wno-SPECIFYIGN -Wno-PINMISSING --timescale 1ns/1ps -o scan_sim \
                        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: scan-sim-lane scan-sim-top scan-sim-fault

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# $(call scan_sim_database,DATABASE,TARGET)
scan_sim_database = test -f $(1) || { echo "FAIL  $(2): no database $(1)"; exit 1; }

# $(call scan_sim_netlist,DATABASE,FOLDER,PARTITION_TABLE)
scan_sim_netlist = SCAN_SIM_DB=$(1) SCAN_SIM_DIR=$(2) SCAN_SIM_BLOCK_CHAINS=$(3) \
                   $(OPENROAD) -exit -no_splash scripts/scan_sim_netlist.tcl

# $(call scan_sim_cells,FOLDER,MASTER_LISTS)
scan_sim_cells = $(PYTHON) scripts/scan_sim_cells.py --kit $(SCAN_SIM_KIT) --own tb/scan \
                 --output $(1)/cells.v $(2)

# $(call scan_sim_build,FOLDER,TABLE,DUT,SOURCES)
define scan_sim_build
	rm -rf $(1)/obj
	$(SCAN_SIM_VERILATOR) -Mdir $(1)/obj -GCHAINS=$$(awk '$$1 == "chains" { print $$2 }' $(2)) \
	  +define+SCAN_DUT=$(3) tb/scan/scan_shift_tb.sv tb/scan/$(3).sv $(4) \
	  $(1)/cells.v tb/scan/asap7_scan_flops.v > $(1)/build.log 2>&1 \
	  || { tail -40 $(1)/build.log; echo "FAIL  Verilator build in $(1)"; exit 1; }
endef

# $(call scan_sim_run,FOLDER,TABLE)
define scan_sim_run
	$(1)/obj/scan_sim +chains=$(2) +limit=$(SCAN_SIM_LIMIT) +seed=$(SCAN_SIM_SEED) | tee $(1)/sim.log
	grep -q "^SCAN PASS" $(1)/sim.log
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

SCAN_SIM_LANE_SOURCES = $(SCAN_SIM)/$(LANE)/netlist.v tb/macro/fakeram7_128x64.sv

scan-sim-lane:
	@$(call scan_sim_database,$(SCAN_SIM_LANE_DB),$@)
	$(call scan_sim_netlist,$(SCAN_SIM_LANE_DB),$(SCAN_SIM)/$(LANE),)
	$(call scan_sim_cells,$(SCAN_SIM)/$(LANE),$(SCAN_SIM)/$(LANE)/masters.txt)
	$(call scan_sim_build,$(SCAN_SIM)/$(LANE),$(SCAN_SIM)/$(LANE)/chains.txt,gmu_lane_scan_dut,$(SCAN_SIM_LANE_SOURCES))
	$(call scan_sim_run,$(SCAN_SIM)/$(LANE),$(SCAN_SIM)/$(LANE)/chains.txt)

# ----------------------------------------------------------------------------
# Top with the four partitions
# ----------------------------------------------------------------------------

# Each partition instance runs the partition's own netlist, so the top's
# chains and all 4 x 17 partition chains shift in one simulation.
SCAN_SIM_TOP_SOURCES  = $(SCAN_SIM)/$(TOP)/netlist.v $(SCAN_SIM)/$(TOP)/$(LANE)/netlist.v \
                        tb/macro/fakeram7_128x64.sv tb/macro/fakeram_256x128.sv

scan-sim-top:
	@$(call scan_sim_database,$(SCAN_SIM_LANE_DB),$@)
	@$(call scan_sim_database,$(SCAN_SIM_TOP_DB),$@)
	$(call scan_sim_netlist,$(SCAN_SIM_LANE_DB),$(SCAN_SIM)/$(TOP)/$(LANE),)
	$(call scan_sim_netlist,$(SCAN_SIM_TOP_DB),$(SCAN_SIM)/$(TOP),$(SCAN_SIM)/$(TOP)/$(LANE)/chains.txt)
	$(call scan_sim_cells,$(SCAN_SIM)/$(TOP),$(SCAN_SIM)/$(TOP)/masters.txt $(SCAN_SIM)/$(TOP)/$(LANE)/masters.txt)
	$(call scan_sim_build,$(SCAN_SIM)/$(TOP),$(SCAN_SIM)/$(TOP)/chains.txt,gmu_scan_dut,$(SCAN_SIM_TOP_SOURCES))
	$(call scan_sim_run,$(SCAN_SIM)/$(TOP),$(SCAN_SIM)/$(TOP)/chains.txt)

# ----------------------------------------------------------------------------
# Broken chain
# ----------------------------------------------------------------------------

# One flop of a partition chain is bypassed in a copy of the database. The
# simulation of that copy, checked against the chain table of the intact
# database, must fail and name that chain and no other.
SCAN_SIM_FAULT         = $(SCAN_SIM)/fault
SCAN_SIM_FAULT_PORT    = scan_in[$(SCAN_SIM_FAULT_CHAIN)]
SCAN_SIM_FAULT_SOURCES = $(SCAN_SIM_FAULT)/netlist.v tb/macro/fakeram7_128x64.sv

scan-sim-fault:
	@$(call scan_sim_database,$(SCAN_SIM_LANE_DB),$@)
	$(call scan_sim_netlist,$(SCAN_SIM_LANE_DB),$(SCAN_SIM_FAULT)/intact,)
	SCAN_SIM_DB=$(SCAN_SIM_LANE_DB) SCAN_SIM_FAULT_DB=$(SCAN_SIM_FAULT)/fault.odb \
	  SCAN_SIM_FAULT_CHAIN=$(SCAN_SIM_FAULT_CHAIN) $(OPENROAD) -exit -no_splash scripts/scan_sim_fault.tcl
	$(call scan_sim_netlist,$(SCAN_SIM_FAULT)/fault.odb,$(SCAN_SIM_FAULT),)
	$(call scan_sim_cells,$(SCAN_SIM_FAULT),$(SCAN_SIM_FAULT)/masters.txt)
	$(call scan_sim_build,$(SCAN_SIM_FAULT),$(SCAN_SIM_FAULT)/intact/chains.txt,gmu_lane_scan_dut,$(SCAN_SIM_FAULT_SOURCES))
	@set +e; $(SCAN_SIM_FAULT)/obj/scan_sim +chains=$(SCAN_SIM_FAULT)/intact/chains.txt \
	  +limit=$(SCAN_SIM_LIMIT) +seed=$(SCAN_SIM_SEED) > $(SCAN_SIM_FAULT)/sim.log 2>&1; rc=$$?; \
	grep -F "chain $(SCAN_SIM_FAULT_PORT) " $(SCAN_SIM_FAULT)/sim.log; \
	grep -E "^(MISS|SCAN)" $(SCAN_SIM_FAULT)/sim.log; \
	named=$$(grep -c -F "MISS  chain $(SCAN_SIM_FAULT_PORT):" $(SCAN_SIM_FAULT)/sim.log); \
	others=$$(grep "^MISS  chain " $(SCAN_SIM_FAULT)/sim.log | grep -c -v -F "chain $(SCAN_SIM_FAULT_PORT):"); \
	if [ $$rc -ne 0 ] && [ $$named -gt 0 ] && [ $$others -eq 0 ]; then \
	  echo "scan-sim-fault: the broken chain $(SCAN_SIM_FAULT_PORT) was caught, as expected"; \
	else \
	  echo "scan-sim-fault: expected a failure naming $(SCAN_SIM_FAULT_PORT) alone, got exit $$rc"; exit 1; \
	fi
