# ============================================================================
# targets.mk : layout targets and clock report of both levels
# ============================================================================

TARGETS_DIR       = $(BUILD)/targets
CLOCK_DIR         = $(BUILD)/clock
TARGETS_THREADS  ?= 3

# Final routed databases by default; any other stage may be named instead
TARGETS_ODB_lane ?= $(BUILD)/$(LANE)/results/asap7/$(LANE)/base/6_final.odb
TARGETS_ODB_top  ?= $(BUILD)/$(TOP)/results/asap7/$(TOP)/base/6_final.odb
CLOCK_ODB_lane   ?= $(TARGETS_ODB_lane)
CLOCK_ODB_top    ?= $(TARGETS_ODB_top)

# The lead of each SRAM clock pin over its launching registers is reported
# without a floor. A floor in ps (at FF) may be given for a probe; the
# fault run gives one to show that it is enforced.
CLOCK_LEAD_PS    ?=

.PHONY: check-targets-lane check-targets-top check-targets-fault
.PHONY: clock-report-lane clock-report-top clock-report-fault

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------

# $(call check_targets,LEVEL,DATABASE,OUTPUT)
check_targets = CHECK_LEVEL=$(1) CHECK_ODB=$(2) \
                $(OPENROAD) -exit -no_splash -threads $(TARGETS_THREADS) scripts/check_targets.tcl 2>&1 \
                | grep -v '^\[INFO ODB' | tee $(3)

# A missing database fails the target with its name
targets_need_file = test -f $(1) || { echo "$@: $(1) not found"; exit 1; }

check-targets-lane:
	@$(call targets_need_file,$(TARGETS_ODB_lane))
	@mkdir -p $(TARGETS_DIR)
	$(call check_targets,$(LANE),$(TARGETS_ODB_lane),$(TARGETS_DIR)/$(LANE).txt)

check-targets-top:
	@$(call targets_need_file,$(TARGETS_ODB_top))
	@mkdir -p $(TARGETS_DIR)
	$(call check_targets,$(TOP),$(TARGETS_ODB_top),$(TARGETS_DIR)/$(TOP).txt)

# Damaged copies of both placed levels must fail and print each of these
# lines. The placed databases have no routing, so the signal layer line
# misses on the good copies too, and here it must name the added wire.
TARGETS_FAULT_lane := "MISS  utilization" \
                      "MISS  SLVT share" \
                      "MISS  chain scan_in\[2\] .*ends on scan_out\[5\]" \
                      "MISS  chain scan_in\[5\] .*flop reached twice" \
                      "MISS  chain scan_in\[7\] .*open after 199 flops" \
                      "MISS  flops on a chain" \
                      "MISS  signal layers .*1 above M6 .*on M7)"
TARGETS_FAULT_top  := "MISS  channel u_lane1-u_lane2 .*20.00 um" \
                      "ok    channel u_lane0-u_lane1" \
                      "MISS  chain scan_in\[0\] .*two partitions" \
                      "MISS  chain scan_in\[17\] .*ends on scan_out\[0\]" \
                      "MISS  chain scan_in\[1\] .*top flops and a partition" \
                      "MISS  chain scan_in\[1\] .*ends on a first stage" \
                      "MISS  chain clocks .*1 of 84 chains mixed" \
                      "MISS  signal layers .*1 above M7 .*on M8)"

# $(call targets_fault,LEVEL,EXPECTED LINES)
define targets_fault
	@mkdir -p $(TARGETS_DIR)
	CHECK_LEVEL=$(1) CHECK_ODB=$(BUILD)/$(1)/place.odb FAULT_ODB=$(TARGETS_DIR)/$(1)_fault.odb \
	  $(OPENROAD) -exit -no_splash -threads $(TARGETS_THREADS) tests/faults/targets_fault.tcl 2>&1 | grep -v '^\[INFO ODB'
	@set +e; $(call check_targets,$(1),$(TARGETS_DIR)/$(1)_fault.odb,$(TARGETS_DIR)/$(1)_fault.txt) > /dev/null; \
	rc=$$?; missing=0; \
	for pattern in $(2); do \
	  if grep -q -- "^$$pattern" $(TARGETS_DIR)/$(1)_fault.txt; then echo "seen:    $$pattern"; \
	  else echo "missing: $$pattern"; missing=1; fi; \
	done; \
	if [ $$rc -eq 1 ] && [ $$missing -eq 0 ]; then \
	  echo "check-targets-fault: every fault of $(1) was reported"; \
	else \
	  echo "check-targets-fault: $(1) exit $$rc, expected 1 with every line above"; exit 1; \
	fi
endef

check-targets-fault:
	@$(call targets_need_file,$(BUILD)/$(LANE)/place.odb)
	@$(call targets_need_file,$(BUILD)/$(TOP)/place.odb)
	$(call targets_fault,$(LANE),$(TARGETS_FAULT_lane))
	$(call targets_fault,$(TOP),$(TARGETS_FAULT_top))

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# $(call clock_report,LEVEL,CORNER,DATABASE,REPORT,LEAD). Each corner runs
# in a session of its own through the flow's run target, which gives the
# level's Liberty lists and extraction rules.
clock_report = CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_ODB=$(abspath $(3)) CLOCK_REPORT=$(abspath $(4)) \
               CLOCK_LEAD_PS='$(5)' CLOCK_SDC=$(abspath constraints/$(1)/func.sdc) \
               CLOCK_PARTITION_REPORT=$(abspath $(CLOCK_DIR)/$(LANE)_$(2).txt) \
               $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
               WORK_HOME=$(abspath $(CLOCK_DIR)/work/$(1)) \
               LANE_VIEWS=$(abspath $(BUILD)/$(LANE)/abstract) \
               NUM_CORES=$(TARGETS_THREADS) \
               run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(2) > /dev/null

# Both corners run even when the first fails
define clock_corners
	@$(call targets_need_file,$(2))
	@status=0; for corner in slow fast; do \
	  report=$(CLOCK_DIR)/$(1)_$$corner.txt; rm -f $$report; \
	  $(call clock_report,$(1),$$corner,$(2),$$report,$(CLOCK_LEAD_PS)) || status=1; \
	  cat $$report || echo "$@: no report, see $(CLOCK_DIR)/work/$(1)/logs/asap7/$(1)/base/clock_$$corner.log"; \
	  echo; \
	done; exit $$status
endef

clock-report-lane:
	$(call clock_corners,$(LANE),$(CLOCK_ODB_lane))

# Reads the partition's reports for its flops' latency
clock-report-top:
	$(call clock_corners,$(TOP),$(CLOCK_ODB_top))

# The report must fail on the placed partition, whose tree is not built.
# On a copy of a built tree with one SRAM clock pin left open, and a lead
# asked for that is beyond reach, it must name both faults.
CLOCK_FAULT_ODB  ?= $(BUILD)/$(LANE)/results/asap7/$(LANE)/base/4_cts.odb
CLOCK_FAULT_LEAD ?= 1000
CLOCK_FAULT_SRAM := g_peer[0].g_leaf.u_buffer.u_bank0.u_macro

clock-report-fault:
	@$(call targets_need_file,$(BUILD)/$(LANE)/place.odb)
	@$(call targets_need_file,$(CLOCK_FAULT_ODB))
	@mkdir -p $(CLOCK_DIR)/fault
	@rm -f $(CLOCK_DIR)/fault/unbuilt.txt $(CLOCK_DIR)/fault/built.txt $(CLOCK_DIR)/fault/open_sram.odb
	@set +e; \
	$(call clock_report,$(LANE),fast,$(BUILD)/$(LANE)/place.odb,$(CLOCK_DIR)/fault/unbuilt.txt,$(CLOCK_LEAD_PS)); \
	rc=$$?; cat $(CLOCK_DIR)/fault/unbuilt.txt; \
	if [ $$rc -ne 0 ] && grep -q "^FAIL  clock tree not built (clk)" $(CLOCK_DIR)/fault/unbuilt.txt; then \
	  echo "clock-report-fault: the unbuilt tree was refused, as expected"; \
	else \
	  echo "clock-report-fault: expected a failure on the unbuilt tree, got exit $$rc"; exit 1; \
	fi
	CHECK_ODB=$(CLOCK_FAULT_ODB) FAULT_ODB=$(CLOCK_DIR)/fault/open_sram.odb \
	  $(OPENROAD) -exit -no_splash -threads $(TARGETS_THREADS) tests/faults/clock_fault.tcl 2>&1 | grep -v '^\[INFO ODB'
	@set +e; \
	$(call clock_report,$(LANE),fast,$(CLOCK_DIR)/fault/open_sram.odb,$(CLOCK_DIR)/fault/built.txt,$(CLOCK_FAULT_LEAD)); \
	rc=$$?; grep -v '^g_peer' $(CLOCK_DIR)/fault/built.txt; \
	if [ $$rc -ne 0 ] && grep -qF "FAIL  $(CLOCK_FAULT_SRAM): no clock reaches its clock pin" $(CLOCK_DIR)/fault/built.txt \
	   && grep -q "^FAIL  SRAM lead .* is below $(CLOCK_FAULT_LEAD) ps" $(CLOCK_DIR)/fault/built.txt; then \
	  echo "clock-report-fault: the open SRAM clock pin and a lead under $(CLOCK_FAULT_LEAD) ps were refused, as expected"; \
	else \
	  echo "clock-report-fault: expected both faults reported, got exit $$rc"; exit 1; \
	fi
