# ============================================================================
# handoff.mk : GDS, LEF, Liberty, netlist, SPEF and SDC for integration
# ============================================================================

# The views are written from another build folder's final databases when
# HANDOFF_SRC names it. Nothing is written there, and the databases are not
# prerequisites, so that make never rebuilds a level from here.
HANDOFF_SRC     ?= $(BUILD)
HANDOFF_OUT     ?= $(BUILD)/handoff
HANDOFF_FAULT   ?= $(HANDOFF_OUT)-fault
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC_gmu ?= constraints/$(TOP)/func.sdc

handoff_results = $(abspath $(HANDOFF_SRC)/$(1)/results/asap7/$(1)/base)
HANDOFF_LANE_DB := $(call handoff_results,$(LANE))
HANDOFF_TOP_DB  := $(call handoff_results,$(TOP))
HANDOFF_DIR     := $(abspath $(HANDOFF_OUT))
HANDOFF_WORK    := $(HANDOFF_DIR)/work

.PHONY: handoff handoff-check handoff-fault

# ----------------------------------------------------------------------------
# Flow sessions
# ----------------------------------------------------------------------------

# $(call handoff_session,LEVEL,SCRIPT,LOG,SETTINGS) runs one OpenROAD
# session through the flow's run target, which gives the level's Liberty
# lists, and stops the recipe when it fails. handoff_flow does not stop it.
# The typical list is not in the flow's settings and is named here.
handoff_flow    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(HANDOFF_WORK)/$(1) \
                  NUM_CORES=$(HANDOFF_THREADS) LANE_VIEWS=$(HANDOFF_DIR)/$(LANE) $(4) \
                  run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) > /dev/null
handoff_session = $(call handoff_flow,$(1),$(2),$(3),$(4)) \
                  || { echo "handoff: $(3) of $(1) failed, see $(HANDOFF_WORK)/$(1)/logs"; exit 1; }

HANDOFF_TYPICAL_lane := 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
HANDOFF_TYPICAL_top  := 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(KIT)/lib/NLDM/$$(BANK).lib $$(LANE_VIEWS)/gmu_lane_typical.lib'

# ----------------------------------------------------------------------------
# Files of the hand-off and their sources
# ----------------------------------------------------------------------------

HANDOFF_FILES = \
  $(LANE)/$(LANE).gds=$(HANDOFF_LANE_DB)/6_final.gds \
  $(LANE)/$(LANE).lef=$(HANDOFF_LANE_DB)/6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE)/$(LANE)_$(corner).lib=$(HANDOFF_LANE_DB)/6_final.odb \
    $(LANE)/$(LANE)_$(corner)_insertion.txt=$(HANDOFF_LANE_DB)/6_final.odb) \
  $(LANE)/$(LANE).v=$(HANDOFF_LANE_DB)/6_final.v \
  $(LANE)/$(LANE).spef=$(HANDOFF_LANE_DB)/6_final.spef \
  $(LANE)/func.sdc=constraints/$(LANE)/func.sdc \
  $(LANE)/shift.sdc=constraints/$(LANE)/shift.sdc \
  $(TOP)/$(TOP).gds=$(HANDOFF_TOP_DB)/6_final.gds \
  $(TOP)/$(TOP).lef=$(HANDOFF_TOP_DB)/6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/$(TOP)_$(corner).lib=$(HANDOFF_TOP_DB)/6_final.odb \
    $(TOP)/$(TOP)_$(corner)_clocks.txt=$(HANDOFF_TOP_DB)/6_final.odb) \
  $(TOP)/$(TOP).v=$(HANDOFF_TOP_DB)/6_final.v \
  $(TOP)/$(TOP).spef=$(HANDOFF_TOP_DB)/6_final.spef \
  $(TOP)/func.sdc=constraints/$(TOP)/func.sdc \
  $(TOP)/shift.sdc=constraints/$(TOP)/shift.sdc \
  release/release_macros.py=scripts/release_macros.py \
  release/macros.txt=$(FLOW_HOME)/platforms/asap7 \
  read_cycle.txt=$(HANDOFF_LANE_DB)/6_final.odb \
  checks.txt=handoff-check

# $(call handoff_manifest,FOLDER)
handoff_manifest = $(PYTHON) scripts/handoff_manifest.py --dir $(1) \
                   --database $(LANE)=$(HANDOFF_LANE_DB)/6_final.odb --database $(TOP)=$(HANDOFF_TOP_DB)/6_final.odb \
                   --setting views=$(abspath constraints/$(LANE)/func.sdc),$(abspath $(HANDOFF_SDC_gmu)) \
                   $(foreach item,$(HANDOFF_FILES),--file $(item))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

handoff:
	@for file in $(addprefix $(HANDOFF_LANE_DB)/6_final.,odb spef gds v) $(addprefix $(HANDOFF_TOP_DB)/6_final.,odb spef gds v); do \
	  test -f $$file || { echo "handoff: $$file not found"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/$(LANE) $(HANDOFF_DIR)/$(TOP) $(HANDOFF_DIR)/release

	@# partition: the flow's own view script, on links to the final database
	mkdir -p $(HANDOFF_WORK)/$(LANE)/results/asap7/$(LANE)/base
	ln -s $(HANDOFF_LANE_DB)/6_final.odb $(HANDOFF_LANE_DB)/6_final.spef $(HANDOFF_WORK)/$(LANE)/results/asap7/$(LANE)/base/
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,$(LANE),$(CURDIR)/flow/$(LANE)/abstract.tcl,abstract_$$corner, \
	    VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR)/$(LANE) VIEW_SDC=$(abspath constraints/$(LANE)/func.sdc) \
	    VIEW_STAGE=final $(HANDOFF_TYPICAL_lane)); \
	done

	@# top, over the partition's views of the same corner
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,$(TOP),$(CURDIR)/scripts/handoff_views.tcl,views_$$corner, \
	    VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR)/$(TOP) VIEW_SDC=$(abspath $(HANDOFF_SDC_gmu)) \
	    VIEW_ODB=$(HANDOFF_TOP_DB)/6_final.odb VIEW_SPEF=$(HANDOFF_TOP_DB)/6_final.spef $(HANDOFF_TYPICAL_top)); \
	done

	@# layout, netlists, parasitics and constraints
	$(HANDOFF_PYTHON) scripts/handoff_gds.py merge --top $(HANDOFF_TOP_DB)/6_final.gds \
	  --partition $(HANDOFF_LANE_DB)/6_final.gds --output $(HANDOFF_DIR)/$(TOP)/$(TOP).gds
	for level in $(LANE) $(TOP); do \
	  database=$(abspath $(HANDOFF_SRC))/$$level/results/asap7/$$level/base; \
	  test $$level = $(TOP) || cp $$database/6_final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp $$database/6_final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	  cp $$database/6_final.spef $(HANDOFF_DIR)/$$level/$$level.spef; \
	  cp constraints/$$level/func.sdc constraints/$$level/shift.sdc $(HANDOFF_DIR)/$$level/; \
	done

	@# memory release and the read cycle
	cp scripts/release_macros.py $(HANDOFF_DIR)/release/
	$(PYTHON) scripts/release_macros.py --output $(HANDOFF_DIR)/release/macros.txt
	$(MAKE) --no-print-directory read-cycle READ_CYCLE_DIR=$(HANDOFF_WORK)/read-cycle \
	  READ_CYCLE_ODB=$(HANDOFF_LANE_DB)/6_final.odb READ_CYCLE_THREADS=$(HANDOFF_THREADS) > /dev/null
	cp $(HANDOFF_WORK)/read-cycle/read_cycle.txt $(HANDOFF_DIR)/

	$(MAKE) --no-print-directory handoff-check
	$(call handoff_manifest,$(HANDOFF_DIR))
	@echo "handoff: views in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST.txt"

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Every LEF and Liberty view is read into OpenROAD and each GDS into
# KLayout. All are tried before the target fails.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)

handoff-check:
	@status=0; \
	CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)) CHECK_REPORT=$(abspath $(HANDOFF_CHECK_DIR))/checks.txt \
	  $(call handoff_flow,$(TOP),$(CURDIR)/scripts/handoff_check.tcl,check,) || status=1; \
	cat $(HANDOFF_CHECK_DIR)/checks.txt | grep -v "^ok " || true; \
	echo "" >> $(HANDOFF_CHECK_DIR)/checks.txt; \
	$(HANDOFF_PYTHON) scripts/handoff_gds.py check --gds $(HANDOFF_CHECK_DIR)/$(TOP)/$(TOP).gds \
	  --top-cell $(TOP) --partition-cell $(LANE) --instances 4 2>&1 | tee -a $(HANDOFF_CHECK_DIR)/checks.txt || status=1; \
	$(HANDOFF_PYTHON) scripts/handoff_gds.py check --gds $(HANDOFF_CHECK_DIR)/$(LANE)/$(LANE).gds \
	  --top-cell $(LANE) --partition-cell $(LANE) 2>&1 | tee -a $(HANDOFF_CHECK_DIR)/checks.txt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Damaged hand-off
# ----------------------------------------------------------------------------

# A copy of the hand-off with six faults must fail the read-back and the
# manifest, naming each: a pin taken out of the partition's LEF, the top's
# fast Liberty missing, its typical Liberty cut short, its slow Liberty with
# the min and max clock tree paths swapped, and the partition cell emptied
# in the top's GDS. The merge must then refill that cell from the
# partition's GDS, and the refilled file must pass.
HANDOFF_FAULT_LINES := "FAIL  gmu_lane_slow.lib and gmu_lane.lef name the same pins (1 only in the Liberty" \
                       "FAIL  .*/gmu/gmu_fast.lib not found" \
                       "FAIL  read_liberty .*/gmu/gmu_typical.lib" \
                       "FAIL  gmu_slow.lib: clk min_clock_tree_path above max_clock_tree_path" \
                       "handoff gds: FAIL .*gmu.gds: gmu_lane is empty" \
                       "handoff manifest: FAIL  gmu/gmu_fast.lib is missing"

handoff-fault:
	@test -f $(HANDOFF_DIR)/MANIFEST.txt || { echo "handoff-fault: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/$(LANE) $(HANDOFF_FAULT)/$(TOP) $(HANDOFF_FAULT)/release
	for file in $$(cd $(HANDOFF_DIR) && ls $(LANE)/* $(TOP)/* release/* read_cycle.txt); do \
	  ln -s $(HANDOFF_DIR)/$$file $(HANDOFF_FAULT)/$$file; \
	done
	rm $(HANDOFF_FAULT)/$(LANE)/$(LANE).lef $(HANDOFF_FAULT)/$(TOP)/$(TOP)_fast.lib \
	  $(HANDOFF_FAULT)/$(TOP)/$(TOP)_typical.lib $(HANDOFF_FAULT)/$(TOP)/$(TOP)_slow.lib $(HANDOFF_FAULT)/$(TOP)/$(TOP).gds
	sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' $(HANDOFF_DIR)/$(LANE)/$(LANE).lef > $(HANDOFF_FAULT)/$(LANE)/$(LANE).lef
	head -c 200000 $(HANDOFF_DIR)/$(TOP)/$(TOP)_typical.lib > $(HANDOFF_FAULT)/$(TOP)/$(TOP)_typical.lib
	sed 's/min_clock_tree_path/swapped_clock_tree_path/; s/max_clock_tree_path/min_clock_tree_path/; s/swapped_clock_tree_path/max_clock_tree_path/' \
	  $(HANDOFF_DIR)/$(TOP)/$(TOP)_slow.lib > $(HANDOFF_FAULT)/$(TOP)/$(TOP)_slow.lib
	$(HANDOFF_PYTHON) scripts/handoff_gds.py clear --gds $(HANDOFF_DIR)/$(TOP)/$(TOP).gds --cell $(LANE) \
	  --output $(HANDOFF_FAULT)/$(TOP)/$(TOP).gds
	@set +e; \
	out=$$($(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_FAULT) 2>&1; \
	       $(call handoff_manifest,$(HANDOFF_FAULT)) 2>&1); \
	missing=0; \
	for pattern in $(HANDOFF_FAULT_LINES); do \
	  if grep -q -- "$$pattern" <<< "$$out"; then echo "seen:    $$pattern"; \
	  else echo "missing: $$pattern"; missing=1; fi; \
	done; \
	test $$missing -eq 0 || { echo "$$out" | grep FAIL; echo "handoff-fault: a fault was not reported"; exit 1; }
	$(HANDOFF_PYTHON) scripts/handoff_gds.py merge --top $(HANDOFF_FAULT)/$(TOP)/$(TOP).gds \
	  --partition $(HANDOFF_DIR)/$(LANE)/$(LANE).gds --output $(HANDOFF_FAULT)/$(TOP)/refilled.gds
	$(HANDOFF_PYTHON) scripts/handoff_gds.py check --gds $(HANDOFF_FAULT)/$(TOP)/refilled.gds \
	  --top-cell $(TOP) --partition-cell $(LANE) --instances 4
	@echo "handoff-fault: every fault was reported, and the emptied partition cell was refilled"
