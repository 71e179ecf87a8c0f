# ============================================================================
# Makefile : Damietta-GMU implementation flow on OpenROAD-flow-scripts
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help
MAKEFLAGS   += --no-builtin-rules

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 4
PYTHON      ?= python3
OPENROAD    ?= openroad

export FLOW_HOME

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so it goes on make's command line.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Longest scan chain of each level; stitching stops when the RTL declares
# too few chains for it
SCAN_CHAIN_LIMIT_gmu_lane ?= 500
SCAN_CHAIN_LIMIT_gmu      ?= 500

BUILD       := build
RELEASE     := $(BUILD)/release/macros.txt
RTL         := $(sort $(wildcard rtl/*.sv))

FORCE:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content_sum,FILES,SETTINGS) writes the hash of the files and the
# settings to the target, and touches it only when they changed. A stage
# that depends on the sum is rerun when its inputs' content changes, never
# because of a file's date.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sum=) changed"; fi
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

LANE        := gmu_lane
TOP         := gmu

# The functional mode's SDC is the flow's. It leaves scan_en free, so that
# shift paths get hold repair too.
sdc_of       = $(abspath constraints/$(1)/func.sdc)

orfs_of      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/$(1)/$(if $(2),$(2),config.mk) \
               WORK_HOME=$(abspath $(BUILD)/$(1)) \
               SDC_FILE=$(call sdc_of,$(1)) \
               NUM_CORES=$(NUM_CORES) \
               DONT_USE_CELLS='$(DONT_USE)' \
               SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT_$(1)) \
               LANE_VIEWS=$(abspath $(BUILD)/$(LANE)/abstract)

results_of   = $(BUILD)/$(1)/results/asap7/$(1)/base
reports_of   = $(BUILD)/$(1)/reports/asap7/$(1)/base
stamp_of     = $(BUILD)/$(1)/stamps

report_of    = $(call orfs_of,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl \
               RUN_LOG_NAME_STEM=3_report REPORT_STAGE=place REPORT_DIR=$(abspath $(BUILD)/$(1)/reports)

LANE_ORFS   := $(call orfs_of,$(LANE))
LANE_STAMP  := $(call stamp_of,$(LANE))
LANE_SDC    := $(call sdc_of,$(LANE))
LANE_VIEWS  := $(BUILD)/$(LANE)/abstract

SETTINGS    := DONT_USE=$(DONT_USE)

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

.PHONY: help
help:
	@echo "Damietta-GMU flow targets (NUM_CORES=$(NUM_CORES), at most two runs at once)"
	@echo ""
	@echo "  macros              release macro list, $(RELEASE)"
	@echo "  check-macros        netlists and databases use released macros only"
	@echo "  check-macros-fault  the check must fail on tests/cases/withdrawn_macro.v"
	@echo ""
	@echo "  synth-lane          Yosys netlist of gmu_lane, $(BUILD)/$(LANE)/synth.v"
	@echo "  floorplan-lane      outline, macros, pins, taps, grid, scan swap"
	@echo "  place-lane          global and detailed placement, scan stitching, timing report"
	@echo "  report-lane         timing, cell mix, utilization and checks of the placed partition"
	@echo "  check-lane          constraints, supplies, grid and legality of the placed partition"
	@echo "  cts-lane            clock tree, macro clocks, port budgets, repair"
	@echo "  grt-lane            global route with repair"
	@echo "  route-lane          detailed route and filler cells"
	@echo "  final-lane          metal fill, extraction, final report, GDS"
	@echo "  abstract-lane       LEF and slow/typical/fast Liberty of the routed partition"
	@echo ""
	@echo "  synth-top           Yosys netlist of gmu, partitions as their Liberty cells"
	@echo "  floorplan-top       outline, partitions and banks, pins, taps, grid, scan swap"
	@echo "  place-top           global and detailed placement, scan stitching, timing report"
	@echo "  report-top          timing, cell mix, utilization and checks of the placed top"
	@echo "  check-top           constraints, supplies, grid and legality of the placed top"
	@echo "  cts-top, grt-top, route-top, final-top   as for the partition"
	@echo "  eco-top, trim-top   re-route stage; SLVT swaps on the routed top"
	@echo "  fix-top             repeaters on slews left within 5% of the limit, top routed again"
	@echo ""
	@echo "  signoff             both levels to GDS, signoff on each, the own checks"
	@echo "  long-nets           nets of the routed top over a third of the die or four repeaters"
	@echo "  compare-builds      first stage that differs from the build in COMPARE_A"
	@echo "  clean-lane, clean-top  remove a level's build folder"

# ----------------------------------------------------------------------------
# Memory release
# ----------------------------------------------------------------------------

.PHONY: macros check-macros check-macros-fault
macros: $(RELEASE)

$(BUILD)/release/kit.sum: scripts/release_macros.py FORCE
	$(call content_sum,scripts/release_macros.py $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef) \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fake*.lib),)

$(RELEASE): $(BUILD)/release/kit.sum
	$(PYTHON) scripts/release_macros.py --output $@

# Every netlist and database built so far; at least the two netlists
check-macros: $(RELEASE) $(BUILD)/$(LANE)/synth.v $(BUILD)/$(TOP)/synth.v
	$(PYTHON) scripts/check_macros.py --list $(RELEASE) --allow $(LANE) \
	  $(wildcard $(BUILD)/$(LANE)/synth.v $(BUILD)/$(LANE)/floorplan.odb $(BUILD)/$(LANE)/place.odb \
	             $(BUILD)/$(TOP)/synth.v $(BUILD)/$(TOP)/floorplan.odb $(BUILD)/$(TOP)/place.odb)

# The withdrawn shape must be caught with exit code 1 and the master named
check-macros-fault: $(RELEASE)
	@set +e; out=$$($(PYTHON) scripts/check_macros.py --list $(RELEASE) tests/cases/withdrawn_macro.v); rc=$$?; \
	echo "$$out"; \
	if [ $$rc -eq 1 ] && grep -q "u_bank uses fakeram_256x64" <<< "$$out"; then \
	  echo "check-macros-fault: the withdrawn macro was caught, as expected"; \
	else \
	  echo "check-macros-fault: expected exit 1 naming fakeram_256x64, got exit $$rc"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# $(1) design, $(2) short name, $(3) views of hardened blocks inside it
define level_rules

.PHONY: synth-$(2) floorplan-$(2) place-$(2) report-$(2) check-$(2) clean-$(2)
synth-$(2): $(BUILD)/$(1)/synth.v
floorplan-$(2): $(BUILD)/$(1)/floorplan.odb
place-$(2): $(BUILD)/$(1)/place.odb

# synthesis: RTL to canonical RTLIL, then to the netlist only if that changed
$(BUILD)/$(1)/stamps/rtl.sum: $(3) FORCE
	$$(call content_sum,$(RTL) $(call sdc_of,$(1)) flow/$(1)/config.mk $(3),$(SETTINGS))

$(BUILD)/$(1)/stamps/canon.done: $(BUILD)/$(1)/stamps/rtl.sum
	$(call orfs_of,$(1)) do-yosys-canonicalize
	touch $$@

$(BUILD)/$(1)/stamps/synth.sum: $(BUILD)/$(1)/stamps/canon.done FORCE
	$$(call content_sum,$(call results_of,$(1))/1_1_yosys_canonicalize.rtlil \
	  $(call sdc_of,$(1)) flow/$(1)/config.mk $(3),$(SETTINGS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth.sum $(RELEASE)
	$(call orfs_of,$(1)) do-yosys
	cp $(call results_of,$(1))/1_2_yosys.v $$@
	cp $(call reports_of,$(1))/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
	$(PYTHON) scripts/check_macros.py --list $(RELEASE) --allow $(LANE) $$@

# floorplan: database, outline, macros, pins, scan swap, taps, grid
$(BUILD)/$(1)/stamps/floorplan.sum: $(BUILD)/$(1)/synth.v $(3) FORCE
	$$(call content_sum,$(BUILD)/$(1)/synth.v $(call sdc_of,$(1)) flow/$(1)/config.mk \
	  $(wildcard flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl \
	             flow/$(1)/pdn.tcl) flow/common/scan.tcl flow/common/pins.tcl $(3),$(SETTINGS))

# OpenSTA's write_sdc drops the -to list of set_max_delay and of
# set_false_path -hold, which turns them into blanket exceptions. Each
# stage's SDC is therefore the committed file, copied in after the steps
# that would write their own.
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sum
	$(call orfs_of,$(1)) do-1_synth
	cp $(call sdc_of,$(1)) $(call results_of,$(1))/1_synth.sdc
	$(call orfs_of,$(1)) do-2_1_floorplan
	cp $(call sdc_of,$(1)) $(call results_of,$(1))/2_1_floorplan.sdc
	$(call orfs_of,$(1)) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc
	cp $(call results_of,$(1))/2_floorplan.odb $$@
	$(PYTHON) scripts/check_macros.py --list $(RELEASE) --allow $(LANE) $$@

# placement: global placement, scan stitching, repair, detailed placement
$(BUILD)/$(1)/stamps/place.sum: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call content_sum,$(BUILD)/$(1)/floorplan.odb flow/$(1)/config.mk \
	  $(wildcard flow/$(1)/setup.tcl flow/$(1)/place.tcl flow/$(1)/fence.tcl flow/$(1)/reset.tcl flow/$(1)/detail_place.tcl) \
	  flow/common/scan.tcl $(if $(wildcard flow/$(1)/detail_place.tcl),flow/common/mirror.tcl),$(SETTINGS) \
	  SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT_$(1)))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/stamps/place.sum
	$(call orfs_of,$(1)) do-place
	cp $(call results_of,$(1))/3_place.odb $$@
	$(call report_of,$(1))

report-$(2):
	$(call report_of,$(1))

# Unconstrained endpoints, SDC objects that match nothing, open supply
# pins, grid faults and illegal placement each fail the level
check-$(2): $(BUILD)/$(1)/place.odb
	@awk '$$$$1 ~ /^(check_setup_items|open_supply_pins|grid_faults|placement_faults)$$$$/ { \
	  print "$(1):", $$$$1, $$$$2; if ($$$$2 != 0) failed = 1 } END { exit failed }' \
	  $(BUILD)/$(1)/reports/place_summary.txt
	@unmatched=$$$$(grep -c "WARNING STA-.* not found" $(BUILD)/$(1)/logs/asap7/$(1)/base/3_report.log || true); \
	echo "$(1): sdc_unmatched $$$$unmatched"; test "$$$$unmatched" = 0

# clock tree: macro clocks off, tree, macro clocks ahead of the registers,
# port budgets again, repair. write_sdc loses the budgets' reference to the
# tree and the exceptions' -to lists, so each later stage reads flow.sdc.
.PHONY: cts-$(2) grt-$(2) route-$(2) final-$(2)
cts-$(2): $(BUILD)/$(1)/cts.odb
grt-$(2): $(BUILD)/$(1)/grt.odb
route-$(2): $(BUILD)/$(1)/route.odb
final-$(2): $(BUILD)/$(1)/final.odb

$(BUILD)/$(1)/stamps/cts.sum: $(BUILD)/$(1)/place.odb FORCE
	$$(call content_sum,$(BUILD)/$(1)/place.odb flow/$(1)/config.mk flow/$(1)/clock_route.mk flow/common/clock.tcl \
	  $(wildcard flow/$(1)/setup.tcl flow/$(1)/clock_setup.tcl flow/$(1)/clock.tcl constraints/$(1)/*.sdc),$(SETTINGS))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/stamps/cts.sum
	$(call orfs_of,$(1),clock_route.mk) do-cts
	cp constraints/$(1)/flow.sdc $(call results_of,$(1))/4_cts.sdc
	cp $(call results_of,$(1))/4_cts.odb $$@

# global route with repair on its parasitics
$(BUILD)/$(1)/stamps/grt.sum: $(BUILD)/$(1)/cts.odb FORCE
	$$(call content_sum,$(BUILD)/$(1)/cts.odb flow/$(1)/config.mk flow/$(1)/clock_route.mk $(wildcard flow/$(1)/route_layers.tcl flow/$(1)/detail_layers.tcl),$(SETTINGS))

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/stamps/grt.sum
	$(call orfs_of,$(1),clock_route.mk) do-5_1_grt
	cp constraints/$(1)/flow.sdc $(call results_of,$(1))/5_1_grt.sdc
	cp $(call results_of,$(1))/5_1_grt.odb $$@

# detailed route and filler cells
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/grt.odb
	$(call orfs_of,$(1),clock_route.mk) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call results_of,$(1))/5_route.odb $$@

# metal fill, final report with extracted parasitics, GDS
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/route.odb
	$(call orfs_of,$(1),clock_route.mk) do-finish
	$(call orfs_of,$(1),clock_route.mk) do-gds
	cp $(call results_of,$(1))/6_final.spef $(BUILD)/$(1)/final.spef
	cp $(call results_of,$(1))/6_final.odb $$@

# Re-route stage: repairs from the routed database with its extracted
# parasitics (flow/LEVEL/eco.tcl), which removes every signal wire and
# routes the level again, then the finishing report and the GDS again.
# Each run starts from the copy that the final stage left.
.PHONY: eco-$(2)
eco-$(2): $(BUILD)/$(1)/eco.odb

$(BUILD)/$(1)/stamps/eco.sum: $(BUILD)/$(1)/final.odb FORCE
	$$(call content_sum,$(BUILD)/$(1)/final.odb flow/$(1)/config.mk flow/$(1)/clock_route.mk \
	  $(wildcard flow/$(1)/eco.tcl flow/$(1)/route_layers.tcl flow/$(1)/detail_layers.tcl),$(SETTINGS))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/stamps/eco.sum
	cp $(BUILD)/$(1)/final.odb $(call results_of,$(1))/6_eco_in.odb
	cp $(BUILD)/$(1)/final.spef $(call results_of,$(1))/6_eco_in.spef
	$(call orfs_of,$(1),clock_route.mk) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(call orfs_of,$(1),clock_route.mk) do-6_report do-gds
	cp $(call results_of,$(1))/6_final.odb $$@

clean-$(2):
	rm -rf $(BUILD)/$(1)

endef

LANE_VIEW_FILES := $(LANE_VIEWS)/$(LANE).lef $(LANE_VIEWS)/$(LANE)_slow.lib $(LANE_VIEWS)/$(LANE)_typical.lib \
                   $(LANE_VIEWS)/$(LANE)_fast.lib $(LANE_VIEWS)/$(LANE)_slow_insertion.txt

$(eval $(call level_rules,$(LANE),lane,))
$(eval $(call level_rules,$(TOP),top,$(LANE_VIEW_FILES)))

# Last setup misses of the routed top, by threshold swaps that change no
# wire (flow/gmu/trim.tcl), then the finishing report and the GDS again
.PHONY: trim-top
trim-top: $(BUILD)/$(TOP)/trim.odb

$(BUILD)/$(TOP)/stamps/trim.sum: $(BUILD)/$(TOP)/eco.odb FORCE
	$(call content_sum,$(BUILD)/$(TOP)/eco.odb flow/$(TOP)/trim.tcl flow/$(TOP)/trim_apply.tcl flow/$(TOP)/config.mk \
	  flow/$(TOP)/clock_route.mk,$(SETTINGS))

$(BUILD)/$(TOP)/trim.odb: $(BUILD)/$(TOP)/stamps/trim.sum
	cp $(BUILD)/$(TOP)/eco.odb $(call results_of,$(TOP))/6_trim_in.odb
	$(call orfs_of,$(TOP),clock_route.mk) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/trim.tcl RUN_LOG_NAME_STEM=6_trim
	$(call orfs_of,$(TOP),clock_route.mk) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/trim_apply.tcl RUN_LOG_NAME_STEM=6_trim_apply
	$(call orfs_of,$(TOP),clock_route.mk) do-6_report do-gds
	cp $(call results_of,$(TOP))/6_final.odb $@

# Slews that the trim stage's driver swaps leave within 5% of the limit
# on extracted wires, by a repeater on each net's route
# (flow/gmu/fix.tcl); the top is then routed again
.PHONY: fix-top
fix-top: $(BUILD)/$(TOP)/fix.odb

$(BUILD)/$(TOP)/stamps/fix.sum: $(BUILD)/$(TOP)/trim.odb FORCE
	$(call content_sum,$(BUILD)/$(TOP)/trim.odb flow/$(TOP)/fix.tcl flow/$(TOP)/fix_apply.tcl flow/$(TOP)/config.mk \
	  flow/$(TOP)/clock_route.mk flow/$(TOP)/route_layers.tcl flow/$(TOP)/detail_layers.tcl,$(SETTINGS))

$(BUILD)/$(TOP)/fix.odb: $(BUILD)/$(TOP)/stamps/fix.sum
	cp $(BUILD)/$(TOP)/trim.odb $(call results_of,$(TOP))/6_fix_in.odb
	$(call orfs_of,$(TOP),clock_route.mk) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/fix.tcl RUN_LOG_NAME_STEM=6_fix
	$(call orfs_of,$(TOP),clock_route.mk) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/fix_apply.tcl RUN_LOG_NAME_STEM=6_fix_apply
	$(call orfs_of,$(TOP),clock_route.mk) do-6_report do-gds
	cp $(call results_of,$(TOP))/6_final.odb $@

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Each Liberty corner is written in a session of its own, from the SDC
# without set_driving_cell (writing_views), because write_timing_model
# counts the clock port's driver into every arc.
.PHONY: abstract-lane
abstract-lane: $(LANE_VIEWS)/$(LANE).lef

# The views come from the routed partition. The landing checks take them
# from the placed one (LANE_VIEW_STAGE = place), which gives the top's
# synthesis the same interface in a fraction of the time.
LANE_VIEW_STAGE ?= final

$(LANE_STAMP)/abstract.sum: $(BUILD)/$(LANE)/$(LANE_VIEW_STAGE).odb FORCE
	$(call content_sum,$(BUILD)/$(LANE)/$(LANE_VIEW_STAGE).odb $(LANE_SDC) flow/$(LANE)/abstract.tcl flow/common/view.tcl,$(SETTINGS) \
	  LANE_VIEW_STAGE=$(LANE_VIEW_STAGE))

# The typical view serves the top's power and typical corner only. Each
# session also writes the partition's mean register arrival behind its
# clock pin, to which the top's tree is balanced.
$(LANE_VIEWS)/$(LANE).lef $(LANE_VIEWS)/$(LANE)_slow.lib $(LANE_VIEWS)/$(LANE)_typical.lib $(LANE_VIEWS)/$(LANE)_fast.lib $(LANE_VIEWS)/$(LANE)_slow_insertion.txt &: $(LANE_STAMP)/abstract.sum
	for corner in slow typical fast; do \
	  $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(LANE)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(LANE_VIEWS)) VIEW_SDC=$(LANE_SDC) VIEW_STAGE=$(LANE_VIEW_STAGE); \
	done

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

SIGNOFF     ?= signoff
SIGNOFF_JOBS ?= 8
PYTEST      ?= $(PYTHON) -m pytest
CHECK_FLOORPLAN = CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_CONFIG=flow/$(1)/config.mk \
                  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Cores of each landing group. The groups run side by side and take 14 of
# the machine's 15 cores while the partition is placed, which is the
# longest path. The checks after placement run two at a time in the cores
# that the placement and the partition's function group have given up.
CI_FLOW_CORES  := 4
CI_TOP_CORES   := 8
CI_LANE_CORES  := 2
CI_CHECK_CORES := 3

.PHONY: ci ci-model ci-function ci-function-top ci-function-lane ci-flow ci-early ci-layout
.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-fault
ci:
	$(MAKE) --no-print-directory -j4 --keep-going --output-sync=target \
	  ci-model ci-function-top ci-function-lane ci-layout
	@echo "ci: every landing check passed"

# Reference model tests and the generated cases
ci-model:
	$(PYTEST) -q model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# Testbench, coverage and mutants at both levels
ci-function: ci-function-top ci-function-lane

ci-function-top:
	$(SIGNOFF) run signoff/gmu.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_CORES) --out $(BUILD)/signoff/ci-gmu

ci-function-lane:
	$(SIGNOFF) run signoff/gmu_lane.toml --only lock,design,bench,coverage,mutants -j $(CI_LANE_CORES) --out $(BUILD)/signoff/ci-gmu_lane

# Placed partition, then its checks and the early runs beside each other.
# The placement goes through a serial make of its own, because the flow's
# Makefile names its steps as independent goals and would run them at
# once under a parallel make.
ci-layout:
	$(MAKE) --no-print-directory -j1 NUM_CORES=$(CI_FLOW_CORES) $(BUILD)/$(LANE)/place.odb
	$(MAKE) --no-print-directory -j2 NUM_CORES=$(CI_FLOW_CORES) LANE_VIEW_STAGE=place ci-flow ci-early-checks

# The partition through placement, held to the floorplan and scan targets
ci-flow: check-macros-fault check-lane check-floorplan-lane check-floorplan-fault

check-floorplan-lane: $(BUILD)/$(LANE)/place.odb
	$(call CHECK_FLOORPLAN,$(LANE),$<)

check-floorplan-top: $(BUILD)/$(TOP)/place.odb
	$(call CHECK_FLOORPLAN,$(TOP),$<)

# A deliberately damaged partition must fail the floorplan check
check-floorplan-fault: $(BUILD)/$(LANE)/place.odb
	CHECK_ODB=$< FAULT_ODB=$(BUILD)/$(LANE)/fault.odb $(OPENROAD) -exit -no_splash tests/faults/floorplan_fault.tcl
	@set +e; out=$$($(call CHECK_FLOORPLAN,$(LANE),$(BUILD)/$(LANE)/fault.odb) 2>&1); rc=$$?; \
	echo "$$out" | grep MISS; \
	if [ $$rc -ne 0 ] && grep -q "is MX, not R0" <<< "$$out" && grep -q "in_valid is on the east edge" <<< "$$out"; then \
	  echo "check-floorplan-fault: the damaged floorplan was caught, as expected"; \
	else \
	  echo "check-floorplan-fault: expected both faults reported, got exit $$rc"; exit 1; \
	fi

# Constraints and taps of both levels, the partition on its placed
# database and the top on its netlist over the partition's views. The
# placed partition is built by this make and not the inner one, so that
# it is built once when ci-flow runs in the same make.
ci-early: $(BUILD)/$(LANE)/place.odb
	$(MAKE) --no-print-directory LANE_VIEW_STAGE=place ci-early-checks

.PHONY: ci-early-checks ci-early-lane ci-early-top
ci-early-checks: ci-early-lane ci-early-top

ci-early-lane: $(BUILD)/$(LANE)/place.odb
	$(SIGNOFF) run signoff/gmu_lane.toml --early $< -j $(CI_CHECK_CORES) --out $(BUILD)/signoff/ci-early-gmu_lane

ci-early-top: $(BUILD)/$(TOP)/synth.v
	$(PYTHON) scripts/check_macros.py --list $(RELEASE) --allow $(LANE) $<
	$(SIGNOFF) run signoff/gmu.toml --early $< -j $(CI_CHECK_CORES) --out $(BUILD)/signoff/ci-early-gmu

# ----------------------------------------------------------------------------
# Own checks: scan shift, four-state reset, flat timing, targets, clocks
# ----------------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# The partition is drawn from its database. The top is drawn from its
# merged GDS, since its database holds the partitions as abstracts only.
PICTURE_DIR      ?= $(BUILD)/pictures
PICTURE_LANE_ODB ?= $(BUILD)/$(LANE)/final.odb
PICTURE_TOP_GDS  ?= $(call results_of,$(TOP))/6_final.gds
PICTURE_LEFS     := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_128x64.lef fakeram_256x128.lef)

picture = QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=$(3) \
          PICTURE_MODE=layout $(OPENROAD) -exit -no_splash scripts/layout_picture.tcl

.PHONY: pictures
pictures: $(PICTURE_LANE_ODB) $(PICTURE_TOP_GDS)
	@mkdir -p $(PICTURE_DIR)
	$(call picture,$(PICTURE_LANE_ODB),$(PICTURE_DIR)/gmu_lane_final.png,0.4)
	$(PYTHON) scripts/gds_picture.py --gds $(PICTURE_TOP_GDS) --png $(PICTURE_DIR)/gmu_final.png \
	  --width 2000 --lef $(PICTURE_LEFS)

$(call results_of,$(TOP))/6_final.gds: $(BUILD)/$(TOP)/fix.odb

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS, the signoff command on each, then the project's own
# checks. Every step runs even after a failure, and the target fails if
# any did. The verdicts stand in $(BUILD)/signoff/summary.txt.
OWN_CHECKS := scan-sim-lane scan-sim-top scan-sim-fault fourstate fourstate-fault \
              flat-timing check-targets-lane check-targets-top check-targets-fault \
              clock-report-lane clock-report-top clock-report-fault

# Steps of make signoff, all unless given. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from the run, after a change that moves its figures.
SIGNOFF_STEPS ?= signoff-lane signoff-top $(OWN_CHECKS)
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-lane signoff-top
signoff-lane: $(BUILD)/$(LANE)/final.odb
	$(SIGNOFF) run signoff/gmu_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/gmu_lane

signoff-top: $(BUILD)/$(TOP)/fix.odb
	$(SIGNOFF) run signoff/gmu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/gmu

signoff: $(BUILD)/$(TOP)/fix.odb
	@mkdir -p $(BUILD)/signoff
	@{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' (with uncommitted changes)')"; \
	   date -u '+started %Y-%m-%d %H:%M UTC'; } | tee $(BUILD)/signoff/summary.txt
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/$$step.log 2>&1; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  last=$$(grep -h "^SIGNOFF " $(BUILD)/signoff/$$step.log | tail -1 || true); \
	  printf "%-22s %-5s %s\n" $$step $$verdict "$$last" | tee -a $(BUILD)/signoff/summary.txt; \
	done; \
	date -u '+ended %Y-%m-%d %H:%M UTC' | tee -a $(BUILD)/signoff/summary.txt; \
	exit $$failed
