# Lufira-HMR layout through detailed placement

LAYOUT_DIR := $(BUILD)/layout
FLOW_LOGS := $(FLOW_DIR)/logs
PLACED_DEF := $(FLOW_DIR)/3_3_placed.def
START_DEF := $(FLOW_DIR)/2_5_scan.def
PLACED_NETLIST := $(FLOW_DIR)/3_3_placed.v
PLACE_REPORT := $(FLOW_DIR)/reports/3_place.rpt
PLACED_PICTURE := doc/images/placed.png
FLOW_COMMON := flow/common.tcl flow/config.tcl

# The early sign-off check and the scan equivalence run on what placement leaves.
EARLY_INPUT := $(PLACED_DEF)
SCAN_NETLIST ?= $(PLACED_NETLIST)

run_stage = mkdir -p $(FLOW_LOGS) && env FLOW_RESULTS=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) THREADS=$(THREADS) \
	$(ROUTER) -no_init -exit flow/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log; exit $${PIPESTATUS[0]}

.PHONY: floorplan place_global place place_report place_picture check_floorplan check_floorplan_bad \
	place_early clean_place

floorplan: $(FLOW_DIR)/2_5_scan.odb
place_global: $(FLOW_DIR)/3_2_stitched.odb
place: $(PLACED_DEF) $(PLACE_REPORT)
place_report: $(PLACE_REPORT)
place_picture: $(PLACED_PICTURE)

$(FLOW_DIR)/2_1_floorplan.odb: | $(NETLIST) $(FUNC_SDC) flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan)

# the outline that the synthesized netlist gives, with its spares, printed by the floorplan's
# first steps, which stop there
.PHONY: outline
outline: $(NETLIST)
	mkdir -p $(FLOW_LOGS)
	env FLOW_RESULTS=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) THREADS=$(THREADS) FLOORPLAN_MEASURE_ONLY=1 \
	  $(ROUTER) -no_init -exit flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/outline.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/2_2_macros.odb: | $(FLOW_DIR)/2_1_floorplan.odb flow/macro_place.tcl $(FLOW_COMMON)
	$(call run_stage,macro_place)

$(FLOW_DIR)/2_3_pins.odb: | $(FLOW_DIR)/2_2_macros.odb flow/pin_place.tcl $(FLOW_COMMON)
	$(call run_stage,pin_place)

$(FLOW_DIR)/2_4_pdn.odb: | $(FLOW_DIR)/2_3_pins.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,pdn)

$(FLOW_DIR)/2_5_scan.odb $(START_DEF) &: | $(FLOW_DIR)/2_4_pdn.odb flow/scan_insert.tcl $(FLOW_COMMON)
	$(call run_stage,scan_insert)

$(FLOW_DIR)/3_1_global.odb: | $(FLOW_DIR)/2_5_scan.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call run_stage,global_place)

$(FLOW_DIR)/3_2_stitched.odb: | $(FLOW_DIR)/3_1_global.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,scan_stitch)

$(FLOW_DIR)/3_3_placed.odb $(PLACED_DEF) $(PLACED_NETLIST) &: | $(FLOW_DIR)/3_2_stitched.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call run_stage,detail_place)

$(PLACE_REPORT): | $(FLOW_DIR)/3_3_placed.odb flow/report_place.tcl $(FLOW_COMMON)
	$(call run_stage,report_place)

# the placed layout's worst setup paths, grouped by cause
PLACE_PATHS := $(FLOW_DIR)/reports/3_place_worst_paths.txt
.PHONY: place_paths
place_paths: $(PLACE_PATHS)
$(PLACE_PATHS): $(PLACE_REPORT) scripts/group_paths.py
	python3 scripts/group_paths.py $(FLOW_DIR)/reports/3_place_worst_paths.rpt > $@

# picture of the placed block, drawn by OpenROAD from the DEF
$(PLACED_PICTURE): | $(PLACED_DEF) flow/picture.tcl flow/config.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ openroad -no_init -exit flow/picture.tcl

# the project's own check of the floorplan and scan targets, on the placed DEF or on the
# layout given: make check_floorplan [FLOORPLAN_DEF=build/eco/round2/6_final.def]
FLOORPLAN_DEF ?= $(PLACED_DEF)
check_floorplan: $(PLACED_DEF) $(START_DEF)
	env CHECK_DEF=$(FLOORPLAN_DEF) CHECK_START_DEF=$(START_DEF) openroad -no_init -exit scripts/check_floorplan.tcl

# The same check must fail on a copy of the placed design with one RX pin moved to the north edge,
# and on one with the west line-bank macro moved to 5 um from the die's west edge.
check_floorplan_bad: $(PLACED_DEF) $(START_DEF)
	mkdir -p $(LAYOUT_DIR)/bad_pin
	python3 scripts/move_pin_north.py $(PLACED_DEF) 'rx_tdata[0]' $(LAYOUT_DIR)/bad_pin/placed.def
	@env CHECK_DEF=$(LAYOUT_DIR)/bad_pin/placed.def CHECK_START_DEF=$(START_DEF) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/bad_pin/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|passed' $(LAYOUT_DIR)/bad_pin/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL pin-sides: .*rx_tdata\[0\] on the north edge' $(LAYOUT_DIR)/bad_pin/check.log; then \
	    echo "check_floorplan rejected the moved pin, as expected"; \
	  else \
	    echo "check_floorplan did not reject the moved pin"; exit 1; \
	  fi
	mkdir -p $(LAYOUT_DIR)/bad_row
	sed -E 's/^( +- u_sq_bank\.g_word\\\[0\\\]\.u_sram\.g_wide\.u_macro fakeram_256x128 \+ FIXED \( )[0-9]+ /\15000 /' \
	  $(PLACED_DEF) > $(LAYOUT_DIR)/bad_row/placed.def
	@env CHECK_DEF=$(LAYOUT_DIR)/bad_row/placed.def CHECK_START_DEF=$(START_DEF) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/bad_row/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) line-bank-row|passed' $(LAYOUT_DIR)/bad_row/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL line-bank-row: .*row ends 2.84 um from the west end' $(LAYOUT_DIR)/bad_row/check.log; then \
	    echo "check_floorplan rejected the row moved to the west edge, as expected"; \
	  else \
	    echo "check_floorplan did not reject the row moved to the west edge"; exit 1; \
	  fi

# sign-off's early check on the placed DEF
place_early: $(PLACED_DEF)
	signoff run $(SIGNOFF) --early $(PLACED_DEF) --out $(LAYOUT_DIR)/early

ci: check_floorplan check_floorplan_bad

clean_place:
	rm -f $(FLOW_DIR)/2_*.odb $(FLOW_DIR)/3_*.odb $(FLOW_DIR)/*.def $(PLACED_NETLIST)
