# ============================================================================
# ir_spread.mk
# Top IR drop with partition current fed along its rails
# ============================================================================

IR_SPREAD_DIR    := $(BUILD)/ir-spread
IR_SIGNOFF_DIR   ?= $(BUILD)/signoff/$(TOP)
IR_LANE_REPORT   ?= $(BUILD)/signoff/$(LANE)/report.json
IR_SPREAD_INPUTS := $(IR_SIGNOFF_DIR)/layout/final.odb $(IR_SIGNOFF_DIR)/power/instances.tsv $(IR_LANE_REPORT)

.PHONY: ir-spread ir-spread-fault

# Reads the top's sign-off output (its database and instance power) and
# the partition's power, so both sign-off runs come first
ir-spread:
	@for file in $(IR_SPREAD_INPUTS); do \
	  test -f $$file || { echo "ir-spread: missing $$file"; exit 1; }; \
	done
	$(PYTHON) scripts/ir_spread.py --odb $(IR_SIGNOFF_DIR)/layout/final.odb --signoff-dir $(IR_SIGNOFF_DIR) \
	  --lane-report $(IR_LANE_REPORT) --out $(IR_SPREAD_DIR)/base

# Three times the power on VDD must fail the 2% limit
ir-spread-fault:
	@for file in $(IR_SPREAD_INPUTS); do \
	  test -f $$file || { echo "ir-spread-fault: missing $$file"; exit 1; }; \
	done
	@set +e; out=$$($(PYTHON) scripts/ir_spread.py --odb $(IR_SIGNOFF_DIR)/layout/final.odb \
	  --signoff-dir $(IR_SIGNOFF_DIR) --lane-report $(IR_LANE_REPORT) --out $(IR_SPREAD_DIR)/fault \
	  --nets VDD --models spread --scale 3); rc=$$?; \
	echo "$$out"; \
	if [ $$rc -eq 1 ] && grep -q "FAIL with current along the rails" <<< "$$out"; then \
	  echo "ir-spread-fault: three times the power was caught, as expected"; \
	else \
	  echo "ir-spread-fault: expected a FAIL verdict, got exit $$rc"; exit 1; \
	fi
