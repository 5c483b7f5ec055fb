# Lufira-HMR content stamps

# Every stage's products depend on a stamp that holds the hashes of the stage's inputs and the
# settings it reads. A stamp is rewritten only when one of them changes, so a touched file
# redoes nothing and an edited one redoes its stage and the stages after it.
STAMP_DIR := $(BUILD)/stamps

# inputs, settings and products of each stage
synth_inputs = $(RTL_FILES) $(if $(RTL_INCLUDES),$(shell find $(RTL_INCLUDES) -type f | sort)) \
	$(DESIGN_INPUT) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
synth_settings = TOP N_CONTEXTS VTS LIBERTY
synth_products = $(NETLIST)

floorplan_inputs = $(NETLIST) $(FUNC_SDC) flow/floorplan.tcl $(FLOW_COMMON)
floorplan_products = $(FLOW_DIR)/2_1_floorplan.odb
macro_place_inputs = $(FLOW_DIR)/2_1_floorplan.odb $(FUNC_SDC) flow/macro_place.tcl $(FLOW_COMMON)
macro_place_products = $(FLOW_DIR)/2_2_macros.odb
pin_place_inputs = $(FLOW_DIR)/2_2_macros.odb $(FUNC_SDC) flow/pin_place.tcl $(FLOW_COMMON)
pin_place_products = $(FLOW_DIR)/2_3_pins.odb
pdn_inputs = $(FLOW_DIR)/2_3_pins.odb $(FUNC_SDC) flow/pdn.tcl $(FLOW_COMMON)
pdn_products = $(FLOW_DIR)/2_4_pdn.odb
scan_insert_inputs = $(FLOW_DIR)/2_4_pdn.odb $(FUNC_SDC) flow/scan_insert.tcl $(FLOW_COMMON)
scan_insert_products = $(FLOW_DIR)/2_5_scan.odb $(START_DEF)
global_place_inputs = $(FLOW_DIR)/2_5_scan.odb $(FUNC_SDC) flow/global_place.tcl $(FLOW_COMMON)
global_place_products = $(FLOW_DIR)/3_1_global.odb
scan_stitch_inputs = $(FLOW_DIR)/3_1_global.odb $(FUNC_SDC) flow/scan_stitch.tcl $(FLOW_COMMON)
scan_stitch_products = $(FLOW_DIR)/3_2_stitched.odb
detail_place_inputs = $(FLOW_DIR)/3_2_stitched.odb $(FUNC_SDC) flow/detail_place.tcl $(FLOW_COMMON)
detail_place_products = $(FLOW_DIR)/3_3_placed.odb $(PLACED_DEF) $(PLACED_NETLIST)
report_place_inputs = $(FLOW_DIR)/3_3_placed.odb $(FUNC_SDC) flow/report_place.tcl $(FLOW_COMMON)
report_place_products = $(PLACE_REPORT)
picture_inputs = $(PLACED_DEF) flow/picture.tcl flow/config.tcl
picture_products = $(PLACED_PICTURE)

cts_inputs = $(FLOW_DIR)/3_3_placed.odb flow/cts.tcl $(BACKEND_COMMON)
cts_products = $(FLOW_DIR)/4_cts.odb
route_inputs = $(FLOW_DIR)/4_cts.odb flow/route.tcl $(BACKEND_COMMON)
route_products = $(FLOW_DIR)/5_1_global.odb $(FLOW_DIR)/5_2_route.odb
finish_inputs = $(FLOW_DIR)/5_2_route.odb flow/finish.tcl $(BACKEND_COMMON)
finish_products = $(FINAL_VIEWS)
gds_inputs = $(FLOW_DIR)/6_final.def flow/gds.py
gds_settings = GDS_LEFS GDS_CELLS MACROS
gds_products = $(FINAL_GDS)
clock_report_inputs = $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef scripts/clock_report.tcl $(BACKEND_COMMON)
clock_report_products = $(CLOCK_REPORT)

STAMPED_STAGES += synth floorplan macro_place pin_place pdn scan_insert global_place scan_stitch \
	detail_place report_place picture cts route finish gds clock_report

# The layout reads the kit from FLOW_HOME.
$(foreach stage,$(filter-out synth gds,$(STAMPED_STAGES)),$(eval $(stage)_settings ?= FLOW_HOME))

# Write a stage's stamp, and replace the old one only if it differs
# A first stamp takes the date of the stage's oldest product when every product is newer than
# every input, so that a build made before the stamps existed is kept.
define write_stamp
@{ $(foreach name,$($*_settings),echo 'setting $(name)=$(strip $($(name)))';) sha256sum $($*_inputs); } > $@.new
@if [ -f $@ ] && cmp -s $@.new $@; then \
  rm $@.new; \
elif [ -f $@ ]; then \
  echo "$*: changed $$(diff $@ $@.new | sed -n 's/^> [0-9a-f]\{64\}  //p; s/^> setting \([^=]*\)=.*/\1/p' | sort -u | tr '\n' ' ')"; \
  mv $@.new $@; \
else \
  mv $@.new $@; \
  oldest=$$(ls -1tr $($*_products) 2>/dev/null | head -1); \
  if [ -n "$$oldest" ] && [ $$(ls -1 $($*_products) 2>/dev/null | wc -l) -eq $(words $($*_products)) ] && \
     [ -z "$$(find $($*_inputs) -maxdepth 0 -newer $$oldest)" ]; then \
    touch -r $$oldest $@; \
    echo "$*: first stamp, existing products kept"; \
  fi; \
fi
endef

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.sha256: FORCE | $(STAMP_DIR)
	$(write_stamp)

$(STAMP_DIR):
	mkdir -p $@

# Build the inputs before they are hashed, and hang each stage's products on its stamp
$(foreach stage,$(STAMPED_STAGES),$(eval $(STAMP_DIR)/$(stage).sha256: | $($(stage)_inputs)))
$(foreach stage,$(STAMPED_STAGES),$(eval $($(stage)_products): $(STAMP_DIR)/$(stage).sha256))
