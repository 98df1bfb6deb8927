# MURPHI MODELS
# rumur comes from the Debian package rumur; nothing here installs it.
MURPHI_DIR     := model/murphi
MURPHI_BUILD   := build/model
MURPHI_THREADS := 2
MURPHI_LIMIT   := 300
MURPHI_CC      := cc -O2 -mcx16

.PHONY: model model-messages model-pipeline model-negative

model: model-messages model-pipeline

# Generate, compile and run one checker. $(1) run name, $(2) model, $(3) sed edits that set
# the size or switch (none for the model as written). A run fails on a missing tool, an
# edit that changes nothing, a counterexample, a crash or the time limit.
define murphi_prepare
	@command -v rumur >/dev/null || { echo "$(1): rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)/$(1)
	sed $(if $(3),$(3),-e '') $(MURPHI_DIR)/$(2).m > $(MURPHI_BUILD)/$(1)/$(1).m
	@if [ -n "$(strip $(3))" ] && cmp -s $(MURPHI_DIR)/$(2).m $(MURPHI_BUILD)/$(1)/$(1).m; then \
	  echo "$(1): the edits did not apply to $(2).m"; exit 1; fi
	rumur --threads $(MURPHI_THREADS) --colour off --output $(MURPHI_BUILD)/$(1)/$(1).c $(MURPHI_BUILD)/$(1)/$(1).m
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$(1)/$(1) $(MURPHI_BUILD)/$(1)/$(1).c -lpthread
endef

define murphi_pass
	$(call murphi_prepare,$(1),$(2),$(3))
	@status=0; timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$(1)/$(1) > $(MURPHI_BUILD)/$(1)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$(1)/$(1).log; then \
	  tail -n 80 $(MURPHI_BUILD)/$(1)/$(1).log; \
	  echo "$(1): FAILED (exit $$status, log $(MURPHI_BUILD)/$(1)/$(1).log)"; exit 1; fi
	@echo "$(1): passed, $$(grep -E 'states, [0-9]+ rules fired' $(MURPHI_BUILD)/$(1)/$(1).log | sed 's/^[[:space:]]*//')"
endef

# $(4) is the message that the counterexample must carry.
define murphi_fail
	$(call murphi_prepare,$(1),$(2),$(3))
	@status=0; timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$(1)/$(1) > $(MURPHI_BUILD)/$(1)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(strip $(4))' $(MURPHI_BUILD)/$(1)/$(1).log; then \
	  tail -n 40 $(MURPHI_BUILD)/$(1)/$(1).log; \
	  echo "$(1): FAILED, expected the counterexample '$(strip $(4))' (exit $$status)"; exit 1; fi
	@echo "$(1): fails as it should: $(strip $(4))"
endef

# MESSAGE MODEL
# As written each half holds every source. The split size makes two-register sources take
# both halves, as eight-register sources do in the unit.
model-messages:
	$(call murphi_pass,vgu_messages,vgu_messages,)
	$(call murphi_pass,vgu_messages_split,vgu_messages,-e 's/HALF_REGS: 2;/HALF_REGS: 1;/')

# PIPELINE MODEL
# As written three gathers, the third reusing half 0. The window runs have two gathers with
# two indices of one lane in the same source, once with the full-window rule and once with
# the rotation after a loss alone, and lane 1 served first so that lane 0 can lose.
PIPELINE_WINDOW := -e 's/GATHERS: 3;/GATHERS: 2;/' -e 's/COUNT_0: 2;/COUNT_0: 3;/' \
                   -e 's/FIRST_LANE: 0;/FIRST_LANE: 1;/'

model-pipeline:
	$(call murphi_pass,vgu_pipeline,vgu_pipeline,)
	$(call murphi_pass,vgu_pipeline_window,vgu_pipeline,$(PIPELINE_WINDOW))
	$(call murphi_pass,vgu_pipeline_rotate,vgu_pipeline,$(PIPELINE_WINDOW) \
	  -e 's/FULL_WINDOW_OLDEST: true;/FULL_WINDOW_OLDEST: false;/')

# NEGATIVE CHECKS
# Each broken variant must give the named counterexample.
model-negative:
	$(call murphi_fail,bad_write_waits_for_index,vgu_messages, \
	  -e 's/WRITE_WAITS_FOR_INDEX: false;/WRITE_WAITS_FOR_INDEX: true;/', \
	  no deadlock while work is outstanding)
	$(call murphi_fail,bad_early_release_owner,vgu_messages, \
	  -e 's/EARLY_RELEASE: false;/EARLY_RELEASE: true;/', \
	  row written into a half)
	$(call murphi_fail,bad_early_release_data,vgu_messages, \
	  -e 's/EARLY_RELEASE: false;/EARLY_RELEASE: true;/' -e 's/CHECK_OWNER: true;/CHECK_OWNER: false;/', \
	  read returned another gather)
	$(call murphi_fail,bad_grant_seen_late,vgu_pipeline, \
	  -e 's/GRANT_SEEN_LATE: false;/GRANT_SEEN_LATE: true;/', \
	  entry granted twice)
	$(call murphi_fail,bad_oldest_complete_any,vgu_pipeline, \
	  -e 's/OLDEST_COMPLETE_ANY: false;/OLDEST_COMPLETE_ANY: true;/', \
	  result out of index order)
	$(call murphi_fail,bad_load_on_ready_only,vgu_pipeline, \
	  -e 's/LOAD_ON_READY_ONLY: false;/LOAD_ON_READY_ONLY: true;/', \
	  deadlock)
