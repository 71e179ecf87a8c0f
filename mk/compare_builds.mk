# ============================================================================
# compare_builds.mk : saved stages of two builds compared by content
# ============================================================================

COMPARE_A     ?=
COMPARE_B     ?= $(BUILD)
COMPARE_LEVEL ?= $(TOP)
COMPARE_DIR   ?= $(BUILD)/compare

.PHONY: compare-builds
compare-builds:
	@test -n "$(COMPARE_A)" || { echo "compare-builds: give COMPARE_A, the other build folder"; exit 2; }
	scripts/compare_builds.sh $(COMPARE_A) $(COMPARE_B) $(COMPARE_DIR) $(COMPARE_LEVEL)
