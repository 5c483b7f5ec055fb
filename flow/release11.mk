# Lufira-HMR release 1.1

# Release 1.1's stepping A is laid out anew, from the new RTL, on release 1.0's floorplan
# (outline, macros, pins and power grid); it is not a patch of release 1.0's routed database.
# Its RTL and bench are release 1.0's with the patches in eco/ applied to a copy, and
# everything that it builds lies under build/release-1.1, laid out as build/ is, so that the
# stepping B rounds, the views and the checks run there by a second make with BUILD set to
# that folder.
R11 := $(BUILD)/release-1.1
R11_SRC := $(R11)/src
R11_PATCHES := eco/release-1.1-rtl.patch eco/release-1.1-tb.patch
R11_DESIGN := eco/design.json
R11_TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh))
R11_RTL_FILES := $(addprefix $(R11_SRC)/,$(RTL_FILES))
R11_SOURCES := $(R11_RTL_FILES) $(addprefix $(R11_SRC)/,$(R11_TB_FILES))
R11_FLOW := $(R11)/flow
R11_NETLIST := $(R11_FLOW)/1_synth.v
SIGNOFF_11 := signoff/lufira_hmr_11.toml
SIGNOFF_11_B := signoff/lufira_hmr_11_b.toml
SIGNOFF_11_C := signoff/lufira_hmr_11_c.toml

# Stepping A of release 1.1 is laid out by the flow from the new RTL on release 1.0's outline,
# in release 1.1's flow folder, and then takes its spare cells and their routing into its
# final folder. The second make builds the layout and, reading the final folder as its flow
# folder, the stepping B rounds, the views and the clock reports. It must never rebuild the
# final folder's views by the full flow.
R11_SPARES := $(R11)/spares
R11_FINAL := $(R11)/final
R11_FINAL_VIEWS := $(R11_FINAL)/6_final.odb $(R11_FINAL)/6_final.def $(R11_FINAL)/6_final.v \
	$(R11_FINAL)/6_final.sdc $(R11_FINAL)/6_final_shift.sdc $(R11_FINAL)/6_final.spef
R11_FINAL_GDS := $(R11_FINAL)/6_final.gds
r11_flow_make = env FLOORPLAN_OUTLINE_DEF=$(START_DEF) $(MAKE) --no-print-directory BUILD=$(R11) \
	RTL_FILES='$(R11_RTL_FILES)' FLOORPLAN_SCRIPT=floorplan_keep
r11_make = $(MAKE) --no-print-directory BUILD=$(R11) RTL_FILES='$(R11_RTL_FILES)' STEPPINGS='A B C' \
	FLOW_DIR=$(R11_FINAL) NETLIST=$(R11_NETLIST) $(foreach file,$(R11_FINAL_VIEWS) $(R11_FINAL_GDS),-o $(file))

.PHONY: r11-source r11-synth r11-equivalence r11-bench r11-bench-ci

# patched copy of the RTL and the bench
r11-source: $(R11_SOURCES)

r11_source_inputs = $(RTL_FILES) $(R11_TB_FILES) $(R11_PATCHES)
r11_source_products = $(R11_SOURCES)
STAMPED_STAGES += r11_source

$(R11_SOURCES) &: | $(r11_source_inputs)
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp --parents $(RTL_FILES) $(R11_TB_FILES) $(R11_SRC)/
	$(foreach patch,$(R11_PATCHES),patch -d $(R11_SRC) -p1 --forward --no-backup-if-mismatch < $(patch) || exit 1;)
	@echo "release 1.1 sources in $(R11_SRC)"

# synthesis of release 1.1's RTL, by the same script as release 1.0
r11-synth: $(R11_SOURCES)
	$(r11_flow_make) synth

r11-equivalence: $(R11_SOURCES)
	$(r11_flow_make) equivalence

# layout of release 1.1's stepping A through detailed placement, as CI runs it, and to the
# routed database before the spares
.PHONY: r11-place r11-layout r11-spares r11-final
r11-place: $(R11_SOURCES) $(START_DEF)
	$(r11_flow_make) place equivalence-scan

r11-layout: $(R11_SOURCES) $(START_DEF)
	$(r11_flow_make) finish

$(R11_FLOW)/6_final.odb $(R11_FLOW)/6_final.spef: r11-layout

# sign-off's early check and the floorplan check on release 1.1's placed layout
.PHONY: r11-early r11-check-floorplan
r11-early: r11-place
	signoff run $(SIGNOFF_11) -j $(SIGNOFF_JOBS) --early $(R11_FLOW)/3_3_placed.def --out $(R11)/early

r11-check-floorplan: r11-place $(START_DEF)
	$(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(R11_FLOW)/3_3_placed.def START_DEF=$(R11_FLOW)/2_5_scan.def

# spare cells for later metal-only changes, placed with every other cell locked
r11-spares: $(R11_SPARES)/6_2_spares.odb
r11_spares_inputs = $(R11_FLOW)/6_final.odb flow/eco_spares.tcl $(FLOW_COMMON) $(FUNC_SDC)
r11_spares_products = $(R11_SPARES)/6_2_spares.odb
STAMPED_STAGES += r11_spares
$(R11_SPARES)/6_2_spares.odb: | $(r11_spares_inputs)
	mkdir -p $(R11_SPARES)/logs
	env ECO_START=$(R11_FLOW) ECO_STAGE=6_final ECO_RESULTS=$(R11_SPARES) THREADS=$(THREADS) \
	  $(ROUTER) -no_init -exit flow/eco_spares.tcl 2>&1 | tee $(R11_SPARES)/logs/spares.log; exit $${PIPESTATUS[0]}

# routing of the spares' tie nets, fill, extraction and the final views
r11-final: $(R11_FINAL_VIEWS) $(R11_FINAL_GDS)
r11_route_inputs = $(R11_SPARES)/6_2_spares.odb $(R11_FLOW)/6_final.odb flow/eco_route.tcl $(BACKEND_COMMON)
r11_route_products = $(R11_FINAL_VIEWS)
STAMPED_STAGES += r11_route
$(R11_FINAL_VIEWS) &: | $(r11_route_inputs)
	mkdir -p $(R11_FINAL)/logs
	env ECO_START=$(R11_SPARES) ECO_STAGE=6_2_spares ECO_BASE_DIR=$(R11_FLOW) ECO_RESULTS=$(R11_FINAL) \
	  THREADS=$(THREADS) $(ROUTER) -no_init -exit flow/eco_route.tcl 2>&1 | tee $(R11_FINAL)/logs/route.log; \
	  status=$${PIPESTATUS[0]}; if [ $$status -ne 0 ]; then rm -f $(R11_FINAL_VIEWS); fi; exit $$status

r11_gds_inputs = $(R11_FINAL)/6_final.def flow/gds.py
r11_gds_settings = GDS_LEFS GDS_CELLS MACROS
r11_gds_products = $(R11_FINAL_GDS)
STAMPED_STAGES += r11_gds
$(R11_FINAL_GDS): | $(r11_gds_inputs)
	python3 flow/gds.py --def $(R11_FINAL)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) \
	  --gds $(GDS_CELLS) --black-box $(MACROS) --out $@ 2>&1 | tee $(R11_FINAL)/logs/gds.log; exit $${PIPESTATUS[0]}

# bench of release 1.1, and in CI with mutants and coverage
r11-bench: $(R11_SOURCES)
	signoff run $(SIGNOFF_11) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(R11)/signoff-bench

r11-bench-ci: $(R11_SOURCES)
	signoff run $(SIGNOFF_11) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(R11)/signoff-bench-ci

# equivalence of the final netlist, spares included, with the netlist that synthesis makes
# from release 1.1's RTL, scan_en held low
.PHONY: r11-final-equivalence
r11-final-equivalence:
	$(equivalence_command) $(R11)/final_equivalence $(R11_NETLIST) $(R11_FINAL)/6_final.v $(R11)/synth/stages scan

# Steppings B and C of release 1.1's database: the timing ECO rounds, their GDS, equivalence
# and the three steppings' views, all made by the second make
.PHONY: r11-eco r11-eco-c r11-views
r11-eco: $(R11_FINAL_VIEWS) $(R11_FINAL_GDS)
	$(r11_make) eco

r11-eco-c: r11-eco
	$(r11_make) eco-c

r11-views: r11-eco-c
	$(r11_make) views

# equivalence of stepping B's netlist with the synthesized netlist, scan_en held low, which
# stepping A's final netlist is proved equal to as well
# Stepping A's netlist cannot serve as the reference itself: its spare flops' tied-off clocks
# count as a second clock there, and the check then gives no answer.
.PHONY: r11-eco-equivalence
r11-eco-equivalence: EQUIVALENCE_LIBERTY = $(ECO_LIBERTY)
r11-eco-equivalence:
	$(equivalence_command) $(R11)/eco/equivalence $(R11_NETLIST) $(R11_ECO_NETLIST) $(R11)/synth/stages scan

# equivalence of stepping C's netlist with the synthesized netlist, scan_en held low, as for
# stepping B
R11_ECO_C_FINAL := $(R11)/eco-c/round$(lastword $(eco_rounds.C))
R11_ECO_C_NETLIST := $(R11_ECO_C_FINAL)/6_final.v
.PHONY: r11-eco-equivalence-c
r11-eco-equivalence-c: EQUIVALENCE_LIBERTY = $(ECO_LIBERTY)
r11-eco-equivalence-c:
	$(equivalence_command) $(R11)/eco-c/equivalence $(R11_NETLIST) $(R11_ECO_C_NETLIST) $(R11)/synth/stages scan

# Sign-off of the three steppings of release 1.1's database, with the project's own checks of
# each
SIGNOFF_11_OUT := $(BUILD)/signoff/release-1.1-a
SIGNOFF_11_B_OUT := $(BUILD)/signoff/release-1.1-b
SIGNOFF_11_C_OUT := $(BUILD)/signoff/release-1.1-c
R11_CHECKS := $(R11)/checks
R11_ECO_NETLIST := $(R11)/eco/round2/6_final.v
signoff_checks.A-1.1 := final-equivalence signoff scan_shift reset_xcheck vt_share check_floorplan clock-report views
signoff_checks.B-1.1 := eco-equivalence signoff scan_shift vt_share check_floorplan clock-report views
signoff_command.A-1.1.final-equivalence = $(MAKE) --no-print-directory r11-final-equivalence
signoff_command.A-1.1.signoff = flock $(BUILD)/signoff.lock signoff run $(SIGNOFF_11) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_11_OUT)
signoff_command.A-1.1.scan_shift = $(MAKE) --no-print-directory scan_shift SCAN_SHIFT_NETLIST=$(R11_FINAL)/6_final.v CHECKS_DIR=$(R11_CHECKS)/A
signoff_command.A-1.1.reset_xcheck = $(check_env) tests/xcheck/run.sh $(R11_CHECKS)/A/reset_xcheck $(R11_SRC)/rtl
signoff_command.A-1.1.vt_share = $(MAKE) --no-print-directory vt_share VT_NETLIST=$(R11_FINAL)/6_final.v
signoff_command.A-1.1.check_floorplan = $(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(R11_FINAL)/6_final.def START_DEF=$(R11_FLOW)/2_5_scan.def
signoff_command.A-1.1.clock-report = $(r11_make) clock-report
signoff_command.A-1.1.views = $(r11_make) check_views STEPPING=A
signoff_command.B-1.1.eco-equivalence = $(MAKE) --no-print-directory r11-eco-equivalence
signoff_command.B-1.1.signoff = flock $(BUILD)/signoff.lock signoff run $(SIGNOFF_11_B) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_11_B_OUT)
signoff_command.B-1.1.scan_shift = $(MAKE) --no-print-directory scan_shift SCAN_SHIFT_NETLIST=$(R11_ECO_NETLIST) CHECKS_DIR=$(R11_CHECKS)/B
signoff_command.B-1.1.vt_share = $(MAKE) --no-print-directory vt_share VT_NETLIST=$(R11_ECO_NETLIST)
signoff_command.B-1.1.check_floorplan = $(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(R11)/eco/round2/6_final.def START_DEF=$(R11_FLOW)/2_5_scan.def
signoff_command.B-1.1.clock-report = $(r11_make) clock-report-b
signoff_command.B-1.1.views = $(r11_make) check_views STEPPING=B
signoff_checks.C-1.1 := eco-equivalence signoff scan_shift vt_share check_floorplan clock-report views pin-order
signoff_command.C-1.1.eco-equivalence = $(MAKE) --no-print-directory r11-eco-equivalence-c
signoff_command.C-1.1.signoff = flock $(BUILD)/signoff.lock signoff run $(SIGNOFF_11_C) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_11_C_OUT)
signoff_command.C-1.1.scan_shift = $(MAKE) --no-print-directory scan_shift SCAN_SHIFT_NETLIST=$(R11_ECO_C_NETLIST) CHECKS_DIR=$(R11_CHECKS)/C
signoff_command.C-1.1.vt_share = $(MAKE) --no-print-directory vt_share VT_NETLIST=$(R11_ECO_C_NETLIST)
signoff_command.C-1.1.check_floorplan = $(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(R11_ECO_C_FINAL)/6_final.def START_DEF=$(R11_FLOW)/2_5_scan.def
signoff_command.C-1.1.clock-report = $(r11_make) clock-report-c
signoff_command.C-1.1.views = $(r11_make) check_views STEPPING=C
signoff_command.C-1.1.pin-order = $(MAKE) --no-print-directory r11-pin-order

# Records of release 1.1's database to be committed: the spare cells by instance, and each
# stepping B and C round's cells, summary and grouped worst paths
# (stepping C's under release 1.2, which adds it)
r11_round_records = $(foreach round,$(eco_rounds.$(1)),$(foreach file,cells.csv summary.txt worst-paths.txt, \
	runs/$(2)-round$(round)-$(file)))
R11_RECORDS := runs/release-1.1-spares.csv runs/release-1.1-spares-summary.txt \
	$(call r11_round_records,B,release-1.1-eco-b) $(call r11_round_records,C,release-1.2-eco-c)
r11_copy_round = cp $(R11)/$(3)/round$(1)/reports/6_eco_cells.csv runs/$(2)-round$(1)-cells.csv; \
	cp $(R11)/$(3)/round$(1)/reports/6_eco_summary.txt runs/$(2)-round$(1)-summary.txt; \
	cp $(R11)/$(3)/round$(1)/reports/6_eco_worst_paths.txt runs/$(2)-round$(1)-worst-paths.txt;
.PHONY: r11-records
r11-records: r11-eco-c
	cp $(R11_SPARES)/reports/spares.csv runs/release-1.1-spares.csv
	cp $(R11_SPARES)/reports/spares_summary.txt runs/release-1.1-spares-summary.txt
	$(foreach round,$(eco_rounds.B),$(call r11_copy_round,$(round),release-1.1-eco-b,eco))
	$(foreach round,$(eco_rounds.C),$(call r11_copy_round,$(round),release-1.2-eco-c,eco-c))
	@echo "wrote $(R11_RECORDS)"

# Pictures of release 1.1's database: stepping A with its spare cells highlighted, a small one
# of stepping B for the README, and stepping C with the cells that stepping B's rounds touched
# in the first colour and those that only stepping C's touched in the second
.PHONY: r11-pictures
r11-pictures: r11-eco-c
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R11_FINAL)/6_final.def PICTURE_PNG=doc/images/release-1.1-spares.png \
	  PICTURE_LISTS=$(R11_SPARES)/reports/spares.txt openroad -gui -no_splash -no_init flow/picture_eco.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R11)/eco/round2/6_final.def PICTURE_PNG=doc/images/routed_b_small.png \
	  PICTURE_WIDTH=600 openroad -no_init -exit flow/picture.tcl
	grep -hv '^#\|^instance,' $(foreach round,$(eco_rounds.B),$(R11)/eco/round$(round)/reports/6_eco_cells.csv) \
	  | cut -d, -f1 | sort -u > $(R11)/eco-c/cells_b.txt
	grep -hv '^#\|^instance,' $(foreach round,$(eco_rounds.C),$(R11)/eco-c/round$(round)/reports/6_eco_cells.csv) \
	  | cut -d, -f1 | sort -u | comm -23 - $(R11)/eco-c/cells_b.txt > $(R11)/eco-c/cells_c.txt
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R11_ECO_C_FINAL)/6_final.def PICTURE_PNG=doc/images/release-1.2-eco-c.png \
	  PICTURE_LISTS="$(R11)/eco-c/cells_b.txt $(R11)/eco-c/cells_c.txt" openroad -gui -no_splash -no_init flow/picture_eco.tcl

# Size of a functional patch of release 1.0's layout: the cones of release 1.1's synthesized
# netlist that no net of release 1.0's netlist provably equals, which a patch would have to
# copy into the routed database (runs/release-1.1.rst gives why the release is laid out anew)
.PHONY: r11-patch-size
r11-patch-size: $(NETLIST) $(FINAL_NETLIST)
	$(r11_flow_make) synth
	mkdir -p $(R11)/patch
	python3 scripts/eco_cones.py $(NETLIST) $(R11_NETLIST) --liberty '$(LIBERTY)' --routed $(FINAL_NETLIST) \
	  --top $(TOP) --patch $(R11)/patch/patch.tcl --summary $(R11)/patch/summary.txt --proof-seconds 600

# Worst setup paths of stepping A's and stepping B's layouts at stepping C's period, to plan
# its rounds: each sign-off run's SS extraction and SDC, with the period and the port budgets,
# which are shares of it, set to 0.926 ns, grouped by cause into runs/
R11_C_PLAN := $(R11)/eco-c-plan
r11_c_plan_netlist.a := $(R11_FINAL)/6_final.v
r11_c_plan_netlist.b := $(R11_ECO_NETLIST)
r11_c_plan_run.a := $(SIGNOFF_11_OUT)
r11_c_plan_run.b := $(SIGNOFF_11_B_OUT)
.PHONY: r11-c-start-paths
r11-c-start-paths:
	$(foreach stepping,a b,mkdir -p $(R11_C_PLAN)/$(stepping) && \
	  sed -e 's/-period 1\.000000 /-period 0.926000 /; s/-period 0\.962000 /-period 0.926000 /' \
	    -e 's/^\(set_[a-z]*put_delay\) 0\.\(400000\|384800\) /\1 0.370400 /' \
	    -e 's/^\(set_[a-z]*put_delay\) 0\.\(450000\|432900\) /\1 0.416700 /' \
	    $(r11_c_plan_run.$(stepping))/timing/func/SS/effective.sdc > $(R11_C_PLAN)/$(stepping)/func_926.sdc && \
	  grep -q -- '-period 0.926000 ' $(R11_C_PLAN)/$(stepping)/func_926.sdc && \
	  env PATHS_NETLIST=$(r11_c_plan_netlist.$(stepping)) PATHS_SDC=$(R11_C_PLAN)/$(stepping)/func_926.sdc \
	    PATHS_SPEF=$(r11_c_plan_run.$(stepping))/parasitics/SS.spef PATHS_REPORT=$(R11_C_PLAN)/$(stepping)/worst_paths.rpt \
	    PATHS_COUNT=100 sta -no_init -exit scripts/worst_paths.tcl && \
	  python3 scripts/group_paths.py $(R11_C_PLAN)/$(stepping)/worst_paths.rpt > runs/release-1.2-start-paths-$(stepping).txt &&) true
	@echo "wrote runs/release-1.2-start-paths-a.txt and runs/release-1.2-start-paths-b.txt"

# The pin order of each stepping's routed DEF, written under the build and compared with the
# committed doc/pin_order.csv, which must be unchanged since release 1.0
R11_PIN_ORDER_DEFS := A:$(R11_FINAL)/6_final.def B:$(R11_ECO_NETLIST:.v=.def) C:$(R11_ECO_C_FINAL)/6_final.def
.PHONY: r11-pin-order
r11-pin-order:
	mkdir -p $(R11)/pin_order
	$(foreach entry,$(R11_PIN_ORDER_DEFS),tclsh scripts/pin_order.tcl $(lastword $(subst :, ,$(entry))) \
	  $(R11)/pin_order/$(firstword $(subst :, ,$(entry))).csv && \
	  cmp doc/pin_order.csv $(R11)/pin_order/$(firstword $(subst :, ,$(entry))).csv && \
	  echo "PASS pin-order: stepping $(firstword $(subst :, ,$(entry))) gives doc/pin_order.csv" &&) true
