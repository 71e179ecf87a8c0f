# ============================================================================
# read_cycle.mk : buffer read-cycle slack of the routed partition
# ============================================================================

READ_CYCLE_REPORT = $(BUILD)/$(LANE)/read_cycle.txt

.PHONY: read-cycle
read-cycle: $(BUILD)/$(LANE)/final.odb
	$(call orfs_of,$(LANE),clock_route.mk) run RUN_SCRIPT=$(CURDIR)/scripts/read_cycle.tcl \
	  RUN_LOG_NAME_STEM=read_cycle READ_CYCLE_REPORT=$(abspath $(READ_CYCLE_REPORT))
	cat $(READ_CYCLE_REPORT)
