# ============================================================================
# read_cycle.mk : buffer read-cycle slack of the routed partition
# ============================================================================

READ_CYCLE_DIR     ?= $(BUILD)/read-cycle
READ_CYCLE_ODB     ?= $(BUILD)/$(LANE)/results/asap7/$(LANE)/base/6_final.odb
READ_CYCLE_SPEF    ?= $(READ_CYCLE_ODB:.odb=.spef)
READ_CYCLE_THREADS ?= 2
READ_CYCLE_CORNERS := slow typical fast

.PHONY: read-cycle read-cycle-fault

# One session a corner through the flow's run target, which gives the
# partition's Liberty lists. The database is not a prerequisite, so that
# make never rebuilds the partition from here.
read-cycle:
	@for file in $(READ_CYCLE_ODB) $(READ_CYCLE_SPEF); do \
	  test -f $$file || { echo "read-cycle: $$file not found"; exit 1; }; \
	done
	rm -rf $(READ_CYCLE_DIR)
	mkdir -p $(READ_CYCLE_DIR)
	for corner in $(READ_CYCLE_CORNERS); do \
	  READ_CYCLE_CORNER=$$corner READ_CYCLE_REPORT=$(abspath $(READ_CYCLE_DIR))/$$corner.txt \
	  READ_CYCLE_ODB=$(abspath $(READ_CYCLE_ODB)) READ_CYCLE_SPEF=$(abspath $(READ_CYCLE_SPEF)) \
	  READ_CYCLE_SDC=$(abspath constraints/$(LANE)/func.sdc) \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/$(LANE)/config.mk WORK_HOME=$(abspath $(READ_CYCLE_DIR))/work \
	    NUM_CORES=$(READ_CYCLE_THREADS) 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    run RUN_SCRIPT=$(CURDIR)/scripts/read_cycle.tcl RUN_LOG_NAME_STEM=read_cycle_$$corner > /dev/null \
	  || { echo "read-cycle: the $$corner session failed, see $(READ_CYCLE_DIR)/work/logs"; exit 1; }; \
	done
	$(PYTHON) scripts/handoff_read_cycle.py --dir $(READ_CYCLE_DIR) --output $(READ_CYCLE_DIR)/read_cycle.txt

# A copy of the partition with one bank's read data cut off must stop the
# session, because its buffer's leaf register is then fed by one bank only.
# Damaged copies of the corner reports must each fail the table, with the
# fault named: a corner that is missing, a buffer row that is gone, and a
# slack that the timer left infinite.
READ_CYCLE_FAULTS := missing_corner:rm:"fast.txt not found" \
                     lost_row:drop:"no hold row for peer 3 bank 1" \
                     infinite:infinite:"is not understood"

read-cycle-fault:
	@for corner in $(READ_CYCLE_CORNERS); do \
	  test -f $(READ_CYCLE_DIR)/$$corner.txt || { echo "read-cycle-fault: run make read-cycle first"; exit 1; }; \
	done
	rm -rf $(READ_CYCLE_DIR)/fault
	mkdir -p $(READ_CYCLE_DIR)/fault
	FAULT_SOURCE_ODB=$(READ_CYCLE_ODB) FAULT_ODB=$(READ_CYCLE_DIR)/fault/cut_bank.odb \
	  $(OPENROAD) -exit -no_splash scripts/handoff_read_cycle_fault.tcl 2>&1 | grep "^read cycle fault"
	@set +e; \
	READ_CYCLE_CORNER=slow READ_CYCLE_REPORT=$(abspath $(READ_CYCLE_DIR))/fault/cut_bank.txt \
	READ_CYCLE_ODB=$(abspath $(READ_CYCLE_DIR))/fault/cut_bank.odb READ_CYCLE_SPEF=$(abspath $(READ_CYCLE_SPEF)) \
	READ_CYCLE_SDC=$(abspath constraints/$(LANE)/func.sdc) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(LANE)/config.mk WORK_HOME=$(abspath $(READ_CYCLE_DIR))/fault/work \
	  NUM_CORES=$(READ_CYCLE_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/read_cycle.tcl \
	  RUN_LOG_NAME_STEM=cut_bank > /dev/null 2>&1; rc=$$?; \
	line=$$(grep -h -m1 "read cycle: " $(READ_CYCLE_DIR)/fault/work/logs/asap7/$(LANE)/base/cut_bank.log); \
	if [ $$rc -ne 0 ] && grep -qF "is not fed by both banks of peer 0" <<< "$$line"; then \
	  echo "read-cycle-fault: cut_bank caught, as expected: $$line"; \
	else \
	  echo "read-cycle-fault: cut_bank was not caught (exit $$rc): $$line"; exit 1; \
	fi
	@set +e; failed=0; \
	for fault in $(READ_CYCLE_FAULTS); do \
	  IFS=: read -r name damage expected <<< "$$fault"; \
	  copy=$(READ_CYCLE_DIR)/fault/$$name; rm -rf $$copy; mkdir -p $$copy; \
	  cp $(foreach corner,$(READ_CYCLE_CORNERS),$(READ_CYCLE_DIR)/$(corner).txt) $$copy/; \
	  case $$damage in \
	    rm)       rm $$copy/fast.txt ;; \
	    drop)     sed -i '/^buffer 3 1 hold /d' $$copy/typical.txt ;; \
	    infinite) sed -i -E '0,/^buffer 5 0 setup/s/^(buffer 5 0 setup +)-?[0-9.]+/\1INF/' $$copy/slow.txt ;; \
	  esac; \
	  out=$$($(PYTHON) scripts/handoff_read_cycle.py --dir $$copy --output $$copy/read_cycle.txt 2>&1); rc=$$?; \
	  if [ $$rc -ne 0 ] && grep -q "ERROR .*$$expected" <<< "$$out"; then \
	    echo "read-cycle-fault: $$name caught, as expected: $$(grep -m1 ERROR <<< "$$out")"; \
	  else \
	    echo "read-cycle-fault: $$name was not caught (exit $$rc): $$out"; failed=1; \
	  fi; \
	done; \
	exit $$failed
