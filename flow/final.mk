# Lufira-HMR spare cells and the final layout

# The flow lays stepping A out to its routed views in the flow folder. The spare cells and the
# routing of their tie nets then go into the final folder, whose layout sign-off, the views,
# the clock report and the ECO rounds read. A second make reads the final folder as its flow
# folder, with its own stamps, and must never rebuild the final views by the full flow.
SPARES_DIR := $(BUILD)/spares
FINAL_DIR := $(BUILD)/final
FINAL_LAYOUT := $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.def $(FINAL_DIR)/6_final.v \
	$(FINAL_DIR)/6_final.sdc $(FINAL_DIR)/6_final_shift.sdc $(FINAL_DIR)/6_final.spef
FINAL_LAYOUT_GDS := $(FINAL_DIR)/6_final.gds
final_make = $(MAKE) --no-print-directory FLOW_DIR=$(FINAL_DIR) NETLIST=$(NETLIST) STAMP_DIR=$(BUILD)/stamps-final \
	$(foreach file,$(FINAL_LAYOUT) $(FINAL_LAYOUT_GDS),-o $(file))

.PHONY: spares final final-views final-clock-report final-equivalence

# spare cells for later metal-only changes, placed with every other cell locked
spares: $(SPARES_DIR)/6_2_spares.odb
spares_inputs = $(FLOW_DIR)/6_final.odb flow/eco_spares.tcl $(FLOW_COMMON) $(FUNC_SDC)
spares_products = $(SPARES_DIR)/6_2_spares.odb
STAMPED_STAGES += spares
$(SPARES_DIR)/6_2_spares.odb: | $(spares_inputs)
	mkdir -p $(SPARES_DIR)/logs
	env ECO_START=$(FLOW_DIR) ECO_STAGE=6_final ECO_RESULTS=$(SPARES_DIR) THREADS=$(THREADS) \
	  $(ROUTER) -no_init -exit flow/eco_spares.tcl 2>&1 | tee $(SPARES_DIR)/logs/spares.log; exit $${PIPESTATUS[0]}

# The list of every spare cell and tie cell of the layout, copied into runs/ to be committed:
# make spare-records
.PHONY: spare-records
spare-records: $(SPARES_DIR)/6_2_spares.odb
	cp $(SPARES_DIR)/reports/spares.csv runs/release-$(RELEASE)-spares.csv
	cp $(SPARES_DIR)/reports/spares_summary.txt runs/release-$(RELEASE)-spares-summary.txt

# routing of the spares' tie nets, fill, extraction and the final views
final: $(FINAL_LAYOUT) $(FINAL_LAYOUT_GDS)
final_route_inputs = $(SPARES_DIR)/6_2_spares.odb $(FLOW_DIR)/6_final.odb flow/eco_route.tcl $(BACKEND_COMMON)
final_route_products = $(FINAL_LAYOUT)
STAMPED_STAGES += final_route
$(FINAL_LAYOUT) &: | $(final_route_inputs)
	mkdir -p $(FINAL_DIR)/logs
	env ECO_START=$(SPARES_DIR) ECO_STAGE=6_2_spares ECO_BASE_DIR=$(FLOW_DIR) ECO_RESULTS=$(FINAL_DIR) \
	  THREADS=$(THREADS) $(ROUTER) -no_init -exit flow/eco_route.tcl 2>&1 | tee $(FINAL_DIR)/logs/route.log; \
	  status=$${PIPESTATUS[0]}; if [ $$status -ne 0 ]; then rm -f $(FINAL_LAYOUT); fi; exit $$status

final_gds_inputs = $(FINAL_DIR)/6_final.def flow/gds.py
final_gds_settings = GDS_LEFS GDS_CELLS MACROS
final_gds_products = $(FINAL_LAYOUT_GDS)
STAMPED_STAGES += final_gds
$(FINAL_LAYOUT_GDS): | $(final_gds_inputs)
	python3 flow/gds.py --def $(FINAL_DIR)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) \
	  --gds $(GDS_CELLS) --black-box $(MACROS) --out $@ 2>&1 | tee $(FINAL_DIR)/logs/gds.log; exit $${PIPESTATUS[0]}

# views and clock report of the final layout, by the second make
final-views: $(FINAL_LAYOUT) $(FINAL_LAYOUT_GDS)
	$(final_make) views

final-clock-report: $(FINAL_LAYOUT)
	$(final_make) clock-report

# equivalence of the final netlist, spares included, with the synthesized netlist, scan_en
# held low
final-equivalence:
	$(equivalence_command) $(BUILD)/final_equivalence $(NETLIST) $(FINAL_DIR)/6_final.v $(STAGES) scan

# The pin order of a layout, against release 2.0's committed file, whose edges, order, pins
# and layers must be those of doc/pin_order.csv: make pin-order-check [PIN_ORDER_DEF=...]
PIN_ORDER_FILE := doc/pin_order_2.csv
PIN_ORDER_DEF ?= $(PLACED_DEF)
PIN_ORDER_DIR := $(BUILD)/pin_order
pin_order_compare = tclsh scripts/pin_order.tcl $(1) $(PIN_ORDER_DIR)/$(2).csv || exit 1; \
	status=0; \
	if cmp -s <(cut -d, -f1-5 doc/pin_order.csv) <(cut -d, -f1-5 $(PIN_ORDER_DIR)/$(2).csv); then \
	  echo "PASS pin-order: edges, order and layers of $(1) are those of doc/pin_order.csv"; \
	else \
	  diff <(cut -d, -f1-5 doc/pin_order.csv) <(cut -d, -f1-5 $(PIN_ORDER_DIR)/$(2).csv) | head -5; \
	  echo "FAIL pin-order: edges, order or layers of $(1) differ from doc/pin_order.csv"; status=1; \
	fi; \
	if cmp -s $(PIN_ORDER_FILE) $(PIN_ORDER_DIR)/$(2).csv; then \
	  echo "PASS pin-positions: $(1) gives $(PIN_ORDER_FILE)"; \
	else \
	  diff $(PIN_ORDER_FILE) $(PIN_ORDER_DIR)/$(2).csv | head -5; \
	  echo "FAIL pin-positions: $(1) differs from $(PIN_ORDER_FILE)"; status=1; \
	fi; \
	exit $$status

.PHONY: pin-order pin-order-check pin-order-check-bad
pin-order-check:
	mkdir -p $(PIN_ORDER_DIR)
	$(call pin_order_compare,$(PIN_ORDER_DEF),layout)

# Write release 2.0's pin order file from the placed layout, to be committed
pin-order: $(PLACED_DEF)
	tclsh scripts/pin_order.tcl $(PLACED_DEF) $(PIN_ORDER_FILE)

# The same check must fail on a copy of the layout with two RX pins swapped.
pin-order-check-bad: $(PIN_ORDER_DEF)
	mkdir -p $(PIN_ORDER_DIR)
	sed -e '/^PINS /,/^END PINS/ { s/^\( *\)- rx_tdata\[0\] /\1- rx_tdata_first /; s/^\( *\)- rx_tdata\[1\] /\1- rx_tdata[0] /' \
	  -e 's/^\( *\)- rx_tdata_first /\1- rx_tdata[1] /; }' $(PIN_ORDER_DEF) > $(PIN_ORDER_DIR)/swapped.def
	@test $$(diff $(PIN_ORDER_DEF) $(PIN_ORDER_DIR)/swapped.def | grep -c '^[<>]') -eq 4 || \
	  { echo "the two pins were not swapped in $(PIN_ORDER_DIR)/swapped.def"; exit 1; }
	@if ( $(call pin_order_compare,$(PIN_ORDER_DIR)/swapped.def,swapped) ) > $(PIN_ORDER_DIR)/swapped.log 2>&1; then \
	  cat $(PIN_ORDER_DIR)/swapped.log; echo "pin-order-check passed the layout with two pins swapped"; exit 1; \
	fi; \
	grep '^FAIL' $(PIN_ORDER_DIR)/swapped.log; \
	grep -q '^FAIL pin-order: ' $(PIN_ORDER_DIR)/swapped.log || { echo "pin-order-check failed without naming the order"; exit 1; }; \
	echo "pin-order-check rejected the swapped pins, as expected"

# small picture of the final layout, for the README
FINAL_PICTURE := doc/images/release-$(RELEASE)-a.png
.PHONY: final-picture
final-picture: $(FINAL_DIR)/6_final.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(FINAL_PICTURE) PICTURE_WIDTH=600 \
	  openroad -no_init -exit flow/picture.tcl

# stepping B's ECO rounds on the final layout, by the second make
.PHONY: final-eco
final-eco: $(FINAL_LAYOUT) $(FINAL_LAYOUT_GDS)
	$(final_make) eco

# stepping C's ECO rounds on stepping B's last round, by the second make
.PHONY: final-eco-c
final-eco-c: $(FINAL_LAYOUT) $(FINAL_LAYOUT_GDS)
	$(final_make) eco-c
