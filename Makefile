FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD     ?= build/vgu
DESIGN_JSON ?= design.json
RTL       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.NOTPARALLEL:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# ORFS
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 is barred
# so that every flop maps to DFFHQN, which has the scan twin SDFH. SDFH stays free, so that repair
# can size the scan flops that the scan script puts in.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*
# Synthesis maps to LVT and RVT only, so that SLVT comes in by repair where a path needs it and stays
# well under a quarter of the cells.
SYNTH_DONT_USE ?= *_ASAP7_75t_SL
BUILD_DIR := $(abspath $(BUILD))
STAMPS    := $(BUILD_DIR)/stamps
RESULTS   := $(BUILD_DIR)/results

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  VGU_ROOT=$(CURDIR) VGU_BUILD=$(BUILD_DIR) VGU_RTL="$(RTL)" \
  VGU_REVISION=$(VGU_REVISION) VGU_BASE_FLOORPLAN=$(VGU_BASE_FLOORPLAN) \
  WORK_HOME=$(BUILD_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD_DIR)/logs \
  REPORTS_DIR=$(BUILD_DIR)/reports OBJECTS_DIR=$(BUILD_DIR)/objects \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

# A project script in the flow's environment: $(call run,SCRIPT,LOG)
run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# THREADS LOCK
# make signoff builds the two revisions side by side. A stage that runs on NUM_CORES threads (global
# placement, detailed routing, the ECO rounds, which route, and the sign-off run) holds this lock, so
# that only one such stage runs at a time: two detailed routes (up to 27 GB each) would not fit in
# memory, and two stages of 8 threads would oversubscribe the cores. A lone build never waits on it.
THREADS_LOCK := $(CURDIR)/build/threads.lock
locked = mkdir -p $(dir $(THREADS_LOCK)) && flock $(THREADS_LOCK) env

.PHONY: ci move-macro all synth floorplan global-place place ci-place ci-place-bad check-floorplan report-place placement-map run-tcl outline clean FORCE
.PHONY: cts grt route eco final gds check-clock check-clock-bad report-route clock-map routed-map signoff
.PHONY: final-source compare-revisions compare-revisions-bad signoff-revision power-breakdown report-power
all: place

synth:        $(STAMPS)/synth.done
floorplan:    $(STAMPS)/floorplan.done
global-place: $(STAMPS)/global_place.done
place:        $(STAMPS)/place.done
cts:          $(STAMPS)/cts.done
grt:          $(STAMPS)/grt.done
route:        $(STAMPS)/route.done
eco:          $(STAMPS)/eco.done
final:        $(STAMPS)/final.done
gds:          final

# STAGE KEYS
# A key holds a hash of what its stage reads and is rewritten only when that hash changes, so a
# stage is redone for new content, never for a new date.
section = awk -v name="$(1)" '/^\# [A-Z][A-Z ]*$$/ { on = ($$0 == "\# " name) } on' flow/config.mk
# The final revision's own settings for a stage, in a section of that name, count in its keys only.
final_section = $(if $(filter final,$(VGU_REVISION)),; $(call section,$(1)))

$(STAMPS)/%.key: FORCE
	@mkdir -p $(@D)
	@{ $(KEY); } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAMPS)/synth.key: KEY = sha256sum $(RTL) constraints/vgu_flow.sdc; \
  $(call section,DESIGN); $(call section,CORNERS); $(call section,SYNTHESIS); \
  echo "$(DONT_USE) | $(SYNTH_DONT_USE) | $(FLOW_HOME)"
$(STAMPS)/floorplan.key: KEY = cat $(STAMPS)/synth.done; \
  sha256sum flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl; \
  $(if $(filter final,$(VGU_REVISION)),sha256sum flow/base_floorplan.tcl flow/base_macros.tcl $(VGU_BASE_FLOORPLAN);) \
  $(call section,FLOORPLAN) $(call final_section,FINAL REVISION)
$(STAMPS)/global_place.key: KEY = cat $(STAMPS)/floorplan.done; \
  sha256sum flow/global_place.tcl flow/scan_stitch.tcl; $(call section,PLACEMENT) $(call final_section,FINAL PLACEMENT)
$(STAMPS)/place.key: KEY = cat $(STAMPS)/global_place.done; sha256sum flow/repair_place.tcl flow/detail_place.tcl flow/grant_loop.tcl; \
  $(call section,PLACEMENT) $(call final_section,FINAL PLACEMENT)
$(STAMPS)/cts.key: KEY = cat $(STAMPS)/place.done; \
  sha256sum flow/clock_trunk.tcl flow/clock_sinks.tcl flow/clock_repair.tcl flow/scan_stitch.tcl flow/grant_loop.tcl \
    constraints/vgu_flow.sdc; $(call section,CLOCK TREE AND REPAIR) $(call final_section,FINAL CLOCK TREE)
$(STAMPS)/grt.key: KEY = cat $(STAMPS)/cts.done; sha256sum flow/route_layers.tcl flow/global_route.tcl flow/grant_loop.tcl flow/reports.tcl; \
  $(call section,ROUTING) $(call final_section,FINAL ROUTING)
$(STAMPS)/route.key: KEY = cat $(STAMPS)/grt.done; sha256sum flow/detail_route.tcl; $(call section,ROUTING)
$(STAMPS)/eco.key: KEY = cat $(STAMPS)/route.done; sha256sum flow/eco_extract.tcl flow/eco.tcl flow/final_rc.tcl flow/detail_route.tcl \
  flow/route_layers.tcl; $(call section,ECO) $(call final_section,FINAL ECO); echo "skip $(SKIP_ECO)"
$(STAMPS)/final.key: KEY = cat $(STAMPS)/eco.done; sha256sum flow/final_rc.tcl flow/final_timing.tcl flow/reports.tcl; \
  $(call section,FINISHING)

# STAGES
$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(ORFS) DONT_USE_CELLS="$(DONT_USE) $(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.key
ifeq ($(VGU_REVISION),final)
	$(call run,flow/base_floorplan.tcl,2_0_base_floorplan)
else
	$(call run,flow/outline.tcl,2_0_outline)
endif
	$(ORFS) do-floorplan
	cp $(STAMPS)/floorplan.key $@

$(STAMPS)/global_place.done: $(STAMPS)/floorplan.done $(STAMPS)/global_place.key
	$(locked) $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(STAMPS)/global_place.key $@

$(STAMPS)/place.done: $(STAMPS)/global_place.done $(STAMPS)/place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(STAMPS)/place.key $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.key
	$(ORFS) do-4_1_cts do-4_cts
	cp $(STAMPS)/cts.key $@

$(STAMPS)/grt.done: $(STAMPS)/cts.done $(STAMPS)/grt.key
	$(ORFS) do-5_1_grt
	cp $(STAMPS)/grt.key $@

$(STAMPS)/route.done: $(STAMPS)/grt.done $(STAMPS)/route.key
	$(locked) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(STAMPS)/route.key $@

# ECO on the routed database, in rounds of repair, incremental routing and extraction, until a round
# ends clean or VGU_ECO_ROUNDS have run. The route stage's database is kept as 5_route_pre_eco.odb,
# and it is copied again whenever 5_route.odb is not the ECO's own output. SKIP_ECO=1 passes the routed
# database on as it is, for a run whose routed timing needs no repair.
SKIP_ECO ?= 0
VGU_ECO_ROUNDS := $(shell awk '$$1 == "export" && $$2 == "VGU_ECO_ROUNDS" { print $$4 }' flow/config.mk)
$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.key
ifeq ($(SKIP_ECO),1)
	@echo "ECO skipped (SKIP_ECO=1): the final stage takes 5_route.odb as routed"
else
	if ! (cd $(RESULTS) && sha256sum --status -c 5_4_eco.sha256 2>/dev/null); then \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb; cp $(RESULTS)/5_route.sdc $(RESULTS)/5_route_pre_eco.sdc; \
	  rm -f $(RESULTS)/5_route_pre_eco.spef; fi
	test -f $(RESULTS)/5_route_pre_eco.spef || $(call run,flow/eco_extract.tcl,5_4_eco_extract)
	for ext in odb sdc spef; do cp $(RESULTS)/5_route_pre_eco.$$ext $(RESULTS)/5_4_eco_in.$$ext; done
	rm -f $(BUILD_DIR)/reports/5_4_eco_round*.rpt
	test -n "$(VGU_ECO_ROUNDS)" || { echo "no VGU_ECO_ROUNDS in flow/config.mk"; exit 1; }
	for round in $$(seq 1 $(VGU_ECO_ROUNDS)); do \
	  $(locked) $(call run,flow/eco.tcl,5_4_eco_round$$round) VGU_ECO_ROUND=$$round; \
	  if grep -q '^ECO STATE clean before' $(BUILD_DIR)/reports/5_4_eco_round$$round.rpt; then break; fi; \
	  for ext in odb sdc spef; do mv $(RESULTS)/5_4_eco.$$ext $(RESULTS)/5_4_eco_in.$$ext; done; \
	  if grep -q '^ECO STATE clean after' $(BUILD_DIR)/reports/5_4_eco_round$$round.rpt; then break; fi; \
	done
	cp $(RESULTS)/5_4_eco_in.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco_in.sdc $(RESULTS)/5_route.sdc
	cd $(RESULTS) && sha256sum 5_route.odb > 5_4_eco.sha256
endif
	cp $(STAMPS)/eco.key $@

# Fill, the final database with its report, and the GDS
$(STAMPS)/final.done: $(STAMPS)/eco.done $(STAMPS)/final.key
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(STAMPS)/final.key $@

# CHECKS
# The landing checks, as the README's test command
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

# ci-place stops after global placement and fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal or overlapping macro, or an unconnected supply pin.
ci-place: $(STAMPS)/global_place.done
	$(call run,flow/check_place.tcl,3_9_check_place_func) VGU_CHECK_MODE=func
	$(call run,flow/check_place.tcl,3_9_check_place_shift) VGU_CHECK_MODE=shift
	$(call run,flow/check_place.tcl,3_9_check_place_flow) VGU_CHECK_MODE=flow

# The placement check must reject the shift SDC with scan_en held at the port, where the clock gates
# pass no clock edge and the registers behind them are left with unconstrained endpoints.
CI_PLACE_BAD_SDC = $(BUILD_DIR)/cases/vgu_shift_port_held.sdc
ci-place-bad: $(STAMPS)/global_place.done
	mkdir -p $(BUILD_DIR)/cases
	sed 's/^set_case_analysis 1 \[get_pins .*"lib_pin_name == SE"\]$$/set_case_analysis 1 [get_ports scan_en]/' \
	  constraints/vgu_shift.sdc > $(CI_PLACE_BAD_SDC)
	grep -q '^set_case_analysis 1 \[get_ports scan_en\]$$' $(CI_PLACE_BAD_SDC)
	@if $(call run,flow/check_place.tcl,3_9_check_place_shift_case) VGU_CHECK_MODE=shift \
	  VGU_CHECK_SDC=$(CI_PLACE_BAD_SDC) > $(BUILD_DIR)/ci_place_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/ci_place_bad.log; echo "the placement check passed a bad input"; exit 1; fi
	@grep -E '^FAIL: unconstrained endpoints in the shift mode' $(BUILD_DIR)/ci_place_bad.log
	@echo "placement check rejected scan_en held at the port"

# These read whatever placed database is there, or the one named by VGU_CHECK_DB and VGU_REPORT_DB.
check-floorplan:
	$(call run,scripts/check_floorplan.tcl,3_9_check_floorplan)

# A copy of a database with one SRAM moved by 1 um, the bad input that the check must reject
move-macro:
	$(call run,scripts/move_macro.tcl,3_9_move_macro)

# Clock arrival at every register and SRAM clock pin, for each mode and corner, on the database named
# by CLOCK_DB (default: the newest of 6_final, 5_route and 4_cts).
CLOCK_DB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/4_cts.odb))
check-clock:
	@test -n "$(CLOCK_DB)" || { echo "no clock tree database in $(RESULTS)"; exit 1; }
	@failed=""; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    $(call run,scripts/check_clock.tcl,4_9_check_clock_$${mode}_$${corner}) VGU_CLOCK_DB=$(CLOCK_DB) \
	      VGU_CLOCK_MODE=$$mode VGU_CLOCK_CORNER=$$corner || failed="$$failed $$mode/$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "clock check failed:$$failed"; exit 1; fi; \
	echo "clock check passed"

# The clock check must reject a skew limit that the tree cannot meet, at the corner that passes.
check-clock-bad:
	@if $(call run,scripts/check_clock.tcl,4_9_check_clock_bad) VGU_CLOCK_DB=$(CLOCK_DB) \
	  VGU_CLOCK_MODE=func VGU_CLOCK_CORNER=typical VGU_CLOCK_MAX_SKEW=5 > $(BUILD_DIR)/check_clock_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/check_clock_bad.log; echo "the clock check passed a bad input"; exit 1; fi
	@grep -E 'FAIL: .*skew' $(BUILD_DIR)/check_clock_bad.log
	@echo "clock check rejected the lowered skew limit"

report-place:
	$(call run,flow/report_place.tcl,3_9_report_place)

# Picture of the placement, one colour a unit (VGU_MAP_BY=lane: one a lane), with the clock trunk
MAP_DB ?= $(RESULTS)/3_place.odb
placement-map:
	$(call run,flow/placement_map.tcl,3_9_placement_map) VGU_MAP_DB=$(MAP_DB) \
	  VGU_MAP_TSV=$(BUILD_DIR)/reports/placement_map.tsv
	klayout -zz -r flow/placement_map.py -rd table=$(BUILD_DIR)/reports/placement_map.tsv \
	  -rd image=$(BUILD_DIR)/reports/placed.png

# Routed timing at each corner, with the grant loop: make report-route (VGU_REPORT_DB, VGU_REPORT_SPEF)
report-route:
	@for corner in slow typical fast; do \
	  $(call run,flow/report_route.tcl,6_9_report_route_$$corner) VGU_REPORT_CORNER=$$corner; \
	done

# Picture of the sinks by clock arrival, func mode, slow corner (after check-clock)
clock-map:
	klayout -zz -r flow/clock_map.py -rd table=$(BUILD_DIR)/reports/check_clock_func_slow.tsv \
	  -rd image=$(BUILD_DIR)/reports/cts.png

# Picture of the routed GDS
routed-map:
	klayout -zz -r flow/routed_map.py -rd gds=$(RESULTS)/6_final.gds \
	  -rd properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd image=$(BUILD_DIR)/reports/routed.png

# Any Tcl script in the flow's environment: make run-tcl SCRIPT=path
run-tcl:
	$(ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(SCRIPT)))

outline: $(STAMPS)/synth.done
	$(call run,flow/outline.tcl,2_0_outline)

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# SIGNOFF
# One revision: everything through the GDS, the sign-off run, and the own checks and the clock check
# on the final database. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_CONFIG ?= signoff/vgu.toml
SIGNOFF_OUT    ?= build/signoff/full

signoff-revision: $(STAMPS)/final.done
	@status=0; \
	$(locked) signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(RESULTS)/6_final.odb || status=1; \
	exit $$status

# Both revisions, and the comparison of their floorplans. The final revision starts from the base's
# floorplan database, so the base is built to its floorplan first; then the two revisions build and
# sign off side by side (the threads lock above keeps one multi-threaded stage at a time), each
# with its output lines prefixed by its name.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory floorplan final-source; \
	{ $(MAKE) --no-print-directory signoff-revision 2>&1 | sed -u 's/^/[base] /'; } & base=$$!; \
	{ $(FINAL_MAKE) signoff-revision 2>&1 | sed -u 's/^/[final] /'; } & final=$$!; \
	wait $$base || { status=1; echo "base revision: make signoff-revision failed"; }; \
	wait $$final || { status=1; echo "final revision: make signoff-revision failed"; }; \
	$(MAKE) --no-print-directory compare-revisions || status=1; \
	$(MAKE) --no-print-directory compare-revisions-bad || status=1; \
	exit $$status

# FINAL REVISION
# The final revision is the base's RTL, model and testbench with the patches in eco/ applied to a copy
# under FINAL. Its layout is built with the base's flow in FINAL/vgu, starting from the base's
# floorplan database, and signed off with signoff/vgu_final.toml.
FINAL          := build/final
FINAL_DIR      := $(abspath $(FINAL))
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
BASE_SOURCES    = $(RTL) design.json $(sort $(wildcard model/*.sv model/*/* tb/*.sv))
FINAL_MAKE      = $(MAKE) --no-print-directory BUILD=$(FINAL)/vgu VGU_REVISION=final \
  VGU_BASE_FLOORPLAN=$(RESULTS)/2_floorplan.odb DESIGN_JSON=$(FINAL)/design.json \
  SIGNOFF_CONFIG=signoff/vgu_final.toml SIGNOFF_OUT=build/signoff/final OWN=$(FINAL)/own

$(FINAL_DIR)/source.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(BASE_SOURCES) | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "final revision sources changed"; fi

$(FINAL_DIR)/source.done: $(FINAL_DIR)/source.key
	rm -rf $(FINAL_DIR)/src
	mkdir -p $(FINAL_DIR)/src
	cp -r rtl model tb design.json $(FINAL_DIR)/src/
	for patch in $(ECO_PATCHES); do patch -d $(FINAL_DIR)/src -p1 --no-backup-if-mismatch < $$patch; done
	python3 scripts/final_design.py $(FINAL_DIR)/src/design.json $(FINAL)/src > $(FINAL_DIR)/design.json
	cp $< $@

final-source: $(FINAL_DIR)/source.done

# make final-TARGET runs TARGET of this Makefile for the final revision (final-place, final-final ...).
final-%: $(FINAL_DIR)/source.done $(STAMPS)/floorplan.done
	$(FINAL_MAKE) $*

# The two revisions' floorplans: die, core, pins and SRAMs must be identical.
compare-revisions:
	VGU_COMPARE_BASE=$(RESULTS)/6_final.odb VGU_COMPARE_FINAL=$(FINAL)/vgu/results/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/compare_revisions.tcl

# A copy of the base with one SRAM and one pin moved must fail the comparison.
compare-revisions-bad:
	mkdir -p $(BUILD_DIR)/cases
	VGU_CASE_SOURCE=$(RESULTS)/6_final.odb VGU_CASE_DB=$(BUILD_DIR)/cases/moved_sram_and_pin.odb \
	  openroad -no_init -no_splash -exit tests/cases/moved_sram_and_pin.tcl
	@if VGU_COMPARE_BASE=$(RESULTS)/6_final.odb VGU_COMPARE_FINAL=$(BUILD_DIR)/cases/moved_sram_and_pin.odb \
	  openroad -no_init -no_splash -exit scripts/compare_revisions.tcl > $(BUILD_DIR)/compare_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/compare_bad.log; echo "the revision compare passed a bad input"; exit 1; fi
	@cat $(BUILD_DIR)/compare_bad.log
	@grep -q 'COMPARE FAIL: 4 differences' $(BUILD_DIR)/compare_bad.log

# POWER BREAKDOWN
# Instance power summed by unit and by cell class: by default sign-off's (SIGNOFF_OUT/power/
# instances.tsv, from the last sign-off run of this revision) on the final database.
POWER_DB    ?= $(RESULTS)/6_final.odb
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
power-breakdown:
	VGU_POWER_DB=$(POWER_DB) VGU_POWER_UNITS=$(BUILD_DIR)/reports/power_units.tsv \
	  openroad -no_init -no_splash -exit scripts/power_units.tcl > $(BUILD_DIR)/logs/power_units.log
	python3 scripts/power_breakdown.py $(POWER_TABLE) $(BUILD_DIR)/reports/power_units.tsv --scale 1000 \
	  | tee $(BUILD_DIR)/reports/power_breakdown.txt

# An estimate for a stage before routing (make report-power POWER_DB=.../4_cts.odb), with the activity
# that a sign-off run of the same revision recorded, to compare layouts; sign-off's figure is the one
# that counts.
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
report-power:
	VGU_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VGU_POWER_DB=$(POWER_DB) \
	  VGU_POWER_ACTIVITY=$(POWER_ACTIVITY) VGU_POWER_TABLE=$(BUILD_DIR)/reports/power_estimate.tsv \
	  openroad -no_init -no_splash -exit flow/report_power.tcl > $(BUILD_DIR)/logs/report_power.log
	$(MAKE) --no-print-directory power-breakdown POWER_TABLE=$(BUILD_DIR)/reports/power_estimate.tsv

# MODEL
-include model/murphi/model.mk

-include scripts/own_checks.mk
-include flow/views.mk
