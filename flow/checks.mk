# Lufira-HMR checks of the targets that sign-off does not measure

CHECKS_DIR := $(BUILD)/checks
SCAN_SHIFT_NETLIST ?= $(FLOW_DIR)/3_3_placed.v
VT_NETLIST ?= $(FLOW_DIR)/3_3_placed.v
SIM_THREADS ?= 4
check_env = env SIMULATOR=$(SIMULATOR) SIM_THREADS=$(SIM_THREADS)

# The netlists are not prerequisites, so that a check never starts a layout run: it fails
# when its netlist is missing.
.PHONY: checks checks_bad scan_shift scan_shift_bad reset_xcheck reset_xcheck_bad vt_share vt_share_bad

checks: scan_shift reset_xcheck vt_share
checks_bad: scan_shift_bad reset_xcheck_bad vt_share_bad

# scan shift through every chain: make scan_shift [SCAN_SHIFT_NETLIST=build/flow/6_final.v]
scan_shift:
	$(check_env) tests/scan/run.sh $(SCAN_SHIFT_NETLIST) $(CHECKS_DIR)/scan_shift

# The scan check must fail on a cut chain, on two chains crossed, and on one flop out of shift.
scan_shift_bad:
	@test -f $(SCAN_SHIFT_NETLIST) || { echo "FAIL scan-shift-bad: no netlist $(SCAN_SHIFT_NETLIST)"; exit 1; }
	@for fault in cut swap enable; do \
	  work=$(CHECKS_DIR)/scan_shift_bad/$$fault; \
	  mkdir -p $$work; \
	  python3 tests/scan/break_chain.py $(SCAN_SHIFT_NETLIST) $$fault $$work/netlist.v || exit 1; \
	  case $$fault in \
	    cut) expected='chain 5 stops after' ;; \
	    swap) expected='chain 3 starts at scan_in\[3\] but ends at scan_out\[9\]' ;; \
	    enable) expected='FAIL chain 12: [0-9]+ of [0-9]+ bits wrong' ;; \
	  esac; \
	  if $(check_env) tests/scan/run.sh $$work/netlist.v $$work/run > $$work/check.log 2>&1; then \
	    echo "scan_shift passed the netlist with the $$fault fault"; exit 1; \
	  fi; \
	  if ! grep -Eq "$$expected" $$work/check.log; then \
	    echo "scan_shift failed the $$fault fault without reporting it (see $$work/check.log)"; exit 1; \
	  fi; \
	  grep -E "$$expected" $$work/check.log | head -1; \
	  echo "scan_shift rejected the $$fault fault, as expected"; \
	done

# four-state reset of the patched RTL
reset_xcheck: $(PATCHED_DESIGN)
	$(check_env) tests/xcheck/run.sh $(CHECKS_DIR)/reset_xcheck $(PATCHED_SRC)/rtl

# The reset check must fail on an RTL copy whose tx_tvalid register has lost its reset.
reset_xcheck_bad: $(PATCHED_DESIGN)
	@rm -rf $(CHECKS_DIR)/reset_xcheck_bad
	@mkdir -p $(CHECKS_DIR)/reset_xcheck_bad/rtl
	@cp $(PATCHED_SRC)/rtl/*.sv $(CHECKS_DIR)/reset_xcheck_bad/rtl/
	perl -0pi -e 's/if \(!port_reset_n\) begin\s*tx_tvalid <= 1.b0;\s*end else if \(in_ready\) begin/if (in_ready) begin/ or die "reset of tx_tvalid not found\n"' \
	  $(CHECKS_DIR)/reset_xcheck_bad/rtl/hmr_tx_port.sv
	@if $(check_env) tests/xcheck/run.sh $(CHECKS_DIR)/reset_xcheck_bad/run $(CHECKS_DIR)/reset_xcheck_bad/rtl \
	    > $(CHECKS_DIR)/reset_xcheck_bad/check.log 2>&1; then \
	  echo "reset_xcheck passed the RTL without the tx_tvalid reset"; exit 1; \
	fi; \
	if ! grep -q 'unknown control output: .* tx_tvalid x' $(CHECKS_DIR)/reset_xcheck_bad/check.log; then \
	  echo "reset_xcheck failed without reporting tx_tvalid (see $(CHECKS_DIR)/reset_xcheck_bad/check.log)"; exit 1; \
	fi; \
	grep -m1 'unknown control output' $(CHECKS_DIR)/reset_xcheck_bad/check.log; \
	echo "reset_xcheck rejected the RTL without the tx_tvalid reset, as expected"

# SLVT share: make vt_share [VT_NETLIST=build/flow/6_final.v]
vt_share:
	tclsh scripts/vt_share.tcl $(VT_NETLIST)

# The share check must fail on a small netlist with half its cells in SLVT.
vt_share_bad:
	@mkdir -p $(CHECKS_DIR)
	@if tclsh scripts/vt_share.tcl tests/cases/vt_share_slvt_heavy.v > $(CHECKS_DIR)/vt_share_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/vt_share_bad.log; echo "vt_share passed an SLVT share of 50%"; exit 1; \
	fi; \
	grep FAIL $(CHECKS_DIR)/vt_share_bad.log; \
	grep -q 'SLVT is 50.00% of 6 standard cells, above' $(CHECKS_DIR)/vt_share_bad.log || exit 1; \
	echo "vt_share rejected the SLVT-heavy netlist, as expected"
