# VIEWS
# Hand-off views of the routed block, one file a view, under build/views/base or build/views/final
# by revision. An empty VIEWS_SPEF or VIEWS_GDS is for trials on an earlier database, and leaves
# that view out with a warning.
VIEWS      ?= build/views/$(if $(filter final,$(VGU_REVISION)),final,base)
VIEWS_DB   ?= $(RESULTS)/6_final.odb
VIEWS_SPEF ?= $(RESULTS)/6_final.spef
VIEWS_GDS  ?= $(RESULTS)/6_final.gds
VIEWS_DIR      = $(abspath $(VIEWS))
VIEWS_CORNERS  = slow typical fast
VIEWS_MODES    = func shift
VIEWS_SDC      = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=vgu_$(mode)_%.sdc))
VIEWS_ALL      = vgu.gds vgu.lef vgu.v vgu_physical.v vgu.spef $(VIEWS_SDC) $(VIEWS_CORNERS:%=vgu_%.lib)
VIEWS_EXPECTED = $(filter-out $(if $(VIEWS_GDS),,vgu.gds) $(if $(VIEWS_SPEF),,vgu.spef),$(VIEWS_ALL))

views_run = $(call run,flow/$(1),$(2)) VGU_VIEWS_DIR=$(VIEWS_DIR) VGU_VIEWS_DB=$(abspath $(VIEWS_DB)) \
  VGU_VIEWS_SPEF=$(if $(VIEWS_SPEF),$(abspath $(VIEWS_SPEF)))

.PHONY: views views-bad
views:
	@for file in $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	$(if $(VIEWS_SPEF),,@echo "WARNING: VIEWS_SPEF is empty, so the SDCs and timing models use estimated parasitics and there is no SPEF view")
	$(if $(VIEWS_GDS),,@echo "WARNING: VIEWS_GDS is empty, so there is no GDS view")
	mkdir -p $(VIEWS_DIR)
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_ALL))

	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS_DIR)/vgu.gds)
	$(if $(VIEWS_SPEF),cp $(VIEWS_SPEF) $(VIEWS_DIR)/vgu.spef)
	$(call views_run,views_abstract.tcl,6_views_abstract)

	@for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    $(call views_run,views_sdc.tcl,6_views_sdc_$${mode}_$$corner) VGU_VIEWS_MODE=$$mode VGU_VIEWS_CORNER=$$corner; \
	  done; \
	done
	@for corner in $(VIEWS_CORNERS); do \
	  $(call views_run,views_liberty.tcl,6_views_$$corner) VGU_VIEWS_CORNER=$$corner; \
	done

	$(call views_run,views_check.tcl,6_views_check)
	@failed=""; \
	for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    $(call views_run,views_sdc_check.tcl,6_views_sdc_check_$${mode}_$$corner) \
	      VGU_VIEWS_MODE=$$mode VGU_VIEWS_CORNER=$$corner || failed="$$failed $$mode/$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "standalone SDC check failed:$$failed"; exit 1; fi

	@missing=""; \
	for file in $(VIEWS_EXPECTED); do \
	  test -s $(VIEWS_DIR)/$$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "views missing or empty:$$missing"; exit 1; fi
	@ls -l $(addprefix $(VIEWS_DIR)/,$(VIEWS_EXPECTED))

# The SDC check must reject a copy of the slow functional SDC whose clock arrival is 2 ps late.
VIEWS_BAD_SDC = $(BUILD_DIR)/cases/vgu_func_slow_late.sdc
views-bad:
	@test -s $(VIEWS_DIR)/vgu_func_slow.sdc || { echo "views-bad: no $(VIEWS_DIR)/vgu_func_slow.sdc, run make views first"; exit 1; }
	mkdir -p $(BUILD_DIR)/cases
	awk -v late=2 '/^set_(input|output)_delay -clock / { \
	    sign = /^set_input/ ? 1 : -1; \
	    for (i = 1; i < NF; i++) if ($$i == "-max" || $$i == "-min") $$(i + 1) = sprintf("%.3f", $$(i + 1) + sign * late) \
	  } 1' $(VIEWS_DIR)/vgu_func_slow.sdc > $(VIEWS_BAD_SDC)
	@if $(call views_run,views_sdc_check.tcl,6_views_sdc_check_bad) VGU_VIEWS_MODE=func VGU_VIEWS_CORNER=slow \
	  VGU_VIEWS_SDC=$(VIEWS_BAD_SDC) > $(BUILD_DIR)/views_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/views_bad.log; echo "the SDC check passed a bad input"; exit 1; fi
	@grep -E '^(FAIL: |func mode, slow corner: )' $(BUILD_DIR)/views_bad.log
	@echo "SDC check rejected the arrival 2 ps late"

# The final revision's views read only its routed results. The final-% rule would first bring the
# base floorplan up to date, which rebuilds it in the base's folder when the flow has changed.
.PHONY: final-views final-views-bad
final-views:
	$(FINAL_MAKE) views
final-views-bad:
	$(FINAL_MAKE) views-bad
