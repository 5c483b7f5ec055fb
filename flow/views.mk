# Lufira-HMR hand-off views of the steppings
# build/views/A holds stepping A's views, from the final layout at 1.000 ns, build/views/B
# stepping B's, from its last ECO round's at 0.962 ns, and build/views/C stepping C's, from its
# last ECO round's at 0.926 ns.

VIEWS_DIR := $(BUILD)/views
STEPPINGS ?= A B C
view_source.A := $(FLOW_DIR)
view_source.B := $(ECO_FINAL)
view_gds.A := $(FINAL_GDS)
view_gds.B := $(ECO_GDS)
view_source.C := $(ECO_C_FINAL)
view_gds.C := $(ECO_C_GDS)

view_dir = $(VIEWS_DIR)/$(1)
view_sdc = $(VIEWS_DIR)/$(1)/timing_model.sdc
view_lef = $(VIEWS_DIR)/$(1)/$(TOP).lef
view_copies = $(foreach file,$(TOP).v $(TOP).sdc $(TOP)_shift.sdc $(TOP).spef $(TOP).gds,$(VIEWS_DIR)/$(1)/$(file))
view_files = $(call view_lef,$(1)) $(VIEWS_DIR)/$(1)/$(TOP)_SS.lib $(VIEWS_DIR)/$(1)/$(TOP)_FF.lib $(call view_copies,$(1))
VIEW_FILES := $(foreach stepping,$(STEPPINGS),$(call view_files,$(stepping)))
VIEW_LEF_DIFF := $(if $(filter-out A,$(STEPPINGS)),$(VIEWS_DIR)/lef_diff.txt)

write_view = mkdir -p $(FLOW_LOGS) && env FLOW_RESULTS=$(view_source.$(1)) THREADS=$(THREADS) \
	VIEWS_DIR=$(call view_dir,$(1)) VIEW_CORNER=$(2) VIEW_SDC=$(call view_sdc,$(1)) $(3) \
	$(ROUTER) -no_init -exit flow/views.tcl 2>&1 | tee $(FLOW_LOGS)/views_$(1)_$(2).log; exit $${PIPESTATUS[0]}

.PHONY: views check_views check_views_bad

views: $(VIEW_FILES) $(VIEW_LEF_DIFF)
	$(foreach stepping,$(STEPPINGS),$(MAKE) --no-print-directory check_views STEPPING=$(stepping) || exit 1;)

define stepping_views
# The final SDC without its driving cells, which name the slow library and would be
# counted into every arc of the timing models
$(call view_sdc,$(1)): $(view_source.$(1))/6_final.sdc
	mkdir -p $$(@D)
	grep -v '^set_driving_cell ' $$< > $$@

# one corner in each session, the abstract with the slow one
$(VIEWS_DIR)/$(1)/$(TOP)_SS.lib $(call view_lef,$(1)) &:
	$$(call write_view,$(1),SS,VIEW_LEF=$(call view_lef,$(1)))

$(VIEWS_DIR)/$(1)/$(TOP)_FF.lib:
	$$(call write_view,$(1),FF)

# The routed netlist, both modes' SDC as the last layout step wrote them, that step's
# parasitics and the GDS go out as they are. Sign-off extracts parasitics of its own.
$(VIEWS_DIR)/$(1)/$(TOP).v: $(view_source.$(1))/6_final.v
$(VIEWS_DIR)/$(1)/$(TOP).sdc: $(view_source.$(1))/6_final.sdc
$(VIEWS_DIR)/$(1)/$(TOP)_shift.sdc: $(view_source.$(1))/6_final_shift.sdc
$(VIEWS_DIR)/$(1)/$(TOP).spef: $(view_source.$(1))/6_final.spef
$(VIEWS_DIR)/$(1)/$(TOP).gds: $(view_gds.$(1))

views_$(1)_SS_inputs = $(view_source.$(1))/6_final.odb $(view_source.$(1))/6_final.spef $(call view_sdc,$(1)) \
	flow/views.tcl $(FLOW_COMMON)
views_$(1)_SS_products = $(VIEWS_DIR)/$(1)/$(TOP)_SS.lib $(call view_lef,$(1))
views_$(1)_FF_inputs = $$(views_$(1)_SS_inputs)
views_$(1)_FF_products = $(VIEWS_DIR)/$(1)/$(TOP)_FF.lib
STAMPED_STAGES += views_$(1)_SS views_$(1)_FF
endef
$(foreach stepping,$(STEPPINGS),$(eval $(call stepping_views,$(stepping))))

$(foreach stepping,$(STEPPINGS),$(call view_copies,$(stepping))):
	mkdir -p $(@D)
	cp $< $@

# Whether the ECO steppings' abstracts are the same as stepping A's, which the ECO's frozen
# outline, pins and grid should give: the diffs are kept in the build, and every abstract ships.
$(VIEWS_DIR)/lef_diff.txt: $(foreach stepping,$(STEPPINGS),$(call view_lef,$(stepping)))
	@rm -f $@
	@for stepping in $(filter-out A,$(STEPPINGS)); do \
	  if diff $(call view_lef,A) $(VIEWS_DIR)/$$stepping/$(TOP).lef > $@.body; then \
	    echo "the abstracts of stepping A and stepping $$stepping are identical ($(TOP).lef, $$(wc -l < $(call view_lef,A)) lines)" >> $@; \
	  else \
	    { echo "the abstracts of stepping A and stepping $$stepping differ:"; cat $@.body; } >> $@; \
	  fi; \
	done; rm -f $@.body; cat $@

# Read a stepping's views back: the abstract and both models must carry the netlist's ports,
# the models their arcs, and a top with one instance must time through them.
STEPPING ?= A
check_view = env VIEWS_DIR=$(1) CHECK_DIR=$(2) VIEW_TOP=$(TOP) VIEW_DEF=$(view_source.$(STEPPING))/6_final.def \
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/check_views.tcl

check_views:
	mkdir -p $(BUILD)/views_check/$(STEPPING)
	$(call check_view,$(call view_dir,$(STEPPING)),$(BUILD)/views_check/$(STEPPING)) 2>&1 \
	  | tee $(BUILD)/views_check/$(STEPPING)/check.log; exit $${PIPESTATUS[0]}

# The same check must fail on copies with the rx_tvalid pin cut from the abstract and its
# setup checks turned into hold checks in the slow model.
check_views_bad: $(call view_files,$(STEPPING))
	@rm -rf $(BUILD)/views_check/bad
	@mkdir -p $(BUILD)/views_check/bad
	@cp $(call view_dir,$(STEPPING))/$(TOP).v $(call view_dir,$(STEPPING))/$(TOP)_FF.lib $(BUILD)/views_check/bad/
	sed '/^  PIN rx_tvalid$$/,/^  END rx_tvalid$$/d' $(call view_lef,$(STEPPING)) > $(BUILD)/views_check/bad/$(TOP).lef
	sed '/pin("rx_tvalid")/,/pin("/ s/setup_rising/hold_rising/' $(call view_dir,$(STEPPING))/$(TOP)_SS.lib \
	  > $(BUILD)/views_check/bad/$(TOP)_SS.lib
	@if $(call check_view,$(BUILD)/views_check/bad,$(BUILD)/views_check/bad) > $(BUILD)/views_check/bad/check.log 2>&1; then \
	  echo "check_views passed the damaged views"; exit 1; \
	fi; \
	grep '^FAIL' $(BUILD)/views_check/bad/check.log; \
	if grep -q 'port rx_tvalid has no pin in the abstract' $(BUILD)/views_check/bad/check.log && \
	   grep -q 'model SS has no setup or hold check at input rx_tvalid' $(BUILD)/views_check/bad/check.log; then \
	  echo "check_views rejected the damaged views, as expected"; \
	else \
	  echo "check_views failed without naming both faults (see $(BUILD)/views_check/bad/check.log)"; exit 1; \
	fi
