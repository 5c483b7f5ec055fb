# Lufira-HMR design sources

# Release 2.1's RTL and bench in rtl/ and tb/ stay as they are. The design is a copy of both
# under build/patched/src with release 2.3's patches applied, and its design file names the
# copies. A second design file keeps release 2.1's RTL under the patched bench, for the runs
# that must fail on the unmended design.
PATCHES := eco/release23/rtl.patch eco/release23/tb.patch
PATCHED_PLUSARGS := eco/release23/bench_plusargs.txt
PATCHED_BEFORE := $(PATCHED_DIR)/design-before.json
FROZEN_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
	print(" ".join(d["files"] + sorted(set([d["model"]] + d["bench"]["files"]))))') \
	$(sort $(wildcard tb/*.svh tb/macros/*.v))
PATCHED_COPIES := $(addprefix $(PATCHED_SRC)/,$(FROZEN_SOURCES))

patched_sources_inputs = $(PATCHES) $(PATCHED_PLUSARGS) scripts/patched_design.py design.json $(FROZEN_SOURCES)
patched_sources_products = $(PATCHED_DESIGN) $(PATCHED_BEFORE) $(PATCHED_COPIES)
STAMPED_STAGES += patched_sources

.PHONY: sources bench-before bench-before-bad

sources: $(PATCHED_DESIGN)

# Copy, patch, and write both design files
$(PATCHED_DESIGN) $(PATCHED_BEFORE) $(PATCHED_COPIES) &: | $(patched_sources_inputs)
	rm -rf $(PATCHED_SRC)
	mkdir -p $(PATCHED_SRC)
	cp -r rtl tb $(PATCHED_SRC)/
	$(foreach patch,$(PATCHES),patch -p1 --no-backup-if-mismatch -d $(PATCHED_SRC) < $(patch) &&) true
	python3 scripts/patched_design.py design.json $(PATCHED_SRC) --plusargs $(PATCHED_PLUSARGS) --out $(PATCHED_DESIGN)
	python3 scripts/patched_design.py design.json $(PATCHED_SRC) --plusargs $(PATCHED_PLUSARGS) --frozen-rtl \
	  --changed-runs --out $(PATCHED_BEFORE)

# The bench runs that release 2.3 changes, on release 2.1's RTL: each must fail, and name one of
# the new tests' checks
BENCH_BEFORE_OUT := $(BUILD)/signoff-bench-before
BENCH_BEFORE_EXPECTED := eco/release23/bench_before.txt
bench-before: $(PATCHED_BEFORE)
	@set -o pipefail; mkdir -p $(BENCH_BEFORE_OUT); \
	signoff run $(SIGNOFF) -D design_file=$(PATCHED_BEFORE) -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(BENCH_BEFORE_OUT) 2>&1 | tee $(BUILD)/signoff-bench-before.log; \
	python3 scripts/bench_before.py $(BENCH_BEFORE_OUT)/report.json $(PATCHED_BEFORE) $(BENCH_BEFORE_EXPECTED)

# The same check must fail on the mended RTL, whose runs pass in make bench-ci
BENCH_CI_REPORT := $(BUILD)/signoff-bench-ci/report.json
bench-before-bad: $(PATCHED_BEFORE)
	@test -f $(BENCH_CI_REPORT) || { echo "FAIL bench-before-bad: no report $(BENCH_CI_REPORT), run make bench-ci first"; exit 1; }
	@if python3 scripts/bench_before.py $(BENCH_CI_REPORT) $(PATCHED_BEFORE) $(BENCH_BEFORE_EXPECTED) \
	    > $(BUILD)/bench-before-bad.log 2>&1; then \
	  cat $(BUILD)/bench-before-bad.log; echo "bench-before passed runs that passed on the mended RTL"; exit 1; \
	fi; \
	grep '^FAIL' $(BUILD)/bench-before-bad.log; \
	grep -q 'did not fail on the unmended RTL' $(BUILD)/bench-before-bad.log || \
	  { echo "bench-before failed without naming a passing run (see $(BUILD)/bench-before-bad.log)"; exit 1; }; \
	echo "bench-before rejected the mended RTL's passing runs, as expected"
