# OWN CHECKS
# OWN_DB is read through a copy (the placed database now, 6_final.odb later), and all output goes
# under OWN.
OWN         ?= build/own
OWN_DB      ?= build/vgu/results/3_place.odb
OWN_THREADS ?= 4
OWN_DIR      = $(abspath $(OWN))
OWN_COPY     = $(OWN_DIR)/db/check.odb
OWN_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# openroad in the flow's environment, with its logs under OWN: $(call own_run,SCRIPT,LOG)
own_run = $(ORFS) WORK_HOME=$(OWN_DIR) RESULTS_DIR=$(OWN_DIR)/results LOG_DIR=$(OWN_DIR)/logs \
  REPORTS_DIR=$(OWN_DIR)/reports OBJECTS_DIR=$(OWN_DIR)/objects NUM_CORES=$(OWN_THREADS) \
  run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# A bad input must make its check fail with the expected line: $(call own_reject,COMMAND,LOG,LINE)
own_reject = if $(1) > $(2) 2>&1; then cat $(2); echo "the check passed a bad input"; exit 1; fi; \
  cat $(2); grep -E -q '$(3)' $(2)

.PHONY: own-checks own-copy scan-shift four-state layout-figures
.PHONY: own-checks-bad scan-shift-bad four-state-bad layout-figures-bad layout-figures-slvt-bad layout-figures-loop-bad

# Every check runs, and the target fails at the end if any of them failed.
own-checks:
	@failed=""; \
	for check in scan-shift four-state layout-figures; do \
	  $(OWN_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-checks-bad: scan-shift-bad four-state-bad layout-figures-bad

own-copy:
	@test -f $(OWN_DB) || { echo "$(OWN_DB) not found"; exit 1; }
	mkdir -p $(OWN_DIR)/db
	cp $(OWN_DB) $(OWN_COPY)

# SCAN SHIFT
scan-shift: own-copy
	scripts/scan_shift.py --db $(OWN_COPY) --work $(OWN_DIR)/scan_shift

# One flop with SE tied low
scan-shift-bad: own-copy
	mkdir -p $(OWN_DIR)/cases
	VGU_CASE_SOURCE=$(OWN_COPY) VGU_CASE_DB=$(OWN_DIR)/cases/scan_enable_tied.odb \
	  openroad -exit -no_init -no_splash tests/cases/scan_enable_tied.tcl
	$(call own_reject,scripts/scan_shift.py --db $(OWN_DIR)/cases/scan_enable_tied.odb \
	  --work $(OWN_DIR)/scan_shift_bad,$(OWN_DIR)/scan_shift_bad.log,FAIL: [0-9]+ bits came out wrong)

# FOUR-STATE START-UP
four-state:
	VGU_FOUR_STATE_WORK=$(OWN_DIR)/four_state scripts/four_state.sh

# A stand-in for the VGU whose index ready register has no reset
four-state-bad:
	$(call own_reject,VGU_FOUR_STATE_DUT=tests/cases/four_state_unreset.sv \
	  VGU_FOUR_STATE_WORK=$(OWN_DIR)/four_state_bad scripts/four_state.sh,$(OWN_DIR)/four_state_bad.log,ERROR lane_index_ready is x+ at edge 4)

# LAYOUT FIGURES
layout-figures: own-copy
	$(call own_run,scripts/layout_figures.tcl,layout_figures) VGU_FIGURES_DB=$(OWN_COPY) \
	  VGU_FIGURES_TABLE=$(OWN_DIR)/layout_figures.tsv

layout-figures-bad: layout-figures-slvt-bad layout-figures-loop-bad

# Half of the standard cells swapped to SLVT
layout-figures-slvt-bad: own-copy
	mkdir -p $(OWN_DIR)/cases
	VGU_CASE_SOURCE=$(OWN_COPY) VGU_CASE_DB=$(OWN_DIR)/cases/slvt_half.odb \
	  openroad -exit -no_init -no_splash tests/cases/slvt_half.tcl
	$(call own_reject,$(call own_run,scripts/layout_figures.tcl,layout_figures_slvt_bad) \
	  VGU_FIGURES_DB=$(OWN_DIR)/cases/slvt_half.odb,$(OWN_DIR)/layout_figures_slvt_bad.log,SLVT share.*MISS)

# Arbiters and issue windows in RVT
layout-figures-loop-bad: own-copy
	mkdir -p $(OWN_DIR)/cases
	VGU_CASE_SOURCE=$(OWN_COPY) VGU_CASE_DB=$(OWN_DIR)/cases/loop_rvt.odb \
	  openroad -exit -no_init -no_splash tests/cases/loop_rvt.tcl
	$(call own_reject,$(call own_run,scripts/layout_figures.tcl,layout_figures_loop_bad) \
	  VGU_FIGURES_DB=$(OWN_DIR)/cases/loop_rvt.odb,$(OWN_DIR)/layout_figures_loop_bad.log,grant loop setup slack.*MISS)
