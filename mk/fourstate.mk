# ============================================================================
# fourstate.mk
# Four-state reset simulation of gmu in Icarus
# ============================================================================

FOURSTATE_DIR    := $(BUILD)/fourstate
FOURSTATE_TB     := tb/fourstate/gmu_fourstate_tb.sv
FOURSTATE_MACROS := tb/macro/fakeram7_128x64.sv tb/macro/fakeram_256x128.sv
FOURSTATE_VVP    := $(FOURSTATE_DIR)/gmu_fourstate.vvp
IVERILOG         ?= iverilog
VVP              ?= vvp

# design.json gives the compile order, package first
FOURSTATE_FILES   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Both resets from the unknown start, and each reset alone while the
# other domain already runs
FOURSTATE_RESETS := both core ring

# Run name, plusargs (joined by commas) and the output that its failure
# must name
FOURSTATE_FAULTS := short_core_reset:+core_reset_ns=0.5:in_ready \
                    short_ring_reset:+ring_reset_ns=10:ring_out_valid \
                    short_core_alone:+reset=core,+core_reset_ns=0.5:in_ready \
                    short_ring_alone:+reset=ring,+ring_reset_ns=10:ring_out_valid \
                    ingress_landed:+force_x=ingress_landed:in_ready \
                    egress_flit:+force_x=egress_flit:out_flit \
                    ring_data:+force_x=ring_data:ring_out_data

.PHONY: fourstate fourstate-fault

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Icarus does not compile concurrent assertions (-gsupported-assertions),
# so the lane's assert property checks are not run here. The immediate
# assertions are.
$(FOURSTATE_VVP): $(RTL) $(FOURSTATE_TB) $(FOURSTATE_MACROS) design.json
	@files="$(FOURSTATE_FILES)"; test -n "$$files" || { echo "fourstate: no RTL list from design.json"; exit 1; }
	mkdir -p $(FOURSTATE_DIR)
	$(IVERILOG) -g2012 -gsupported-assertions -s gmu_fourstate_tb -o $@.new \
	  $(FOURSTATE_TB) $(FOURSTATE_FILES) $(FOURSTATE_MACROS) \
	  > $(FOURSTATE_DIR)/compile.log 2>&1 || { grep -v "sorry: constant selects" $(FOURSTATE_DIR)/compile.log; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# vvp exits 0 after $finish, so the verdict is read from the log. An RTL
# $error or $fatal fails the run as well.
fourstate: $(FOURSTATE_VVP)
	@failed=0; \
	for reset in $(FOURSTATE_RESETS); do \
	  log=$(FOURSTATE_DIR)/fourstate_$$reset.log; \
	  timeout 300 $(VVP) -n $(FOURSTATE_VVP) +reset=$$reset > $$log 2>&1 || true; \
	  cat $$log; \
	  if grep -q '^FOURSTATE PASS' $$log && ! grep -Eq '^(FOURSTATE FAIL|ERROR|FATAL)|VVP ERROR' $$log; then \
	    echo "fourstate: reset=$$reset, no control output unknown after reset"; \
	  else \
	    echo "fourstate: reset=$$reset FAIL, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Each fault must fail the run and name its output
fourstate-fault: $(FOURSTATE_VVP)
	@failed=0; \
	for fault in $(FOURSTATE_FAULTS); do \
	  IFS=: read -r name plusargs output <<< "$$fault"; \
	  log=$(FOURSTATE_DIR)/fault_$$name.log; \
	  timeout 300 $(VVP) -n $(FOURSTATE_VVP) $${plusargs//,/ } > $$log 2>&1 || true; \
	  line=$$(grep -m1 '^FOURSTATE FAIL' $$log || true); \
	  if grep -q "^FOURSTATE FAIL: $$output is" $$log && ! grep -q '^FOURSTATE PASS' $$log; then \
	    echo "fourstate-fault: $$name caught, as expected: $$line"; \
	  else \
	    echo "fourstate-fault: $$name was not caught at $$output (log $$log): $${line:-no failure}"; failed=1; \
	  fi; \
	done; \
	exit $$failed
