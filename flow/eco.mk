# Lufira-HMR timing ECO steppings

# Stepping B's round 1 reads stepping A's final database (routed, spares included), stepping
# C's round 1 reads stepping B's last round, and each later round the one before it. The last
# round's layout is the stepping. Each round writes only under its own folder.
ECO_STEPPINGS := B C
eco_dir.B := $(BUILD)/eco
eco_rounds.B := 1 2
eco_sdc.B := constraints/lufira_hmr_func_b.sdc
eco_dir.C := $(BUILD)/eco-c
eco_rounds.C := 1 2
eco_sdc.C := constraints/lufira_hmr_func_c.sdc
ECO_DIR := $(eco_dir.B)
ECO_ROUNDS := $(eco_rounds.B)
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_LOGS := $(ECO_DIR)/logs
FUNC_B_SDC := $(eco_sdc.B)

eco_round_dir = $(eco_dir.$(1))/round$(2)
eco_round_views = $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final_shift.sdc 6_final.spef \
	eco_base_cells.txt reports/6_eco_cells.csv reports/6_eco_summary.txt reports/6_eco_worst_paths.rpt, \
	$(call eco_round_dir,$(1),$(2))/$(file))
eco_last_dir = $(call eco_round_dir,$(1),$(lastword $(eco_rounds.$(1))))

# Where each round starts, and the record of stepping A's cells that it counts against, which
# stepping B's round 1 writes
ECO_BASE_RECORD := $(call eco_round_dir,B,1)/eco_base_cells.txt
eco_round_start.B.1 := $(BUILD)/final
eco_round_base.B.1 :=
eco_round_start.C.1 := $(call eco_last_dir,B)
# Rounds are numbered from 1, so the round before round N is word N of "x 1 2 ...".
$(foreach stepping,$(ECO_STEPPINGS),$(foreach round,$(filter-out 1,$(eco_rounds.$(stepping))), \
  $(eval eco_round_start.$(stepping).$(round) := $(call eco_round_dir,$(stepping),$(word $(round),x $(eco_rounds.$(stepping)))))))
$(foreach stepping,$(ECO_STEPPINGS),$(foreach round,$(eco_rounds.$(stepping)), \
  $(if $(filter B.1,$(stepping).$(round)),,$(eval eco_round_base.$(stepping).$(round) := $(ECO_BASE_RECORD)))))

# stepping B's layout and stepping C's: each its last round's
ECO_FINAL := $(call eco_last_dir,B)
ECO_VIEWS := $(call eco_round_views,B,$(ECO_LAST))
ECO_GDS := $(ECO_FINAL)/6_final.gds
ECO_NETLIST := $(ECO_FINAL)/6_final.v
ECO_C_DIR := $(eco_dir.C)
ECO_C_FINAL := $(call eco_last_dir,C)
ECO_C_GDS := $(ECO_C_FINAL)/6_final.gds
ECO_C_NETLIST := $(ECO_C_FINAL)/6_final.v

# The ECO may use SLVT cells as well, so the GDS merge reads their layouts too.
ECO_VT_TAGS := $(VT_TAGS) SL
ECO_GDS_LEFS := $(filter-out %_1x_220121a.lef,$(GDS_LEFS)) \
	$(foreach tag,$(ECO_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
ECO_GDS_CELLS := $(foreach tag,$(ECO_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

.PHONY: eco eco-c eco-equivalence eco-c-equivalence \
	$(foreach stepping,$(ECO_STEPPINGS),$(foreach round,$(eco_rounds.$(stepping)),eco-$(stepping)-round$(round)))

eco: $(foreach round,$(eco_rounds.B),eco-B-round$(round)) $(ECO_GDS)

eco-c: eco $(foreach round,$(eco_rounds.C),eco-C-round$(round)) $(ECO_C_GDS)

# One round's rule: a round that misses timing or the cell budget leaves no views behind, so
# that make runs it again. Its worst paths are grouped by cause after it.
define eco_round_rule
eco_$(1)_round$(2)_inputs = $(eco_round_start.$(1).$(2))/6_final.odb $(eco_round_start.$(1).$(2))/6_final.spef \
	$(eco_round_base.$(1).$(2)) flow/eco.tcl $(BACKEND_COMMON) $(eco_sdc.$(1)) $(ECO_ROUTER_SETTINGS)
eco_$(1)_round$(2)_products = $(call eco_round_views,$(1),$(2))
eco_$(1)_round$(2)_settings = FLOW_HOME
STAMPED_STAGES += eco_$(1)_round$(2)
eco-$(1)-round$(2): $(call eco_round_views,$(1),$(2)) $(call eco_round_dir,$(1),$(2))/reports/6_eco_worst_paths.txt
$(call eco_round_views,$(1),$(2)) &: | $$(eco_$(1)_round$(2)_inputs)
	mkdir -p $(eco_dir.$(1))/logs
	env ECO_STEPPING=$(1) ECO_START=$(eco_round_start.$(1).$(2)) ECO_RESULTS=$(call eco_round_dir,$(1),$(2)) \
	  ECO_ROUND=$(2) ECO_BASE=$(eco_round_base.$(1).$(2)) ECO_ROUTER_SETTINGS=$(ECO_ROUTER_SETTINGS) THREADS=$(THREADS) \
	  $(ROUTER) -no_init -exit flow/eco.tcl 2>&1 | tee $(eco_dir.$(1))/logs/round$(2).log; \
	  status=$$$${PIPESTATUS[0]}; if [ $$$$status -ne 0 ]; then rm -f $(call eco_round_views,$(1),$(2)); fi; exit $$$$status
$(call eco_round_dir,$(1),$(2))/reports/6_eco_worst_paths.txt: $(call eco_round_dir,$(1),$(2))/reports/6_eco_worst_paths.rpt \
	scripts/group_paths.py
	python3 scripts/group_paths.py $$< > $$@
endef
$(foreach stepping,$(ECO_STEPPINGS),$(foreach round,$(eco_rounds.$(stepping)), \
  $(eval $(call eco_round_rule,$(stepping),$(round)))))

# GDS of each stepping's last round
define eco_gds_rule
$(call eco_last_dir,$(1))/6_final.gds: | $(call eco_last_dir,$(1))/6_final.def flow/gds.py
	mkdir -p $(eco_dir.$(1))/logs
	python3 flow/gds.py --def $(call eco_last_dir,$(1))/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(ECO_GDS_LEFS) --gds $(ECO_GDS_CELLS) --black-box $(MACROS) --out $$@ 2>&1 \
	  | tee $(eco_dir.$(1))/logs/gds.log; exit $$$${PIPESTATUS[0]}
eco_gds_$(1)_inputs = $(call eco_last_dir,$(1))/6_final.def flow/gds.py
eco_gds_$(1)_settings = ECO_GDS_LEFS ECO_GDS_CELLS MACROS
eco_gds_$(1)_products = $(call eco_last_dir,$(1))/6_final.gds
STAMPED_STAGES += eco_gds_$(1)
endef
$(foreach stepping,$(ECO_STEPPINGS),$(eval $(call eco_gds_rule,$(stepping))))

# equivalence of stepping B's final netlist with the synthesized netlist, scan_en held low
# The netlist's cells are read from the synthesis libraries and the SLVT libraries that the ECO
# may use, macros last.
ECO_LIBERTY := $(filter-out $(NLDM)/fake%,$(LIBERTY)) \
	$(foreach group,INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120, \
	  $(NLDM)/asap7sc7p5t_$(group).lib.gz) \
	$(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)
eco-equivalence: EQUIVALENCE_LIBERTY = $(ECO_LIBERTY)
eco-equivalence:
	$(equivalence_command) $(ECO_DIR)/equivalence $(NETLIST) $(ECO_NETLIST) $(STAGES) scan

eco-c-equivalence: EQUIVALENCE_LIBERTY = $(ECO_LIBERTY)
eco-c-equivalence:
	$(equivalence_command) $(ECO_C_DIR)/equivalence $(NETLIST) $(ECO_C_NETLIST) $(STAGES) scan

# clock tree report of each stepping's layout, which the ECO leaves as it was
define eco_clock_report_rule
$(call eco_last_dir,$(1))/reports/6_clock.rpt: | $(call eco_last_dir,$(1))/6_final.odb $(call eco_last_dir,$(1))/6_final.spef \
	scripts/clock_report.tcl $(BACKEND_COMMON) $(eco_sdc.$(1))
	mkdir -p $(eco_dir.$(1))/logs $$(@D)
	env FLOW_RESULTS=$(call eco_last_dir,$(1)) THREADS=$(THREADS) CLOCK_REPORT=$$@ CLOCK_FUNC_SDC=$(eco_sdc.$(1)) \
	  $(ROUTER) -no_init -exit scripts/clock_report.tcl 2>&1 | tee $(eco_dir.$(1))/logs/clock_report.log; exit $$$${PIPESTATUS[0]}
eco_clock_report_$(1)_inputs = $(call eco_last_dir,$(1))/6_final.odb $(call eco_last_dir,$(1))/6_final.spef \
	scripts/clock_report.tcl $(BACKEND_COMMON) $(eco_sdc.$(1))
eco_clock_report_$(1)_products = $(call eco_last_dir,$(1))/reports/6_clock.rpt
STAMPED_STAGES += eco_clock_report_$(1)
endef
$(foreach stepping,$(ECO_STEPPINGS),$(eval $(call eco_clock_report_rule,$(stepping))))
ECO_CLOCK_REPORT := $(ECO_FINAL)/reports/6_clock.rpt
ECO_C_CLOCK_REPORT := $(ECO_C_FINAL)/reports/6_clock.rpt
.PHONY: clock-report-b clock-report-c
clock-report-b: $(ECO_CLOCK_REPORT)

clock-report-c: $(ECO_C_CLOCK_REPORT)

# picture of stepping B's layout with each round's cells highlighted, for the release notes
ECO_PICTURE := doc/images/release-$(RELEASE)-b.png
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/6_final.def flow/picture_eco.tcl
	$(foreach round,$(eco_rounds.B),grep -hv '^#\|^instance,' $(call eco_round_dir,B,$(round))/reports/6_eco_cells.csv \
	  | cut -d, -f1 | sort -u > $(ECO_DIR)/cells_round$(round).txt &&) true
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(ECO_PICTURE) PICTURE_WIDTH=1200 \
	  PICTURE_LISTS="$(foreach round,$(eco_rounds.B),$(ECO_DIR)/cells_round$(round).txt)" \
	  openroad -gui -no_splash -no_init flow/picture_eco.tcl

# Copy each round's cell list, summary and grouped worst paths into runs/, to be committed
ECO_RECORD_PREFIX := runs/release-$(RELEASE)-eco-b
.PHONY: eco-records
eco-records: $(foreach round,$(eco_rounds.B),eco-B-round$(round))
	$(foreach round,$(eco_rounds.B), \
	  cp $(call eco_round_dir,B,$(round))/reports/6_eco_cells.csv $(ECO_RECORD_PREFIX)-round$(round)-cells.csv && \
	  cp $(call eco_round_dir,B,$(round))/reports/6_eco_summary.txt $(ECO_RECORD_PREFIX)-round$(round)-summary.txt && \
	  cp $(call eco_round_dir,B,$(round))/reports/6_eco_worst_paths.txt $(ECO_RECORD_PREFIX)-round$(round)-worst-paths.txt &&) true
	ls -l $(ECO_RECORD_PREFIX)-*

# Worst setup paths of stepping A's signed-off layout at stepping B's period, to plan the
# rounds: the sign-off run's SS extraction and SDC, with the period and the port budgets,
# which are shares of it, set for 0.962 ns, grouped by cause into runs/
ECO_PLAN := $(BUILD)/eco-plan
ECO_START_PATHS := runs/release-$(RELEASE)-start-paths-b.txt
.PHONY: eco-start-paths
eco-start-paths:
	mkdir -p $(ECO_PLAN)
	sed -e 's/-period 1\.000000 /-period 0.962000 /' \
	  -e 's/^\(set_[a-z]*put_delay\) 0\.400000 /\1 0.384800 /' \
	  -e 's/^\(set_[a-z]*put_delay\) 0\.450000 /\1 0.432900 /' \
	  $(SIGNOFF_OUT)/timing/func/SS/effective.sdc > $(ECO_PLAN)/func_962.sdc
	grep -q -- '-period 0.962000 ' $(ECO_PLAN)/func_962.sdc
	! grep -E '^set_[a-z]*put_delay 0\.4[05]0000 ' $(ECO_PLAN)/func_962.sdc
	env PATHS_NETLIST=$(FINAL_NETLIST) PATHS_SDC=$(ECO_PLAN)/func_962.sdc PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  PATHS_REPORT=$(ECO_PLAN)/worst_paths.rpt PATHS_COUNT=200 sta -no_init -exit scripts/worst_paths.tcl
	python3 scripts/group_paths.py $(ECO_PLAN)/worst_paths.rpt | \
	  sed '1s|^# generated by scripts/group_paths.py from .*|# generated by make eco-start-paths (scripts/group_paths.py): stepping A timed at 0.962 ns|' \
	  > $(ECO_START_PATHS)
	@echo "wrote $(ECO_START_PATHS)"

# picture of stepping C's layout: stepping B's cells in the first colour, then each of stepping
# C's rounds in its own, a cell that an earlier list holds keeping that list's colour
ECO_C_PICTURE := doc/images/release-$(RELEASE)-c.png
.PHONY: eco-c-picture
eco-c-picture: $(ECO_C_FINAL)/6_final.def flow/picture_eco.tcl
	mkdir -p $(ECO_C_DIR)
	grep -hv '^#\|^instance,' $(foreach round,$(eco_rounds.B),$(call eco_round_dir,B,$(round))/reports/6_eco_cells.csv) \
	  | cut -d, -f1 | sort -u > $(ECO_C_DIR)/cells_b.txt
	cp $(ECO_C_DIR)/cells_b.txt $(ECO_C_DIR)/cells_shown.txt
	$(foreach round,$(eco_rounds.C),grep -hv '^#\|^instance,' $(call eco_round_dir,C,$(round))/reports/6_eco_cells.csv \
	  | cut -d, -f1 | sort -u | comm -23 - $(ECO_C_DIR)/cells_shown.txt > $(ECO_C_DIR)/cells_round$(round).txt && \
	  sort -u -o $(ECO_C_DIR)/cells_shown.txt $(ECO_C_DIR)/cells_shown.txt $(ECO_C_DIR)/cells_round$(round).txt &&) true
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(ECO_C_PICTURE) PICTURE_WIDTH=1200 \
	  PICTURE_LISTS="$(ECO_C_DIR)/cells_b.txt $(foreach round,$(eco_rounds.C),$(ECO_C_DIR)/cells_round$(round).txt)" \
	  openroad -gui -no_splash -no_init flow/picture_eco.tcl

# Copy each of stepping C's rounds' cell lists, summaries and grouped worst paths into runs/
ECO_C_RECORD_PREFIX := runs/release-$(RELEASE)-eco-c
.PHONY: eco-c-records
eco-c-records: $(foreach round,$(eco_rounds.C),eco-C-round$(round))
	$(foreach round,$(eco_rounds.C), \
	  cp $(call eco_round_dir,C,$(round))/reports/6_eco_cells.csv $(ECO_C_RECORD_PREFIX)-round$(round)-cells.csv && \
	  cp $(call eco_round_dir,C,$(round))/reports/6_eco_summary.txt $(ECO_C_RECORD_PREFIX)-round$(round)-summary.txt && \
	  cp $(call eco_round_dir,C,$(round))/reports/6_eco_worst_paths.txt $(ECO_C_RECORD_PREFIX)-round$(round)-worst-paths.txt &&) true
	ls -l $(ECO_C_RECORD_PREFIX)-*

# Worst setup paths of stepping B's signed-off layout at stepping C's period, to plan its
# rounds: the sign-off run's SS extraction and SDC, with the period and the port budgets set for
# 0.926 ns, grouped by cause into runs/: make eco-start-paths-c [SIGNOFF_B_RUN=...]
SIGNOFF_B_RUN ?= $(SIGNOFF_B_OUT)
START_PATHS_C_NETLIST ?= $(ECO_NETLIST)
ECO_C_PLAN := $(BUILD)/eco-c-plan
ECO_START_PATHS_C := runs/release-$(RELEASE)-start-paths-c.txt
.PHONY: eco-start-paths-c
eco-start-paths-c:
	mkdir -p $(ECO_C_PLAN)
	sed -e 's/-period 0\.962000 /-period 0.926000 /' \
	  -e 's/^\(set_[a-z]*put_delay\) 0\.384800 /\1 0.370400 /' \
	  -e 's/^\(set_[a-z]*put_delay\) 0\.432900 /\1 0.416700 /' \
	  $(SIGNOFF_B_RUN)/timing/func/SS/effective.sdc > $(ECO_C_PLAN)/func_926.sdc
	grep -q -- '-period 0.926000 ' $(ECO_C_PLAN)/func_926.sdc
	grep -q '^set_input_delay 0.370400 ' $(ECO_C_PLAN)/func_926.sdc
	grep -q '^set_output_delay 0.416700 ' $(ECO_C_PLAN)/func_926.sdc
	! grep -E '^set_[a-z]*put_delay 0\.(384800|432900) ' $(ECO_C_PLAN)/func_926.sdc
	env PATHS_NETLIST=$(START_PATHS_C_NETLIST) PATHS_SDC=$(ECO_C_PLAN)/func_926.sdc PATHS_SPEF=$(SIGNOFF_B_RUN)/parasitics/SS.spef \
	  PATHS_REPORT=$(ECO_C_PLAN)/worst_paths.rpt PATHS_COUNT=300 sta -no_init -exit scripts/worst_paths.tcl
	python3 scripts/group_paths.py $(ECO_C_PLAN)/worst_paths.rpt | \
	  sed '1s|^# generated by scripts/group_paths.py from .*|# generated by make eco-start-paths-c (scripts/group_paths.py): stepping B timed at 0.926 ns|' \
	  > $(ECO_START_PATHS_C)
	@echo "wrote $(ECO_START_PATHS_C)"
