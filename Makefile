# Lufira-HMR build

SHELL := bash

# the installed flow scripts, whose ASAP7 platform the layout reads
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP := lufira_hmr
RELEASE := 2.3
N_CONTEXTS ?= 12
THREADS ?= 8
VTS ?= RVT LVT
EQCHECK_BUDGET_S ?= 3600

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
NETLIST := $(FLOW_DIR)/1_synth.v
REFERENCE := $(SYNTH_DIR)/reference.v
SCAN_REFERENCE := $(SYNTH_DIR)/reference_scan.v
STAGES := $(SYNTH_DIR)/stages
SNAPSHOT := $(SYNTH_DIR)/source
FUNC_SDC := constraints/lufira_hmr_func.sdc
SHIFT_SDC := constraints/lufira_hmr_shift.sdc
SIGNOFF := signoff/lufira_hmr_2.toml

# RTL sources: release 2.1's RTL in rtl/ is frozen, and the design is a copy of it under
# build/patched/src with release 2.3's patches applied (flow/sources.mk). Another design file
# given as DESIGN_FILE names its own sources.
PATCHED_DIR := $(BUILD)/patched
PATCHED_SRC := $(PATCHED_DIR)/src
PATCHED_DESIGN := $(PATCHED_DIR)/design.json
DESIGN_FILE ?= $(PATCHED_DESIGN)
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)")).get("$(2)") or []))')
ifeq ($(DESIGN_FILE),$(PATCHED_DESIGN))
RTL_FILES := $(addprefix $(PATCHED_SRC)/,$(call design_list,design.json,files))
RTL_INCLUDES :=
DESIGN_INPUT := design.json
else
RTL_FILES := $(call design_list,$(DESIGN_FILE),files)
RTL_INCLUDES := $(call design_list,$(DESIGN_FILE),inc)
DESIGN_INPUT := $(DESIGN_FILE)
endif

# slow-corner libraries: the first Vt gives the flops, and the macros come last
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
LIBERTY := $(NLDM)/asap7sc7p5t_SEQ_$(firstword $(VTS))_SS_nldm_220123.lib \
	$(foreach vt,$(VTS),$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)

include tools/tools.mk

.DEFAULT_GOAL := all

# Checks that run on every landing, in this order
# The layout stops after detailed placement, which the floorplan and pin checks read.
ci: bench-ci bench-before bench-before-bad synth equivalence sdc place_global place equivalence-scan early check_floorplan \
	check_floorplan_bad pin-order-check pin-order-check-bad reset_xcheck reset_xcheck_bad scan_shift scan_shift_bad \
	vt_share vt_share_bad
.NOTPARALLEL: ci

# layout, checks and views, then the stamps that decide which stages to redo
include flow/sources.mk flow/flow.mk flow/backend.mk flow/checks.mk flow/eco.mk flow/views.mk flow/final.mk \
	flow/walker_region.mk
include flow/stamps.mk

SIGNOFF_JOBS ?= $(THREADS)

.PHONY: all ci synth equivalence equivalence-scan sdc early model bench bench-ci mutant-proofs mutant-proofs-bad signoff

all: synth

# synthesis
synth: $(NETLIST)

# Synthesis and the equivalence reference read a copy of the sources, so that an edit
# during the run cannot part the netlist from its reference.
# A netlist equal to the last one keeps its date, and the stamp takes that date too, so that
# neither synthesis nor layout is redone for an edit that changes no logic.
$(NETLIST): $(STAMP_DIR)/synth.sha256
	rm -rf $(SNAPSHOT)
	mkdir -p $(SNAPSHOT) $(FLOW_DIR)
	cp --parents $(RTL_FILES) $(SNAPSHOT)/
	$(if $(RTL_INCLUDES),cp -r --parents $(RTL_INCLUDES) $(SNAPSHOT)/)
	if [ -f $@ ]; then cp -p $@ $(SYNTH_DIR)/previous.v; else rm -f $(SYNTH_DIR)/previous.v; fi
	$(synth_command) 2>&1 | tee $(SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	@if cmp -s $@ $(SYNTH_DIR)/previous.v; then \
	  touch -r $(SYNTH_DIR)/previous.v $@ $<; echo "synthesis gave the same netlist as before"; \
	fi

# equivalence of the synthesized netlist with the RTL
equivalence: $(NETLIST)
	$(equivalence_command) $(SYNTH_DIR)/equivalence $(REFERENCE) $(NETLIST) $(STAGES)

# equivalence of the scan netlist that layout writes, scan_en held low
equivalence-scan: $(NETLIST) $(SCAN_NETLIST)
	test -n "$(SCAN_NETLIST)"
	$(scan_reference_command)
	$(equivalence_command) $(SYNTH_DIR)/equivalence_scan $(SCAN_REFERENCE) $(SCAN_NETLIST) $(STAGES) scan

# constraints read against the synthesized netlist in each mode
sdc: $(NETLIST)
	for mode in func shift; do \
	  MODE=$$mode NETLIST=$(NETLIST) LIBERTY='$(LIBERTY)' sta -no_init -exit constraints/check_sdc.tcl || exit 1; \
	done

# sign-off's early check of the constraints: make early [EARLY_INPUT=placed.def]
EARLY_INPUT ?= $(NETLIST)
early: $(EARLY_INPUT) $(PATCHED_DESIGN)
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT) --out $(SYNTH_DIR)/early

# protocol models
model:
	model/run

# design and testbench checks, and in CI the mutants and coverage as well
bench: $(PATCHED_DESIGN)
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff-bench

bench-ci: $(PATCHED_DESIGN)
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench-ci

# Proofs that a mutant which no test can kill changes nothing at the block's ports: the
# walker with a_end_q's reset value changed (survivor 21 of the --seed 3 draw), whose
# rd_fail_chunk may differ only where the tag tracker does not read it, and the tag tracker
# with that input masked. They read release 2.1's RTL in rtl/, not the patched copies, and run
# outside CI: 18 to 20 minutes on one thread, nearly all of it in the walker's induction step,
# which tests/mutants/prove.py stops after 2,400 s.
MUTANT_PROOFS := walker_a_end_reset tag_tracker_fail_chunk_mask
MUTANT_PROOFS_BAD := walker_end_valid_stuck walker_stored_end_bit

mutant-proofs:
	tests/mutants/prove.py $(BUILD)/mutant-proofs $(MUTANT_PROOFS)

# The same proof must report a difference for a stored end's valid bit stuck at 1 and for a
# stored end bit stuck at 1, both of which the walker run kills.
mutant-proofs-bad:
	@mkdir -p $(BUILD)/mutant-proofs-bad
	@if tests/mutants/prove.py $(BUILD)/mutant-proofs-bad $(MUTANT_PROOFS_BAD) 2>&1 | tee $(BUILD)/mutant-proofs-bad/prove.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ]; then \
	  echo "the mutant proofs passed a mutant that changes the outputs"; exit 1; \
	fi; \
	for name in $(MUTANT_PROOFS_BAD); do \
	  grep -q "^$$name: DIFFERS" $(BUILD)/mutant-proofs-bad/prove.log || { echo "no difference reported for $$name"; exit 1; }; \
	done; \
	echo "the mutant proofs rejected both changed walkers, as expected"

# Sign-off of the three steppings: each whole sign-off run on its final layout and the
# project's own checks, the final netlist's equivalence with the synthesized one, and the
# hand-off views
# Every check runs even when an earlier one fails, and the table at the end gives each verdict.
# Only SIGNOFF PASS passes, since OPEN means that misses are still listed as pending.
SIGNOFF_B := signoff/lufira_hmr_2_b.toml
SIGNOFF_C := signoff/lufira_hmr_2_c.toml
SIGNOFF_OUT := $(BUILD)/signoff/full
SIGNOFF_B_OUT := $(BUILD)/signoff/full-b
SIGNOFF_C_OUT := $(BUILD)/signoff/full-c
SIGNOFF_LOGS := $(BUILD)/signoff/own
FINAL_NETLIST := $(FINAL_DIR)/6_final.v
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run, to be committed
SIGNOFF_FLAGS ?=
signoff_checks.A := final-equivalence signoff scan_shift reset_xcheck vt_share check_floorplan clock-report views pin-order
signoff_command.A.final-equivalence = $(MAKE) --no-print-directory final-equivalence
signoff_command.A.signoff = flock $(BUILD)/signoff.lock signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)
signoff_command.A.scan_shift = $(MAKE) --no-print-directory scan_shift SCAN_SHIFT_NETLIST=$(FINAL_NETLIST) CHECKS_DIR=$(BUILD)/checks/A
signoff_command.A.reset_xcheck = $(MAKE) --no-print-directory reset_xcheck CHECKS_DIR=$(BUILD)/checks/A
signoff_command.A.vt_share = $(MAKE) --no-print-directory vt_share VT_NETLIST=$(FINAL_NETLIST)
signoff_command.A.check_floorplan = $(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(FINAL_DIR)/6_final.def
signoff_command.A.clock-report = $(MAKE) --no-print-directory final-clock-report
signoff_command.A.views = $(final_make) check_views STEPPING=A
signoff_command.A.pin-order = $(MAKE) --no-print-directory pin-order-check PIN_ORDER_DEF=$(FINAL_DIR)/6_final.def
signoff_checks.B := eco-equivalence signoff scan_shift reset_xcheck vt_share check_floorplan clock-report views pin-order
signoff_command.B.eco-equivalence = $(MAKE) --no-print-directory eco-equivalence
signoff_command.B.signoff = flock $(BUILD)/signoff.lock signoff run $(SIGNOFF_B) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_B_OUT)
signoff_command.B.scan_shift = $(MAKE) --no-print-directory scan_shift SCAN_SHIFT_NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(BUILD)/checks/B
signoff_command.B.reset_xcheck = $(MAKE) --no-print-directory reset_xcheck CHECKS_DIR=$(BUILD)/checks/B
signoff_command.B.vt_share = $(MAKE) --no-print-directory vt_share VT_NETLIST=$(ECO_NETLIST)
signoff_command.B.check_floorplan = $(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(ECO_FINAL)/6_final.def
signoff_command.B.clock-report = $(final_make) clock-report-b
signoff_command.B.views = $(final_make) check_views STEPPING=B
signoff_command.B.pin-order = $(MAKE) --no-print-directory pin-order-check PIN_ORDER_DEF=$(ECO_FINAL)/6_final.def
signoff_checks.C := eco-c-equivalence signoff scan_shift reset_xcheck vt_share check_floorplan clock-report views pin-order
signoff_command.C.eco-c-equivalence = $(MAKE) --no-print-directory eco-c-equivalence
signoff_command.C.signoff = flock $(BUILD)/signoff.lock signoff run $(SIGNOFF_C) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_C_OUT)
signoff_command.C.scan_shift = $(MAKE) --no-print-directory scan_shift SCAN_SHIFT_NETLIST=$(ECO_C_NETLIST) CHECKS_DIR=$(BUILD)/checks/C
signoff_command.C.reset_xcheck = $(MAKE) --no-print-directory reset_xcheck CHECKS_DIR=$(BUILD)/checks/C
signoff_command.C.vt_share = $(MAKE) --no-print-directory vt_share VT_NETLIST=$(ECO_C_NETLIST)
signoff_command.C.check_floorplan = $(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(ECO_C_FINAL)/6_final.def
signoff_command.C.clock-report = $(final_make) clock-report-c
signoff_command.C.views = $(final_make) check_views STEPPING=C
signoff_command.C.pin-order = $(MAKE) --no-print-directory pin-order-check PIN_ORDER_DEF=$(ECO_C_FINAL)/6_final.def

# Run one check of a stepping into its log and note its verdict
# The sign-off command exits 0 on OPEN as well, so its verdict comes from its last line. The
# clock report sets no limit, so it only counts as failed when it cannot be written.
define run_signoff_check
echo "== stepping $(1): $(2)"; \
log=$(SIGNOFF_LOGS)/$(1)-$(2).log; \
if $(signoff_command.$(1).$(2)) 2>&1 | tee $$log; then verdict=PASS; else verdict=FAIL; fi; \
case $(2) in \
  signoff) case "$$(grep -E '^SIGNOFF [A-Z]+' $$log | tail -1)" in \
    "SIGNOFF PASS"*) ;; \
    "SIGNOFF OPEN"*) verdict=OPEN ;; \
    *) verdict=FAIL ;; \
  esac ;; \
  clock-report) if [ $$verdict = PASS ]; then verdict=written; fi ;; \
esac; \
case $$verdict in PASS|written) ;; *) failed=$$((failed + 1)) ;; esac; \
printf '%-9s %-18s %-8s %s\n' $(1) $(2) $$verdict $$log >> $(SIGNOFF_LOGS)/summary.txt;
endef

# Run the checks of the steppings given, then print the table and the verdict
define run_signoff
@if [ "$(FLOW_DIR)" != build/flow ]; then \
  echo "the sign-off configurations read the layout in build/, so make signoff runs only with the default BUILD"; exit 1; \
fi
@set -o pipefail; mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.log; \
printf '%-9s %-18s %-8s %s\n' stepping check verdict log > $(SIGNOFF_LOGS)/summary.txt; \
failed=0; \
$(foreach stepping,$(1),$(foreach check,$(signoff_checks.$(stepping)),$(call run_signoff_check,$(stepping),$(check)))) \
echo; echo "sign-off of $(TOP), stepping $(1)"; cat $(SIGNOFF_LOGS)/summary.txt; \
if grep -q ' signoff  *OPEN' $(SIGNOFF_LOGS)/summary.txt; then \
  echo "SIGNOFF OPEN: the run passed all but the misses listed as pending, so the design is not signed off"; \
fi; \
total=$$(($$(wc -l < $(SIGNOFF_LOGS)/summary.txt) - 1)); \
if [ $$failed -gt 0 ]; then echo "$$failed of $$total checks did not pass"; exit 1; fi; \
echo "every check passed: $$total of $$total"
endef

# release 2.3 from a clean checkout: the patched copies, synthesis, the layout to its routed
# views, the spare cells, stepping A's final layout, stepping B's ECO rounds on it, stepping
# C's rounds on stepping B's, the three steppings' GDS and views, then every check of each
# stepping
.PHONY: signoff-a signoff-b signoff-c
signoff: final-views
	$(call run_signoff,A B C)

signoff-a: final-views
	$(call run_signoff,A)

signoff-b: final-views
	$(call run_signoff,B)

signoff-c: final-views
	$(call run_signoff,C)

# The worst setup paths of the last sign-off run, timed at SS on sign-off's own
# extraction and grouped by cause: make worst-paths [SIGNOFF_RUN=build/signoff/full]
SIGNOFF_RUN ?= $(SIGNOFF_OUT)
WORST_PATHS_NETLIST ?= $(FINAL_NETLIST)
.PHONY: worst-paths
worst-paths:
	env PATHS_NETLIST=$(WORST_PATHS_NETLIST) PATHS_SDC=$(SIGNOFF_RUN)/timing/func/SS/effective.sdc \
	  PATHS_SPEF=$(SIGNOFF_RUN)/parasitics/SS.spef PATHS_REPORT=$(SIGNOFF_RUN)/worst_paths.rpt \
	  sta -no_init -exit scripts/worst_paths.tcl
	python3 scripts/group_paths.py $(SIGNOFF_RUN)/worst_paths.rpt | tee $(SIGNOFF_RUN)/worst_paths.txt
