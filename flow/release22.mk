# Lufira-HMR release 2.2, a metal-only ECO on release 2.1's routed databases

# Release 2.1's RTL, bench and scripts stay as they are. Release 2.2's RTL and bench are
# copies under build/release22/src with the patches in eco/ applied, and its design file,
# written beside them, names those copies.
R22_DIR := $(BUILD)/release22
R22_SRC := $(R22_DIR)/src
R22_DESIGN := $(R22_DIR)/design.json
R22_PATCHES := eco/rtl.patch eco/tb.patch
R22_PLUSARGS := eco/bench_plusargs.txt
R22_BUILD := $(R22_DIR)/build
R22_NETLIST := $(R22_BUILD)/flow/1_synth.v
R22_STAGES := $(R22_BUILD)/synth/stages
R22_STEPPINGS := A22 B22 C22
R22_BASE_LIST := eco/base.sha256

# patched copies and the design file
release22_sources_inputs = $(R22_PATCHES) $(R22_PLUSARGS) scripts/patched_design.py design.json \
	$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/macros/*.v))
release22_sources_products = $(R22_DESIGN)
STAMPED_STAGES += release22_sources

.PHONY: release22-sources release22-synth release22-equivalence release22-bases release22-bases-bad \
	release22-eco release22-views release22-records signoff-22

release22-sources: $(R22_DESIGN)

$(R22_DESIGN): | $(release22_sources_inputs)
	rm -rf $(R22_SRC)
	mkdir -p $(R22_SRC)
	cp -r rtl tb $(R22_SRC)/
	$(foreach patch,$(R22_PATCHES),patch -p1 --no-backup-if-mismatch -d $(R22_SRC) < $(patch) &&) true
	python3 scripts/patched_design.py design.json $(R22_SRC) --plusargs $(R22_PLUSARGS) --out $@

# synthesis of the patched copy, by a second make with its own build folder
release22-synth: $(R22_DESIGN)
	$(MAKE) --no-print-directory synth BUILD=$(R22_BUILD) DESIGN_FILE=$(R22_DESIGN) THREADS=$(THREADS)

# equivalence of the patched netlist with the patched RTL
release22-equivalence: release22-synth
	$(MAKE) --no-print-directory equivalence BUILD=$(R22_BUILD) DESIGN_FILE=$(R22_DESIGN) THREADS=$(THREADS)

# Each stepping's base is its release 2.1 routed database, rebuilt here: stepping A's final
# layout, stepping B's and stepping C's last ECO rounds.
r22_base.A22 := $(FINAL_DIR)
r22_base.B22 := $(ECO_FINAL)
r22_base.C22 := $(ECO_C_FINAL)
r22_sdc.A22 := $(FUNC_SDC)
r22_sdc.B22 := $(eco_sdc.B)
r22_sdc.C22 := $(eco_sdc.C)
r22_name.A22 := A
r22_name.B22 := B
r22_name.C22 := C
r22_dir = $(R22_DIR)/eco-$(r22_name.$(1))
r22_views = $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final_shift.sdc 6_final.spef \
	reports/metal_eco_cells.csv reports/metal_eco_spares.txt reports/metal_eco_summary.txt \
	reports/metal_eco_paths.rpt,$(call r22_dir,$(1))/$(file))
SPARES_LIST := $(SPARES_DIR)/reports/spares.csv
$(SPARES_LIST): $(SPARES_DIR)/6_2_spares.odb ;

# Compare the bases' DEFs with release 2.1's before any ECO reads them
release22-bases: $(foreach stepping,$(R22_STEPPINGS),$(r22_base.$(stepping))/6_final.def)
	sha256sum --check --strict $(R22_BASE_LIST)

# The same comparison must stop on a base whose DEF has one cell moved
R22_BAD_BASES := $(R22_DIR)/bad-bases
release22-bases-bad: $(foreach stepping,$(R22_STEPPINGS),$(r22_base.$(stepping))/6_final.def)
	@rm -rf $(R22_BAD_BASES)
	@$(foreach stepping,A22 C22,mkdir -p $(R22_BAD_BASES)/$(r22_base.$(stepping)) && \
	  ln -s $(CURDIR)/$(r22_base.$(stepping))/6_final.def $(R22_BAD_BASES)/$(r22_base.$(stepping))/6_final.def &&) true
	@mkdir -p $(R22_BAD_BASES)/$(ECO_FINAL)
	sed '0,/ + PLACED ( [0-9]* /s// + PLACED ( 0 /' $(ECO_FINAL)/6_final.def > $(R22_BAD_BASES)/$(ECO_FINAL)/6_final.def
	@cmp -s $(ECO_FINAL)/6_final.def $(R22_BAD_BASES)/$(ECO_FINAL)/6_final.def && { echo "the damaged copy equals the base"; exit 1; } || true
	@if (cd $(R22_BAD_BASES) && sha256sum --check --strict $(CURDIR)/$(R22_BASE_LIST)) > $(R22_BAD_BASES)/check.log 2>&1; then \
	  cat $(R22_BAD_BASES)/check.log; echo "the base check passed a moved cell"; exit 1; \
	fi; \
	cat $(R22_BAD_BASES)/check.log; \
	grep -q '^$(ECO_FINAL)/6_final.def: FAILED$$' $(R22_BAD_BASES)/check.log || { echo "the base check did not name the changed DEF"; exit 1; }; \
	echo "the base check stopped on the changed DEF, as expected"

# The ECO of one stepping: spares reconnected, changed nets rerouted on M2 to M7, views and
# records. Its own base's DEF is checked first, and a layout that misses timing is kept for
# sign-off to judge.
define release22_eco_rule
release22_eco_$(1)_inputs = $(r22_base.$(1))/6_final.odb $(r22_base.$(1))/6_final.def $(r22_base.$(1))/6_final.spef \
	$(SPARES_LIST) $(R22_BASE_LIST) flow/eco_metal.tcl scripts/metal_eco_plan.py $(BACKEND_COMMON) $(r22_sdc.$(1))
release22_eco_$(1)_products = $(call r22_views,$(1))
release22_eco_$(1)_settings = FLOW_HOME
STAMPED_STAGES += release22_eco_$(1)
$(call r22_views,$(1)) &: | $$(release22_eco_$(1)_inputs)
	grep -F ' $(r22_base.$(1))/6_final.def' $(R22_BASE_LIST) | sha256sum --check --strict -
	mkdir -p $(call r22_dir,$(1))/logs
	env METAL_ECO_STEPPING=$(r22_name.$(1)) METAL_ECO_START=$(r22_base.$(1)) METAL_ECO_RESULTS=$(call r22_dir,$(1)) \
	  METAL_ECO_SPARES=$(SPARES_LIST) METAL_ECO_SDC=$(r22_sdc.$(1)) THREADS=$(THREADS) \
	  $(ROUTER) -no_init -exit flow/eco_metal.tcl 2>&1 | tee $(call r22_dir,$(1))/logs/eco.log; \
	  status=$$$${PIPESTATUS[0]}; if [ $$$$status -ne 0 ]; then rm -f $(call r22_views,$(1)); fi; exit $$$$status

$(call r22_dir,$(1))/6_final.gds: | $(call r22_dir,$(1))/6_final.def flow/gds.py
	python3 flow/gds.py --def $(call r22_dir,$(1))/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(ECO_GDS_LEFS) --gds $(ECO_GDS_CELLS) --black-box $(MACROS) --out $$@ 2>&1 \
	  | tee $(call r22_dir,$(1))/logs/gds.log; exit $$$${PIPESTATUS[0]}
release22_gds_$(1)_inputs = $(call r22_dir,$(1))/6_final.def flow/gds.py
release22_gds_$(1)_settings = ECO_GDS_LEFS ECO_GDS_CELLS MACROS
release22_gds_$(1)_products = $(call r22_dir,$(1))/6_final.gds
STAMPED_STAGES += release22_gds_$(1)

$(call r22_dir,$(1))/reports/6_clock.rpt: | $(call r22_dir,$(1))/6_final.odb $(call r22_dir,$(1))/6_final.spef \
	scripts/clock_report.tcl $(BACKEND_COMMON) $(r22_sdc.$(1))
	env FLOW_RESULTS=$(call r22_dir,$(1)) THREADS=$(THREADS) CLOCK_REPORT=$$@ CLOCK_FUNC_SDC=$(r22_sdc.$(1)) \
	  $(ROUTER) -no_init -exit scripts/clock_report.tcl 2>&1 | tee $(call r22_dir,$(1))/logs/clock_report.log; \
	  exit $$$${PIPESTATUS[0]}
release22_clock_$(1)_inputs = $(call r22_dir,$(1))/6_final.odb $(call r22_dir,$(1))/6_final.spef \
	scripts/clock_report.tcl $(BACKEND_COMMON) $(r22_sdc.$(1))
release22_clock_$(1)_products = $(call r22_dir,$(1))/reports/6_clock.rpt
STAMPED_STAGES += release22_clock_$(1)

view_source.$(1) := $(call r22_dir,$(1))
view_gds.$(1) := $(call r22_dir,$(1))/6_final.gds
endef
$(foreach stepping,$(R22_STEPPINGS),$(eval $(call release22_eco_rule,$(stepping))))

release22-eco: $(foreach stepping,$(R22_STEPPINGS),$(call r22_views,$(stepping)) $(call r22_dir,$(stepping))/6_final.gds)

# hand-off views of the three ECO layouts, one corner in each session
$(foreach stepping,$(R22_STEPPINGS),$(eval $(call stepping_views,$(stepping))))
$(foreach stepping,$(R22_STEPPINGS),$(call view_copies,$(stepping))):
	mkdir -p $(@D)
	cp $< $@
release22-views: $(foreach stepping,$(R22_STEPPINGS),$(call view_files,$(stepping)))

# equivalence of each ECO netlist with the patched netlist, scan_en held low
define release22_equivalence_rule
release22-equivalence-$(1): EQUIVALENCE_LIBERTY = $(ECO_LIBERTY)
release22-equivalence-$(1):
	$$(equivalence_command) $(call r22_dir,$(1))/equivalence $(R22_NETLIST) $(call r22_dir,$(1))/6_final.v $(R22_STAGES) scan
.PHONY: release22-equivalence-$(1)
endef
$(foreach stepping,$(R22_STEPPINGS),$(eval $(call release22_equivalence_rule,$(stepping))))

# Sign-off of release 2.2: every check of release 2.1 on each ECO layout, with the RTL check
# and the reset check reading the patched copies
signoff_config.A22 := signoff/lufira_hmr_22.toml
signoff_config.B22 := signoff/lufira_hmr_22_b.toml
signoff_config.C22 := signoff/lufira_hmr_22_c.toml
define release22_signoff_checks
signoff_checks.$(1) := equivalence signoff scan_shift reset_xcheck vt_share check_floorplan clock-report views pin-order
signoff_command.$(1).equivalence = $(MAKE) --no-print-directory release22-equivalence-$(1)
signoff_command.$(1).signoff = flock $(BUILD)/signoff.lock signoff run $(signoff_config.$(1)) -j $$(SIGNOFF_JOBS) \
	$$(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full-$(r22_name.$(1))22
signoff_command.$(1).scan_shift = $(MAKE) --no-print-directory scan_shift SCAN_SHIFT_NETLIST=$(call r22_dir,$(1))/6_final.v \
	CHECKS_DIR=$(BUILD)/checks/$(1)
signoff_command.$(1).reset_xcheck = $(check_env) tests/xcheck/run.sh $(BUILD)/checks/$(1)/reset_xcheck $(R22_SRC)/rtl
signoff_command.$(1).vt_share = $(MAKE) --no-print-directory vt_share VT_NETLIST=$(call r22_dir,$(1))/6_final.v
signoff_command.$(1).check_floorplan = $(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(call r22_dir,$(1))/6_final.def
signoff_command.$(1).clock-report = $(MAKE) --no-print-directory $(call r22_dir,$(1))/reports/6_clock.rpt
signoff_command.$(1).views = $(MAKE) --no-print-directory check_views STEPPING=$(1)
signoff_command.$(1).pin-order = $(MAKE) --no-print-directory pin-order-check PIN_ORDER_DEF=$(call r22_dir,$(1))/6_final.def
endef
$(foreach stepping,$(R22_STEPPINGS),$(eval $(call release22_signoff_checks,$(stepping))))

# release 2.2 from a clean checkout: release 2.1's three bases, their DEFs checked and the
# check seen to stop on a changed copy, the patched copies and their synthesis, the three ECOs with their GDS and views, then every
# check of each stepping
signoff-22: release22-bases release22-bases-bad release22-synth release22-eco release22-views
	$(call run_signoff,$(R22_STEPPINGS))

# bench of the patched copies, and in CI their mutants and coverage as well
SIGNOFF_22 := signoff/lufira_hmr_22.toml
.PHONY: bench-22 bench-22-ci
bench-22: $(R22_DESIGN)
	signoff run $(SIGNOFF_22) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff-bench-22

bench-22-ci: $(R22_DESIGN)
	signoff run $(SIGNOFF_22) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench-22-ci

# The ECO records of each stepping, copied into runs/ to be committed: the gates on their
# spares, the spares used and left, the summary and the worst setup path through the ECO
define release22_record_rule
release22-records-$(1): $(call r22_views,$(1))
	{ head -1 $(call r22_dir,$(1))/reports/metal_eco_cells.csv; tail -n +2 $(call r22_dir,$(1))/reports/metal_eco_cells.csv; } \
	  > runs/release-2.2-eco-$(2)-cells.csv
	cp $(call r22_dir,$(1))/reports/metal_eco_spares.txt runs/release-2.2-eco-$(2)-spares.txt
	cp $(call r22_dir,$(1))/reports/metal_eco_summary.txt runs/release-2.2-eco-$(2)-summary.txt
	{ echo "# the worst setup path at SS through the ECO's spares, from $(call r22_dir,$(1))/reports/metal_eco_paths.rpt"; \
	  sed -n '/^== func_slow max/,/slack/p' $(call r22_dir,$(1))/reports/metal_eco_paths.rpt; } \
	  > runs/release-2.2-eco-$(2)-worst-path.txt
	grep -q slack runs/release-2.2-eco-$(2)-worst-path.txt
.PHONY: release22-records-$(1)
endef
$(eval $(call release22_record_rule,A22,a))
$(eval $(call release22_record_rule,B22,b))
$(eval $(call release22_record_rule,C22,c))
release22-records: $(foreach stepping,$(R22_STEPPINGS),release22-records-$(stepping))

# picture of stepping A's ECO layout with the spares that the change uses and the nets that
# it reconnects highlighted
R22_PICTURE := doc/images/release-2.2-a.png
.PHONY: release22-picture
release22-picture: $(call r22_views,A22)
	grep -v '^#\|^gate,' $(call r22_dir,A22)/reports/metal_eco_cells.csv | cut -d, -f3 | sort -u > $(call r22_dir,A22)/picture_cells.txt
	awk '$$1 == "net" { print $$2 } $$1 == "connect" || $$1 == "move" { print $$4 }' $(call r22_dir,A22)/metal_eco_plan.txt \
	  | grep -v '^spare_low_' | sort -u > $(call r22_dir,A22)/picture_nets.txt
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call r22_dir,A22)/6_final.def PICTURE_PNG=$(R22_PICTURE) PICTURE_WIDTH=1200 \
	  PICTURE_LISTS=$(call r22_dir,A22)/picture_cells.txt PICTURE_NETS=$(call r22_dir,A22)/picture_nets.txt \
	  openroad -gui -no_splash -no_init flow/picture_eco.tcl
