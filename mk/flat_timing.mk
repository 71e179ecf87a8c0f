# ============================================================================
# flat_timing.mk
# Flat timing of gmu with its partition netlists
# ============================================================================

FLAT_DIR        := $(BUILD)/flat
FLAT_LANE_ODB   ?= $(BUILD)/$(LANE)/results/asap7/$(LANE)/base/6_final.odb
FLAT_TOP_ODB    ?= $(BUILD)/$(TOP)/results/asap7/$(TOP)/base/6_final.odb
STA             ?= sta
FLAT_THREADS    ?= 3

# rcx extracts a routed database. A placed one (place.odb) has no tree and
# needs FLAT_PARASITICS=placement and FLAT_CLOCKS=ideal. Its figures are
# estimates only, and the verdict fails on them.
FLAT_PARASITICS ?= rcx
FLAT_CLOCKS     ?= propagated

# Setup margin added to clk, which the fault run uses to force a miss
FLAT_TIGHTEN_PS ?= 0
FLAT_FAULT_PS   ?= 600
FLAT_RUN        ?= base

FLAT_SESSIONS   := func_slow func_fast shift_slow shift_fast
FLAT_KIT        := $(FLOW_HOME)/platforms/asap7
FLAT_SRAM_LIBS  := $(FLAT_KIT)/lib/NLDM/fakeram7_128x64.lib $(FLAT_KIT)/lib/NLDM/fakeram_256x128.lib
FLAT_PRINT       = MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk print-$(2)

.PHONY: flat-timing flat-timing-fault

# ----------------------------------------------------------------------------
# Liberty of each corner
# ----------------------------------------------------------------------------

# The flow's lists of both levels, which must agree, and the SRAM views
$(FLAT_DIR)/libs_slow.txt $(FLAT_DIR)/libs_fast.txt &: flow/$(LANE)/config.mk flow/$(TOP)/config.mk
	mkdir -p $(FLAT_DIR)
	for corner in slow:WC fast:BC; do \
	  name=$${corner%%:*}; list=$${corner##*:}_NLDM_LIB_FILES; \
	  lane=$$($(call FLAT_PRINT,$(LANE),$$list) | sed 's/^[^:]*: *//'); \
	  top=$$($(call FLAT_PRINT,$(TOP),$$list) | sed 's/^[^:]*: *//'); \
	  test -n "$$lane" || { echo "flat-timing: the flow gives no $$list"; exit 1; }; \
	  test "$$lane" = "$$top" || { echo "flat-timing: $$list differs between $(LANE) and $(TOP)"; exit 1; }; \
	  for lib in $$lane $(FLAT_SRAM_LIBS); do \
	    test -f $$lib || { echo "flat-timing: missing Liberty $$lib"; exit 1; }; \
	  done; \
	  echo $$lane $(FLAT_SRAM_LIBS) > $(FLAT_DIR)/libs_$$name.txt; \
	done

# ----------------------------------------------------------------------------
# Netlists and parasitics of each level
# ----------------------------------------------------------------------------

# The databases are not prerequisites, so that make never rebuilds another
# level from here. Their content sums decide when to extract again.
# $(1) level, $(2) database
define flat_level

$(FLAT_DIR)/$(1).sum: FORCE
	@test -f $(2) || { echo "flat-timing: missing database $(2)"; exit 1; }
	$$(call content_sum,$(2) scripts/flat_extract.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc,$(FLAT_PARASITICS))

$(FLAT_DIR)/$(1).v $(FLAT_DIR)/$(1).spef &: $(FLAT_DIR)/$(1).sum $(FLAT_DIR)/libs_slow.txt
	rm -f $(FLAT_DIR)/$(1).v $(FLAT_DIR)/$(1).spef
	FLAT_LEVEL=$(1) FLAT_ODB=$(2) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	FLAT_NETLIST=$(FLAT_DIR)/$(1).v FLAT_SPEF=$(FLAT_DIR)/$(1).spef \
	FLAT_LIBS="$$$$(cat $(FLAT_DIR)/libs_slow.txt)" FLAT_RCX_RULES=$(FLAT_KIT)/rcx_patterns.rules \
	FLAT_LAYER_RC=flow/$(1)/setup.tcl FLAT_LEVEL_SDC=constraints/$(1)/func.sdc \
	  timeout 3600 $(OPENROAD) -exit -no_splash -no_init -threads $(FLAT_THREADS) scripts/flat_extract.tcl \
	  > $(FLAT_DIR)/extract_$(1).log 2>&1 || { tail -20 $(FLAT_DIR)/extract_$(1).log; exit 1; }
	grep '^flat_extract' $(FLAT_DIR)/extract_$(1).log

endef

$(eval $(call flat_level,$(LANE),$(FLAT_LANE_ODB)))
$(eval $(call flat_level,$(TOP),$(FLAT_TOP_ODB)))

FLAT_INPUTS := $(FLAT_DIR)/$(LANE).v $(FLAT_DIR)/$(LANE).spef $(FLAT_DIR)/$(TOP).v $(FLAT_DIR)/$(TOP).spef \
               $(FLAT_DIR)/libs_slow.txt $(FLAT_DIR)/libs_fast.txt

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta session per mode and corner, one after the other to keep to
# FLAT_THREADS. A session that fails leaves no summary, which the verdict
# counts as a failure. $(1) run folder, $(2) clk setup margin added.
define flat_sessions
rm -rf $(FLAT_DIR)/$(1)
mkdir -p $(FLAT_DIR)/$(1)
@for session in $(FLAT_SESSIONS); do \
  mode=$${session%_*}; corner=$${session#*_}; \
  echo "flat-timing: $$mode $$corner"; \
  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(FLAT_DIR)/$(1)/$$session \
  FLAT_LIBS="$$(cat $(FLAT_DIR)/libs_$$corner.txt)" FLAT_SDC=constraints/$(TOP)/$$mode.sdc \
  FLAT_TOP_NETLIST=$(FLAT_DIR)/$(TOP).v FLAT_LANE_NETLIST=$(FLAT_DIR)/$(LANE).v \
  FLAT_TOP_SPEF=$(FLAT_DIR)/$(TOP).spef FLAT_LANE_SPEF=$(FLAT_DIR)/$(LANE).spef \
  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_TIGHTEN_PS=$(2) \
    timeout 3600 $(STA) -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
    > $(FLAT_DIR)/$(1)/$$session.log 2>&1 \
  || { echo "flat-timing: $$mode $$corner session failed:"; grep -v '1212' $(FLAT_DIR)/$(1)/$$session.log | tail -5; \
       rm -f $(FLAT_DIR)/$(1)/$$session/summary.rpt; }; \
done
endef

flat-timing: $(FLAT_INPUTS)
	$(call flat_sessions,$(FLAT_RUN),$(FLAT_TIGHTEN_PS))
	$(PYTHON) scripts/flat_summary.py $(FLAT_DIR)/$(FLAT_RUN) --sessions $(FLAT_SESSIONS)

# A copy of one session, spoilt by a sed expression, must fail as unparsed
# with the message given. $(1) case, $(2) report, $(3) sed expression,
# $(4) message expected.
define flat_unparsed
rm -rf $(FLAT_DIR)/$(1)
mkdir -p $(FLAT_DIR)/$(1)
cp -r $(FLAT_DIR)/tight/func_slow $(FLAT_DIR)/$(1)/
sed -i -E '$(3)' $(FLAT_DIR)/$(1)/func_slow/$(2)
@set +e; out=$$($(PYTHON) scripts/flat_summary.py $(FLAT_DIR)/$(1) --sessions func_slow); rc=$$?; \
echo "$$out"; \
if [ $$rc -eq 1 ] && grep -q 'ERROR .*$(4)' <<< "$$out"; then \
  echo "flat-timing-fault: $(1) was caught, as expected"; \
else \
  echo "flat-timing-fault: expected $(1) to fail as unparsed, got exit $$rc"; exit 1; \
fi
endef

# The expressions are kept out of the calls, whose arguments can't hold
# their parentheses
FLAT_DROP_SLACKS  := /slack \(/d
FLAT_INFINITE     := s/-?[0-9]+\.[0-9]+( +slack \()/-inf\1/
FLAT_UNDEFINED    := s/^hold_wns .*/hold_wns nan/

# The clk setup margin is raised by FLAT_FAULT_PS. The verdict must fail on
# a negative setup WNS in both functional sessions, with nothing unparsed.
# Copies of one session must then fail as unparsed: a setup report that
# lost its slacks, a hold report with the timer's infinity as slacks, and a
# summary without a hold WNS.
flat-timing-fault: $(FLAT_INPUTS)
	$(call flat_sessions,tight,$(FLAT_FAULT_PS))
	@set +e; out=$$($(PYTHON) scripts/flat_summary.py $(FLAT_DIR)/tight --sessions $(FLAT_SESSIONS)); rc=$$?; \
	echo "$$out"; \
	if [ $$rc -eq 1 ] && ! grep -q 'ERROR' <<< "$$out" && \
	   grep -q '^flat func slow: setup WNS -' <<< "$$out" && grep -q '^flat func fast: setup WNS -' <<< "$$out"; then \
	  echo "flat-timing-fault: the tightened clock was flagged, as expected"; \
	else \
	  echo "flat-timing-fault: expected a negative setup WNS in func slow and fast, got exit $$rc"; exit 1; \
	fi
	$(call flat_unparsed,unparsed,setup.rpt,$(FLAT_DROP_SLACKS),setup.rpt holds no path with a slack)
	$(call flat_unparsed,infinite,hold.rpt,$(FLAT_INFINITE),is not a finite slack)
	$(call flat_unparsed,undefined,summary.rpt,$(FLAT_UNDEFINED),hold_wns nan is not a finite time)
