# Late change as an ECO: the changed RTL (eco-src) is synthesized, its changed
# cones are patched into the frozen, routed partition, and the top is put
# together again with four instances of the patched partition. The frozen
# builds in build/dpa_panel and build/dpa_top are only read.

ECO_SRC := $(abspath build/eco/src)
ECO_PANEL_BUILD := $(abspath build/dpa_panel_eco)
ECO_PANEL_NETLIST := $(ECO_PANEL_BUILD)/synth/dpa_panel.v
ECO_PANEL_PATCH := $(ECO_PANEL_BUILD)/patch
ECO_PANEL_ROUND := $(ECO_PANEL_BUILD)/results/asap7/dpa_panel/eco
ECO_PANEL_FINAL := $(ECO_PANEL_BUILD)/final
ECO_PANEL_VIEWS := $(ECO_PANEL_BUILD)/views
ECO_TOP_BUILD := $(abspath build/dpa_top_eco)
FROZEN_PANEL_BUILD := $(abspath build/dpa_panel)
FROZEN_TOP_FINAL := $(abspath build/dpa_top/final)

# setup slack in ps that the patch and repair rounds aim for (eco_apply.tcl)
ECO_PANEL_SETUP_MARGIN = 20

ECO_PANEL_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PANEL_CONFIG) WORK_HOME=$(ECO_PANEL_BUILD) NUM_CORES=$(FLOW_THREADS) \
  PANEL_NETLIST=$(ECO_PANEL_NETLIST) ECO_SETUP_MARGIN=$(ECO_PANEL_SETUP_MARGIN) \
  $(LAYOUT_FLOW_ARGS) $(PANEL_LAYOUT_ARGS) \
  -o $(ECO_PANEL_BUILD)/results/asap7/dpa_panel/base/1_2_yosys.v \
  -o $(ECO_PANEL_BUILD)/results/asap7/dpa_panel/base/1_2_yosys.sdc

.PHONY: eco synth-panel-eco final-panel-eco views-panel-eco final-top-eco views-top-eco top-eco-layout top-eco-views
eco: views-panel-eco views-top-eco

# synthesis of the changed RTL, as the frozen partition's
synth-panel-eco: eco-src
	$(MAKE) --no-print-directory synth-panel PANEL_BUILD=$(ECO_PANEL_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
	  PANEL_COMMON="$(addprefix $(ECO_SRC)/,$(PANEL_COMMON))" PANEL_RTL="$(addprefix $(ECO_SRC)/,$(PANEL_RTL))"

# The patch is carried out on the frozen final database, with one more round
# on the extracted result for what the first one's estimates missed. The final
# report, the GDS and the files that sign-off reads follow, as for the frozen
# partition.
final-panel-eco: synth-panel-eco
	$(MAKE) --no-print-directory $(ECO_PANEL_BUILD)/final.done FLOW_THREADS=$(FLOW_THREADS)

$(ECO_PANEL_BUILD)/final.done: $(ECO_PANEL_NETLIST) $(FROZEN_PANEL_BUILD)/final.done \
    flow/eco/eco_patch.py flow/eco/eco_apply.tcl flow/scripts/hold_repair.tcl flow/eco/eco.mk
	rm -rf $(ECO_PANEL_BUILD)/results $(ECO_PANEL_BUILD)/logs $(ECO_PANEL_BUILD)/reports $(ECO_PANEL_FINAL)
	mkdir -p $(ECO_PANEL_PATCH) $(ECO_PANEL_ROUND) $(ECO_PANEL_FINAL) $(ECO_PANEL_BUILD)/results/asap7/dpa_panel/patch
	python3 flow/eco/eco_patch.py --top dpa_panel --frozen $(FROZEN_PANEL_BUILD)/synth/dpa_panel.v \
	  --changed $(ECO_PANEL_NETLIST) --layout $(FROZEN_PANEL_BUILD)/final/dpa_panel.v \
	  --liberty $(PANEL_SLOW_LIBS) --inserted 'scan_out*' --out $(ECO_PANEL_PATCH)/patch.tcl > $(ECO_PANEL_PATCH)/patch.txt \
	  || { cat $(ECO_PANEL_PATCH)/patch.txt; exit 1; }
	head -1 $(ECO_PANEL_PATCH)/patch.txt
	for suffix in odb sdc spef; do \
	  cp $(FROZEN_PANEL_BUILD)/final/dpa_panel.$$suffix $(ECO_PANEL_BUILD)/results/asap7/dpa_panel/patch/6_0_routed.$$suffix; done
	$(ECO_PANEL_LAYOUT) FLOW_VARIANT=patch ECO_PATCH=$(ECO_PANEL_PATCH)/patch.tcl \
	  run RUN_SCRIPT=$(abspath flow/eco/eco_apply.tcl) RUN_LOG_NAME_STEM=6_0_eco_patch
	cp $(ECO_PANEL_BUILD)/results/asap7/dpa_panel/patch/6_1_fill.sdc $(ECO_PANEL_BUILD)/results/asap7/dpa_panel/patch/6_final.sdc
	$(ECO_PANEL_LAYOUT) FLOW_VARIANT=patch do-6_report
	for suffix in odb sdc spef; do \
	  cp $(ECO_PANEL_BUILD)/results/asap7/dpa_panel/patch/6_final.$$suffix $(ECO_PANEL_ROUND)/6_0_routed.$$suffix; done
	cp $(ECO_PANEL_BUILD)/results/asap7/dpa_panel/patch/eco_start_cells.txt $(ECO_PANEL_ROUND)/
	$(ECO_PANEL_LAYOUT) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco/eco_apply.tcl) RUN_LOG_NAME_STEM=6_0_eco_round
	cp $(ECO_PANEL_ROUND)/6_1_fill.sdc $(ECO_PANEL_ROUND)/6_final.sdc
	$(ECO_PANEL_LAYOUT) FLOW_VARIANT=eco do-6_report do-gds
	grep -v "^set_driving_cell" $(ECO_PANEL_ROUND)/6_final.sdc > $(ECO_PANEL_ROUND)/6_final_views.sdc
	mkdir -p $(ECO_PANEL_BUILD)/logs/asap7/dpa_panel/base
	cp $(FROZEN_PANEL_BUILD)/logs/asap7/dpa_panel/base/5_1_grt.log $(ECO_PANEL_BUILD)/logs/asap7/dpa_panel/base/
	$(ECO_PANEL_LAYOUT) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/report_routed.tcl) RUN_LOG_NAME_STEM=6_report_routed
	$(ECO_PANEL_LAYOUT) FLOW_VARIANT=eco CORNERS=typical run RUN_SCRIPT=$(abspath flow/scripts/report_ir.tcl) RUN_LOG_NAME_STEM=6_report_ir
	cat $(ECO_PANEL_BUILD)/reports/asap7/dpa_panel/eco/6_routed_summary.txt $(ECO_PANEL_BUILD)/reports/asap7/dpa_panel/eco/6_ir.txt
	for suffix in odb def gds v sdc spef; do cp $(ECO_PANEL_ROUND)/6_final.$$suffix $(ECO_PANEL_FINAL)/dpa_panel.$$suffix; done
	touch $@

# views of the patched partition, one corner a session (the overflow in the
# routed summaries of both ECO levels is the frozen global route's, which the
# ECO does not redo)
# The patched partition's [frozen] except list in its sign-off configuration,
# from the cells that the patch round removed
.PHONY: eco-frozen-table
eco-frozen-table: final-panel-eco
	python3 flow/eco/frozen_except.py --report $(ECO_PANEL_BUILD)/reports/asap7/dpa_panel/patch/6_eco_apply.txt \
	  --config signoff/dpa_panel_eco.toml

views-panel-eco: final-panel-eco
	$(MAKE) --no-print-directory $(ECO_PANEL_BUILD)/views.done FLOW_THREADS=$(FLOW_THREADS)

$(ECO_PANEL_BUILD)/views.done: $(ECO_PANEL_BUILD)/final.done flow/scripts/write_views.tcl
	rm -rf $(ECO_PANEL_VIEWS)
	mkdir -p $(ECO_PANEL_VIEWS)
	for pair in $(PANEL_VIEW_CORNERS); do \
	  $(ECO_PANEL_LAYOUT) FLOW_VARIANT=eco CORNERS=$${pair%%:*} PANEL_VIEW_TAG=$${pair##*:} PANEL_VIEWS=$(ECO_PANEL_VIEWS) \
	    run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) RUN_LOG_NAME_STEM=7_views_$${pair%%:*} || exit 1; \
	  test -s $(ECO_PANEL_VIEWS)/dpa_panel_$${pair##*:}.lib || exit 1; \
	done
	cp $(ECO_PANEL_FINAL)/dpa_panel.v $(ECO_PANEL_FINAL)/dpa_panel.sdc $(ECO_PANEL_VIEWS)/
	test -s $(ECO_PANEL_VIEWS)/dpa_panel.lef
	touch $@

# The top keeps its netlist, placement, pins and routing. Its ECO rounds retime
# it against the patched partition's views and repair only what they miss; the
# GDS merges the patched partition.
ECO_TOP_VARS = TOP_BUILD=$(ECO_TOP_BUILD) TOP_PANEL_VIEWS=$(ECO_PANEL_VIEWS) \
  TOP_PANEL_GDS=$(ECO_PANEL_FINAL)/dpa_panel.gds FLOW_THREADS=$(FLOW_THREADS)

final-top-eco: views-panel-eco
	$(MAKE) --no-print-directory $(ECO_TOP_BUILD)/final.done FLOW_THREADS=$(FLOW_THREADS)

$(ECO_TOP_BUILD)/final.done: $(ECO_PANEL_BUILD)/views.done $(FROZEN_TOP_FINAL)/dpa_top.odb flow/eco/top_eco_round.tcl \
  flow/scripts/hold_repair.tcl flow/eco/eco.mk
	$(MAKE) --no-print-directory top-eco-layout $(ECO_TOP_VARS)
	touch $@

top-eco-layout: $(TOP_PANEL_LEF)
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_FINAL)
	mkdir -p $(TOP_ECO) $(TOP_FINAL)
	for suffix in odb sdc spef; do cp $(FROZEN_TOP_FINAL)/dpa_top.$$suffix $(TOP_ECO)/6_0_routed.$$suffix; done
	for round in $(TOP_ECO_ROUNDS); do \
	  $(TOP_LAYOUT) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco/top_eco_round.tcl) RUN_LOG_NAME_STEM=6_0_eco_$$round || exit 1; \
	  cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc; \
	  $(TOP_LAYOUT) FLOW_VARIANT=eco do-6_report || exit 1; \
	  for suffix in odb sdc spef; do cp $(TOP_ECO)/6_final.$$suffix $(TOP_ECO)/6_0_routed.$$suffix; done; \
	done
	$(TOP_LAYOUT) FLOW_VARIANT=eco do-gds
	grep -v "^set_driving_cell" $(TOP_ECO)/6_final.sdc > $(TOP_ECO)/6_final_views.sdc
	mkdir -p $(TOP_BUILD)/logs/asap7/dpa_top/base
	cp $(dir $(FROZEN_TOP_FINAL))logs/asap7/dpa_top/base/5_1_grt.log $(TOP_BUILD)/logs/asap7/dpa_top/base/
	$(TOP_LAYOUT) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/top_report_routed.tcl) RUN_LOG_NAME_STEM=6_report_routed
	cat $(TOP_ECO_REPORTS)/6_routed_summary.txt
	for suffix in odb def gds v sdc spef; do cp $(TOP_ECO)/6_final.$$suffix $(TOP_FINAL)/dpa_top.$$suffix; done

views-top-eco: final-top-eco
	$(MAKE) --no-print-directory top-eco-views $(ECO_TOP_VARS)

top-eco-views:
	rm -rf $(TOP_VIEWS_DIR)
	mkdir -p $(TOP_VIEWS_DIR)
	for pair in $(TOP_VIEW_CORNERS); do \
	  $(TOP_LAYOUT) FLOW_VARIANT=eco CORNERS=$${pair%%:*} TOP_VIEW_TAG=$${pair##*:} TOP_VIEWS=$(TOP_VIEWS_DIR) \
	    run RUN_SCRIPT=$(abspath flow/scripts/top_write_views.tcl) RUN_LOG_NAME_STEM=7_views_$${pair%%:*} || exit 1; \
	  test -s $(TOP_VIEWS_DIR)/dpa_top_$${pair##*:}.lib || exit 1; \
	done
	cp $(TOP_FINAL)/dpa_top.v $(TOP_FINAL)/dpa_top.sdc $(TOP_VIEWS_DIR)/
	test -s $(TOP_VIEWS_DIR)/dpa_top.lef

# The project's own checks on the ECO levels: the changed RTL for the four-state
# reset and the fetch, the patched netlists and layouts for the rest, and flat
# timing from the ECO levels' sign-off runs
ECO_CHECK_VARS = CHECKS_BUILD=$(abspath build)/checks_eco CHECK_MODEL_SOURCE=$(ECO_SRC) \
  CHECK_RTL="$(addprefix $(ECO_SRC)/,$(CHECK_RTL))" \
  XPROP_BAD_FILE=$(ECO_SRC)/$(XPROP_BAD_FILE) FETCH_BAD_FILE=$(ECO_SRC)/$(FETCH_BAD_FILE) \
  FETCH_PINS_BAD_FILE=$(ECO_SRC)/$(FETCH_PINS_BAD_FILE) \
  SCAN_PANEL_NETLIST=$(ECO_PANEL_FINAL)/dpa_panel.v SLVT_PANEL_DESIGN=$(ECO_PANEL_FINAL)/dpa_panel.v \
  SLVT_TOP_DESIGN=$(ECO_TOP_BUILD)/final/dpa_top.v \
  FLOORPLAN_TOP_DEF=$(ECO_TOP_BUILD)/final/dpa_top.def FLOORPLAN_PANEL_DEF=$(ECO_PANEL_FINAL)/dpa_panel.def \
  FLOORPLAN_PANEL_LEF=$(ECO_TOP_BUILD)/panel/dpa_panel.lef \
  SCAN_TOP_NETLIST=$(ECO_TOP_BUILD)/final/dpa_top.v SCAN_TOP_PANEL_NETLIST=$(ECO_PANEL_FINAL)/dpa_panel.v \
  BUDGET_TOP_DIR=$(ECO_TOP_BUILD)/final BUDGET_PANEL_DIR=$(ECO_PANEL_BUILD) \
  FLAT_TOP_DIR=$(abspath build/signoff/dpa_top_eco) FLAT_PANEL_DIR=$(abspath build/signoff/dpa_panel_eco) \
  HOLD_PANEL_DEF=$(ECO_PANEL_FINAL)/dpa_panel.def HOLD_TOP_DEF=$(ECO_TOP_BUILD)/final/dpa_top.def \
  HOLD_PANEL_LIMIT=$(HOLD_PANEL_ECO_LIMIT) HOLD_TOP_LIMIT=$(HOLD_TOP_ECO_LIMIT) \
  HOLD_PANEL_REFERENCE=$(HOLD_PANEL_ECO_REFERENCE) HOLD_TOP_REFERENCE=$(HOLD_TOP_ECO_REFERENCE)

.PHONY: own-checks-eco
own-checks-eco: eco-src
	$(MAKE) --no-print-directory -k own-checks check-flat $(ECO_CHECK_VARS)
