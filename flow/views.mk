# VIEWS
# Hand-off views of the routed block, one file a view under VIEWS. An empty VIEWS_SPEF or VIEWS_GDS
# is for trials on an earlier database, and leaves that view out with a warning.
VIEWS      ?= build/views
VIEWS_DB   ?= $(RESULTS)/6_final.odb
VIEWS_SPEF ?= $(RESULTS)/6_final.spef
VIEWS_GDS  ?= $(RESULTS)/6_final.gds
VIEWS_DIR      = $(abspath $(VIEWS))
VIEWS_CORNERS  = slow typical fast
VIEWS_ALL      = vgu.gds vgu.lef vgu.v vgu_physical.v vgu.spef vgu_func.sdc vgu_shift.sdc \
  $(VIEWS_CORNERS:%=vgu_%.lib)
VIEWS_EXPECTED = $(filter-out $(if $(VIEWS_GDS),,vgu.gds) $(if $(VIEWS_SPEF),,vgu.spef),$(VIEWS_ALL))

views_run = $(call run,flow/$(1),$(2)) VGU_VIEWS_DIR=$(VIEWS_DIR) VGU_VIEWS_DB=$(abspath $(VIEWS_DB)) \
  VGU_VIEWS_SPEF=$(if $(VIEWS_SPEF),$(abspath $(VIEWS_SPEF)))

.PHONY: views
views:
	@for file in $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	$(if $(VIEWS_SPEF),,@echo "WARNING: VIEWS_SPEF is empty, so the timing models use estimated parasitics and there is no SPEF view")
	$(if $(VIEWS_GDS),,@echo "WARNING: VIEWS_GDS is empty, so there is no GDS view")
	mkdir -p $(VIEWS_DIR)
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_ALL))

	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS_DIR)/vgu.gds)
	$(if $(VIEWS_SPEF),cp $(VIEWS_SPEF) $(VIEWS_DIR)/vgu.spef)
	cp constraints/vgu_func.sdc constraints/vgu_shift.sdc $(VIEWS_DIR)/
	$(call views_run,views_abstract.tcl,6_views_abstract)
	@for corner in $(VIEWS_CORNERS); do \
	  $(call views_run,views_liberty.tcl,6_views_$$corner) VGU_VIEWS_CORNER=$$corner; \
	done
	$(call views_run,views_check.tcl,6_views_check)

	@missing=""; \
	for file in $(VIEWS_EXPECTED); do \
	  test -s $(VIEWS_DIR)/$$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "views missing or empty:$$missing"; exit 1; fi
	@ls -l $(addprefix $(VIEWS_DIR)/,$(VIEWS_EXPECTED))
