# ============================================================================
# long_nets.mk : long and deeply buffered nets of the routed top
# ============================================================================

LONG_NETS_DIR  ?= $(BUILD)/long_nets
LONG_NETS_ODB  ?= $(call results_of,$(TOP))/6_final.odb
LONG_NETS_SPEF ?= $(LONG_NETS_ODB:.odb=.spef)
LONG_NETS_SDC  := constraints/$(TOP)/func.sdc

.PHONY: long-nets

# One session through the flow's run target, which gives the slow Liberty
# list with the partition's view. The database is not a prerequisite, so
# that make never rebuilds the top from here.
long-nets:
	@for file in $(LONG_NETS_ODB) $(LONG_NETS_SPEF); do \
	  test -f $$file || { echo "long-nets: $$file not found"; exit 1; }; \
	done
	rm -rf $(LONG_NETS_DIR)
	mkdir -p $(LONG_NETS_DIR)
	LONG_NETS_ODB=$(abspath $(LONG_NETS_ODB)) LONG_NETS_SPEF=$(abspath $(LONG_NETS_SPEF)) \
	LONG_NETS_SDC=$(abspath $(LONG_NETS_SDC)) LONG_NETS_DIR=$(abspath $(LONG_NETS_DIR)) \
	  $(call orfs_of,$(TOP),clock_route.mk) WORK_HOME=$(abspath $(LONG_NETS_DIR))/work \
	  run RUN_SCRIPT=$(CURDIR)/scripts/long_nets.tcl RUN_LOG_NAME_STEM=long_nets > $(LONG_NETS_DIR)/long_nets.log 2>&1 \
	|| { grep -h -E "^(Error|long nets)" $(LONG_NETS_DIR)/long_nets.log; \
	     echo "long-nets: the session failed, see $(LONG_NETS_DIR)/long_nets.log"; exit 1; }
	@test -s $(LONG_NETS_DIR)/summary.txt || { echo "long-nets: no summary written"; exit 1; }
	@cat $(LONG_NETS_DIR)/summary.txt
