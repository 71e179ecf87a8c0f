# ============================================================================
# bench_extra.mk : testbench runs kept outside the signoff bench list
# ============================================================================

# The signoff bench holds twelve runs, its limit. These runs are kept
# beside it on the same testbench, and neither make signoff nor make ci
# runs them.
BENCH_EXTRA_DIR   = $(BUILD)/bench-extra
BENCH_EXTRA_TESTS = disarm commit_cut inject_owed
VERILATOR        ?= verilator

BENCH_EXTRA_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: bench-extra

$(BENCH_EXTRA_DIR)/gmu_tb: $(RTL) $(wildcard tb/*.sv tb/macro/*.sv) design.json
	@mkdir -p $(BENCH_EXTRA_DIR)
	$(VERILATOR) --binary --timing -j 3 -Wno-fatal --top-module gmu_tb \
	  --Mdir $(BENCH_EXTRA_DIR)/obj -o ../gmu_tb $(BENCH_EXTRA_FILES) > $(BENCH_EXTRA_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_EXTRA_DIR)/build.log; exit 1; }

# Each run passes on a last line of BENCH PASS with no failure line
bench-extra: $(BENCH_EXTRA_DIR)/gmu_tb
	@failed=0; \
	for test in $(BENCH_EXTRA_TESTS); do \
	  log=$(BENCH_EXTRA_DIR)/$$test.log; \
	  timeout 120 $(BENCH_EXTRA_DIR)/gmu_tb +test=$$test +period_ns=0.952 > $$log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $$log && ! grep -Eq "BENCH FAIL|%Error|Assertion failed" $$log; then \
	    echo "bench-extra: test=$$test pass"; \
	  else \
	    echo "bench-extra: test=$$test FAIL: $$(grep -m1 -E 'FAIL|Error|ssertion|mismatch' $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
