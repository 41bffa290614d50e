# Top flow: synthesis and placement of dpa_top into build/dpa_top, with the four
# dpa_panel partitions as hardened blocks

# The root Makefile may have read the tool lines already, with the partition flow.
ifndef LAYOUT_FLOW_ARGS
include tools/tools.mk
endif
include tools/tools_top.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
TOP_BUILD ?= $(abspath build/dpa_top)
TOP_CONFIG := $(abspath flow/dpa_top/config.mk)
TOP_SDC := $(abspath constraints/dpa_top.sdc)
TOP_NETLIST := $(TOP_BUILD)/synth/dpa_top.v
TOP_RESULTS := $(TOP_BUILD)/results/asap7/dpa_top/base

# The partition's own RTL is not read: each instance binds to its timing view.
# TOP_EXTRA_SOURCES takes a stand-in for a unit whose RTL is not there yet.
TOP_COMMON ?= rtl/common/dpa_pkg.sv rtl/common/clock_gate.sv rtl/common/reset_sync.sv \
  rtl/common/sram_256x256.sv rtl/common/sram_32x46.sv
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
TOP_EXTRA_SOURCES ?=
TOP_SOURCES = $(TOP_COMMON) $(TOP_RTL) $(TOP_EXTRA_SOURCES)

# Hand-off views of the finished partition: the abstract, and Liberty written
# with one corner loaded each (views-panel)
TOP_PANEL_VIEWS ?= $(abspath build/dpa_panel/views)
TOP_PANEL_LEF = $(TOP_BUILD)/panel/dpa_panel.lef
TOP_PANEL_SLOW_LIB = $(TOP_PANEL_VIEWS)/dpa_panel_SS.lib
TOP_PANEL_TYPICAL_LIB = $(TOP_PANEL_VIEWS)/dpa_panel_TT.lib
TOP_PANEL_FAST_LIB = $(TOP_PANEL_VIEWS)/dpa_panel_FF.lib
TOP_PANEL_GDS ?= $(abspath build/dpa_panel/final/dpa_panel.gds)

# The source and view lists are prerequisites too, so that a stand-in rebuilds.
TOP_SOURCE_LIST := $(TOP_BUILD)/synth.sources
$(shell mkdir -p $(TOP_BUILD) && echo '$(TOP_SOURCES) $(TOP_PANEL_VIEWS)' | cmp -s - $(TOP_SOURCE_LIST) || echo '$(TOP_SOURCES) $(TOP_PANEL_VIEWS)' > $(TOP_SOURCE_LIST))
TOP_ROUTE_SCRIPTS := $(addprefix flow/scripts/,top_cts_pre.tcl top_cts_post.tcl top_report_clock.tcl top_report_routed.tcl top_load_routed.tcl \
  hold_repair.tcl scan_order.tcl)
TOP_LATE_SCRIPTS := $(addprefix flow/scripts/,top_eco.tcl top_write_views.tcl top_image.tcl)
TOP_FLOW_SCRIPTS := $(filter-out $(TOP_ROUTE_SCRIPTS) $(TOP_LATE_SCRIPTS),$(wildcard flow/scripts/top_*.tcl)) \
  flow/scripts/scan_swap.tcl

# slow libraries for synthesis, macros last
TOP_PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SLOW_LIBS := $(foreach vt,L R SL, \
  $(TOP_PLATFORM_LIBS)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(TOP_PLATFORM_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(TOP_PLATFORM_LIBS)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(TOP_PLATFORM_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(TOP_PLATFORM_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(TOP_PLATFORM_LIBS)/fakeram7_256x256.lib $(TOP_PLATFORM_LIBS)/fakeram_32x46.lib \
  $(TOP_PANEL_SLOW_LIB)
TOP_DONT_USE = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f flow/print.mk CONFIG=$(TOP_CONFIG) DONT_USE_CELLS)

TOP_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(FLOW_THREADS) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_PANEL_LEF=$(TOP_PANEL_LEF) \
  TOP_PANEL_SLOW_LIB=$(TOP_PANEL_SLOW_LIB) TOP_PANEL_FAST_LIB=$(TOP_PANEL_FAST_LIB) \
  TOP_PANEL_TYPICAL_LIB=$(TOP_PANEL_TYPICAL_LIB) \
  TOP_PANEL_GDS=$(TOP_PANEL_GDS) $(LAYOUT_FLOW_ARGS) $(TOP_LAYOUT_ARGS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: synth-top place-top congestion-top bumps-top

# synthesis
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_SOURCES) $(TOP_SOURCE_LIST) $(TOP_SDC) $(TOP_PANEL_SLOW_LIB) \
  tools/synth_panel.tcl tools/tools.mk tools/tools_top.mk flow/dpa_top/config.mk
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth
	DESIGN_NAME=dpa_top \
	SYNTH_SOURCES="$(abspath $(TOP_SOURCES))" \
	SYNTH_LIB_FILES="$(TOP_SLOW_LIBS)" \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	SDC_FILE=$(TOP_SDC) \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_STAGES=$(TOP_BUILD)/synth/equivalence \
	SYNTH_REPORTS=$(TOP_BUILD)/synth \
	SYNTH_NETLIST=$@.tmp \
	$(SYNTHESIS_TOP) > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	mv $@.tmp $@
	$(SYNTHESIS_SUMMARY) $(TOP_BUILD)/synth/synth.log

# The partition's abstract with its M6 obstruction cut back to the space
# between its power straps, which the top's via stacks land on
$(TOP_PANEL_LEF): $(TOP_PANEL_VIEWS)/dpa_panel.lef flow/scripts/top_panel_lef.tcl
	mkdir -p $(dir $@)
	tclsh flow/scripts/top_panel_lef.tcl $< $@.tmp
	mv $@.tmp $@

# floorplan and placement, always from the netlist of this checkout
place-top: $(TOP_BUILD)/place.done

$(TOP_BUILD)/place.done: $(TOP_NETLIST) $(TOP_CONFIG) $(TOP_FLOW_SCRIPTS) $(TOP_SDC) $(TOP_PANEL_LEF)
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_LAYOUT) place
	$(TOP_LAYOUT) run RUN_SCRIPT=$(abspath flow/scripts/top_report_placed.tcl) RUN_LOG_NAME_STEM=3_report_placed
	touch $@

# global route of the placed top and the crossing count at the reference SRAMs
congestion-top: $(TOP_BUILD)/place.done
	$(TOP_LAYOUT) run RUN_SCRIPT=$(abspath flow/scripts/top_congestion.tcl) RUN_LOG_NAME_STEM=3_congestion

# bump sources for the sign-off configuration's [power] table
bumps-top: $(TOP_BUILD)/place.done
	$(TOP_LAYOUT) run RUN_SCRIPT=$(abspath flow/scripts/top_bumps.tcl) RUN_LOG_NAME_STEM=3_bumps \
	  BUMP_PITCH=50 BUMP_PAD=16 BUMP_SOURCES=$(TOP_BUILD)/bump_sources.toml

TOP_REPORTS := $(TOP_BUILD)/reports/asap7/dpa_top/base

.PHONY: route-top final-top views-top image-top

# Clock tree, global and detailed routing, fill, the final report and the GDS
# with the partitions merged. Each stage starts from the database that the
# stage before saved.
route-top: $(TOP_BUILD)/route.done

$(TOP_BUILD)/route.done: $(TOP_BUILD)/place.done $(TOP_ROUTE_SCRIPTS) $(TOP_PANEL_GDS)
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(TOP_REPORTS)/4_* $(TOP_REPORTS)/5_* $(TOP_REPORTS)/6_*
	$(TOP_LAYOUT) do-cts
	$(TOP_LAYOUT) do-5_1_grt
	$(TOP_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_LAYOUT) do-finish
	$(TOP_LAYOUT) do-gds
	$(TOP_LAYOUT) run RUN_SCRIPT=$(abspath flow/scripts/top_report_routed.tcl) RUN_LOG_NAME_STEM=6_report_routed
	cat $(TOP_REPORTS)/6_routed_summary.txt
	touch $@

# ECO round on the routed database, then the final report and GDS of its
# result, and the files that sign-off reads
TOP_ECO := $(TOP_BUILD)/results/asap7/dpa_top/eco
TOP_ECO_REPORTS := $(TOP_BUILD)/reports/asap7/dpa_top/eco
TOP_FINAL := $(TOP_BUILD)/final

final-top: $(TOP_BUILD)/final.done

# The second round repairs what the first round's routing left, such as a
# net that the router detoured around the new hold buffers.
TOP_ECO_ROUNDS = 1 2

$(TOP_BUILD)/final.done: $(TOP_BUILD)/route.done flow/scripts/top_eco.tcl flow/top.mk
	rm -rf $(TOP_ECO) $(TOP_ECO_REPORTS) $(TOP_BUILD)/logs/asap7/dpa_top/eco $(TOP_FINAL)
	mkdir -p $(TOP_ECO) $(TOP_FINAL)
	for suffix in odb sdc spef; do cp $(TOP_RESULTS)/6_final.$$suffix $(TOP_ECO)/6_0_routed.$$suffix; done
	for round in $(TOP_ECO_ROUNDS); do \
	  $(TOP_LAYOUT) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/top_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_$$round || exit 1; \
	  cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc; \
	  $(TOP_LAYOUT) FLOW_VARIANT=eco do-6_report || exit 1; \
	  for suffix in odb sdc spef; do cp $(TOP_ECO)/6_final.$$suffix $(TOP_ECO)/6_0_routed.$$suffix; done; \
	done
	$(TOP_LAYOUT) FLOW_VARIANT=eco do-gds
	grep -v "^set_driving_cell" $(TOP_ECO)/6_final.sdc > $(TOP_ECO)/6_final_views.sdc
	$(TOP_LAYOUT) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/top_report_routed.tcl) RUN_LOG_NAME_STEM=6_report_routed
	cat $(TOP_ECO_REPORTS)/6_routed_summary.txt
	for suffix in odb def gds v sdc spef; do cp $(TOP_ECO)/6_final.$$suffix $(TOP_FINAL)/dpa_top.$$suffix; done
	touch $@

# Hand-off views of the final top: the abstract, the netlist, the constraints,
# and Liberty and parasitics at each corner, written one corner a session
TOP_VIEWS_DIR := $(TOP_BUILD)/views
TOP_VIEW_CORNERS := slow:SS typical:TT fast:FF

views-top: $(TOP_BUILD)/views.done

$(TOP_BUILD)/views.done: $(TOP_BUILD)/final.done flow/scripts/top_write_views.tcl
	rm -rf $(TOP_VIEWS_DIR)
	mkdir -p $(TOP_VIEWS_DIR)
	for pair in $(TOP_VIEW_CORNERS); do \
	  $(TOP_LAYOUT) FLOW_VARIANT=eco CORNERS=$${pair%%:*} TOP_VIEW_TAG=$${pair##*:} TOP_VIEWS=$(TOP_VIEWS_DIR) \
	    run RUN_SCRIPT=$(abspath flow/scripts/top_write_views.tcl) RUN_LOG_NAME_STEM=7_views_$${pair%%:*} || exit 1; \
	  test -s $(TOP_VIEWS_DIR)/dpa_top_$${pair##*:}.lib || exit 1; \
	done
	cp $(TOP_FINAL)/dpa_top.v $(TOP_FINAL)/dpa_top.sdc $(TOP_VIEWS_DIR)/
	test -s $(TOP_VIEWS_DIR)/dpa_top.lef
	touch $@

# picture of the routed top for the documents
image-top: runs/dpa_top.png

TOP_IMAGE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef \
  $(TOP_PANEL_LEF)

runs/dpa_top.png: $(TOP_BUILD)/final.done flow/scripts/top_image.tcl
	IMAGE_LEFS="$(TOP_IMAGE_LEFS)" IMAGE_DEF=$(TOP_FINAL)/dpa_top.def IMAGE_FILE=$(TOP_BUILD)/dpa_top_full.png \
	  $(LAYOUT_IMAGE) $(abspath flow/scripts/top_image.tcl)
	convert $(TOP_BUILD)/dpa_top_full.png -colors 64 -strip $@
