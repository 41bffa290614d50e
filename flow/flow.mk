# Partition flow: synthesis and placement of dpa_panel into build/dpa_panel

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
PANEL_BUILD := $(abspath build/dpa_panel)
PANEL_CONFIG := $(abspath flow/dpa_panel/config.mk)
PANEL_COMMON ?= rtl/common/dpa_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_256x64.sv
PANEL_RTL ?= $(sort $(wildcard rtl/panel/*.sv))
PANEL_SOURCES = $(PANEL_COMMON) $(PANEL_RTL)
PANEL_SDC := $(abspath constraints/dpa_panel.sdc)
PANEL_NETLIST := $(PANEL_BUILD)/synth/dpa_panel.v

PANEL_RESULTS := $(PANEL_BUILD)/results/asap7/dpa_panel/base
PANEL_REPORTS := $(PANEL_BUILD)/reports/asap7/dpa_panel/base
PANEL_ROUTE_SCRIPTS := $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl grt_repair.tcl hold_repair.tcl scan_order.tcl report_clock.tcl \
  report_routed.tcl report_ir.tcl)
PANEL_LATE_SCRIPTS := $(addprefix flow/scripts/,eco.tcl write_views.tcl layout_image.tcl)
PANEL_FLOW_SCRIPTS := $(addprefix flow/scripts/,macros.tcl pdn.tcl pins.tcl report_placed.tcl scan_stitch.tcl \
  scan_swap.tcl spares.tcl sram_cluster.tcl)

# The list of sources is a prerequisite too, so that a stand-in or a trial copy rebuilds.
PANEL_SOURCE_LIST := $(PANEL_BUILD)/synth.sources
$(shell mkdir -p $(PANEL_BUILD) && echo '$(PANEL_SOURCES)' | cmp -s - $(PANEL_SOURCE_LIST) || echo '$(PANEL_SOURCES)' > $(PANEL_SOURCE_LIST))

# slow libraries for synthesis, as the flow's platform lists them, macro last
PANEL_PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PANEL_SLOW_LIBS := $(foreach vt,L R SL, \
  $(PANEL_PLATFORM_LIBS)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PANEL_PLATFORM_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PANEL_PLATFORM_LIBS)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PANEL_PLATFORM_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(PANEL_PLATFORM_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(PANEL_PLATFORM_LIBS)/fakeram_256x64.lib
PANEL_DONT_USE = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f flow/print.mk CONFIG=$(PANEL_CONFIG) DONT_USE_CELLS)

PANEL_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PANEL_CONFIG) WORK_HOME=$(PANEL_BUILD) NUM_CORES=$(FLOW_THREADS) \
  PANEL_NETLIST=$(PANEL_NETLIST) $(LAYOUT_FLOW_ARGS) $(PANEL_LAYOUT_ARGS) \
  -o $(PANEL_RESULTS)/1_2_yosys.v -o $(PANEL_RESULTS)/1_2_yosys.sdc

include tools/tools.mk

.PHONY: synth-panel place-panel check-panel route-panel final-panel views-panel views-panel-placed image-panel

# synthesis
synth-panel: $(PANEL_NETLIST)

$(PANEL_NETLIST): $(PANEL_SOURCES) $(PANEL_SOURCE_LIST) $(PANEL_SDC) tools/synth_panel.tcl tools/tools.mk flow/dpa_panel/config.mk
	rm -rf $(PANEL_BUILD)/synth
	mkdir -p $(PANEL_BUILD)/synth
	DESIGN_NAME=dpa_panel \
	SYNTH_SOURCES="$(abspath $(PANEL_SOURCES))" \
	SYNTH_LIB_FILES="$(PANEL_SLOW_LIBS)" \
	DONT_USE_CELLS="$(PANEL_DONT_USE)" \
	SDC_FILE=$(PANEL_SDC) \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_STAGES=$(PANEL_BUILD)/synth/equivalence \
	SYNTH_REPORTS=$(PANEL_BUILD)/synth \
	SYNTH_NETLIST=$@.tmp \
	$(SYNTHESIS_PANEL) > $(PANEL_BUILD)/synth/synth.log 2>&1 || (tail -20 $(PANEL_BUILD)/synth/synth.log; exit 1)
	mv $@.tmp $@
	$(SYNTHESIS_SUMMARY) $(PANEL_BUILD)/synth/synth.log

# floorplan and placement, always from the netlist of this checkout
place-panel: $(PANEL_BUILD)/place.done

$(PANEL_BUILD)/place.done: $(PANEL_NETLIST) $(PANEL_CONFIG) $(PANEL_FLOW_SCRIPTS) $(PANEL_SDC)
	rm -rf $(PANEL_BUILD)/results $(PANEL_BUILD)/logs $(PANEL_BUILD)/reports $(PANEL_BUILD)/objects
	mkdir -p $(PANEL_RESULTS)
	cp $(PANEL_NETLIST) $(PANEL_RESULTS)/1_2_yosys.v
	cp $(PANEL_SDC) $(PANEL_RESULTS)/1_2_yosys.sdc
	$(PANEL_LAYOUT) place
	if grep -h "not found" $(PANEL_BUILD)/logs/asap7/dpa_panel/base/1_synth.log; then \
	  echo "the constraints name objects that the netlist lacks"; exit 1; fi
	$(PANEL_LAYOUT) run RUN_SCRIPT=$(abspath flow/scripts/report_placed.tcl) RUN_LOG_NAME_STEM=3_report_placed
	touch $@

# Floorplan and scan targets on the placed partition, after the check is seen
# to fail on three bad copies: one pin moved to the wrong edge, an outline
# sized at 50% (utilization below the band) and one too small for the cells
# (above it). An outline case edits the DEF and the configuration alike.
PANEL_CHECK = python3 scripts/check_floorplan.py --platform $(FLOW_HOME)/platforms/asap7

# $(call panel_outline_case,NAME,TEXT)
# The copy must fail with TEXT and with no other failure, so that a case whose
# edits no longer fit the DEF shows up here.
panel_outline_case = rm -rf $(PANEL_BUILD)/$(1) && mkdir -p $(PANEL_BUILD)/$(1) && \
  sed -f tests/cases/$(1).sed $(PANEL_RESULTS)/3_place.def > $(PANEL_BUILD)/$(1)/3_place.def && \
  sed -f tests/cases/$(1).sed $(PANEL_CONFIG) > $(PANEL_BUILD)/$(1)/config.mk || exit 1; \
  if cmp -s $(PANEL_RESULTS)/3_place.def $(PANEL_BUILD)/$(1)/3_place.def || cmp -s $(PANEL_CONFIG) $(PANEL_BUILD)/$(1)/config.mk; then \
    echo "$(1) left the DEF or the configuration unchanged"; exit 1; fi; \
  if $(PANEL_CHECK) --config $(PANEL_BUILD)/$(1)/config.mk --def $(PANEL_BUILD)/$(1)/3_place.def \
    > $(PANEL_BUILD)/$(1)/check.log; then echo "check_floorplan passed $(1)"; exit 1; fi; \
  grep "^FAIL: utilization .* is $(2) " $(PANEL_BUILD)/$(1)/check.log || exit 1; \
  if grep "^FAIL:" $(PANEL_BUILD)/$(1)/check.log | grep -v "^FAIL: utilization"; then \
    echo "check_floorplan failed $(1) for more than its utilization"; exit 1; fi

check-panel: $(PANEL_BUILD)/place.done
	sed -f tests/cases/floorplan_moved_pin.sed $(PANEL_RESULTS)/3_place.def > $(PANEL_BUILD)/moved_pin.def
	if $(PANEL_CHECK) --config $(PANEL_CONFIG) --def $(PANEL_BUILD)/moved_pin.def > $(PANEL_BUILD)/moved_pin.log; then \
	  echo "check_floorplan passed a DEF with a moved pin"; exit 1; fi
	grep "FAIL: port in_data\[0\]" $(PANEL_BUILD)/moved_pin.log
	$(call panel_outline_case,floorplan_outline_low,below)
	$(call panel_outline_case,floorplan_outline_overfull,above)
	$(PANEL_CHECK) --config $(PANEL_CONFIG) --def $(PANEL_RESULTS)/3_place.def

# Clock tree, global and detailed routing, fill, the final report and the GDS.
# Each stage starts from the database that the stage before saved.
route-panel: $(PANEL_BUILD)/route.done

$(PANEL_BUILD)/route.done: $(PANEL_BUILD)/place.done $(PANEL_ROUTE_SCRIPTS)
	rm -f $(PANEL_RESULTS)/4_* $(PANEL_RESULTS)/5_* $(PANEL_RESULTS)/6_* $(PANEL_REPORTS)/4_* $(PANEL_REPORTS)/5_* $(PANEL_REPORTS)/6_*
	$(PANEL_LAYOUT) do-cts
	$(PANEL_LAYOUT) do-5_1_grt
	$(PANEL_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(PANEL_LAYOUT) do-finish
	$(PANEL_LAYOUT) do-gds
	$(PANEL_LAYOUT) run RUN_SCRIPT=$(abspath flow/scripts/report_routed.tcl) RUN_LOG_NAME_STEM=6_report_routed
	cat $(PANEL_REPORTS)/6_routed_summary.txt
	touch $@

# ECO round on the routed database, then the final report and GDS of its
# result, and the files that sign-off reads
PANEL_ECO := $(PANEL_BUILD)/results/asap7/dpa_panel/eco
PANEL_ECO_REPORTS := $(PANEL_BUILD)/reports/asap7/dpa_panel/eco
PANEL_FINAL := $(PANEL_BUILD)/final

final-panel: $(PANEL_BUILD)/final.done

$(PANEL_BUILD)/final.done: $(PANEL_BUILD)/route.done flow/scripts/eco.tcl
	rm -rf $(PANEL_ECO) $(PANEL_ECO_REPORTS) $(PANEL_BUILD)/logs/asap7/dpa_panel/eco $(PANEL_FINAL)
	mkdir -p $(PANEL_ECO) $(PANEL_FINAL)
	for suffix in odb sdc spef; do cp $(PANEL_RESULTS)/6_final.$$suffix $(PANEL_ECO)/6_0_routed.$$suffix; done
	$(PANEL_LAYOUT) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	cp $(PANEL_ECO)/6_1_fill.sdc $(PANEL_ECO)/6_final.sdc
	$(PANEL_LAYOUT) FLOW_VARIANT=eco do-6_report do-gds
	grep -v "^set_driving_cell" $(PANEL_ECO)/6_final.sdc > $(PANEL_ECO)/6_final_views.sdc
	$(PANEL_LAYOUT) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/report_routed.tcl) RUN_LOG_NAME_STEM=6_report_routed
	$(PANEL_LAYOUT) FLOW_VARIANT=eco CORNERS=typical run RUN_SCRIPT=$(abspath flow/scripts/report_ir.tcl) RUN_LOG_NAME_STEM=6_report_ir
	cat $(PANEL_ECO_REPORTS)/6_routed_summary.txt $(PANEL_ECO_REPORTS)/6_ir.txt
	for suffix in odb def gds v sdc spef; do cp $(PANEL_ECO)/6_final.$$suffix $(PANEL_FINAL)/dpa_panel.$$suffix; done
	touch $@

# Views of the final partition for the top: the abstract, the netlist, and
# Liberty and parasitics at each corner, written one corner a session. The
# port drivers name the slow library and would be counted into every arc, so
# the timing views are written from constraints without them.
PANEL_VIEWS_DIR := $(PANEL_BUILD)/views
PANEL_VIEW_CORNERS := slow:SS typical:TT fast:FF

views-panel: $(PANEL_BUILD)/views.done

$(PANEL_BUILD)/views.done: $(PANEL_BUILD)/final.done flow/scripts/write_views.tcl
	rm -rf $(PANEL_VIEWS_DIR)
	mkdir -p $(PANEL_VIEWS_DIR)
	for pair in $(PANEL_VIEW_CORNERS); do \
	  $(PANEL_LAYOUT) FLOW_VARIANT=eco CORNERS=$${pair%%:*} PANEL_VIEW_TAG=$${pair##*:} PANEL_VIEWS=$(PANEL_VIEWS_DIR) \
	    run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) RUN_LOG_NAME_STEM=7_views_$${pair%%:*} || exit 1; \
	  test -s $(PANEL_VIEWS_DIR)/dpa_panel_$${pair##*:}.lib || exit 1; \
	done
	cp $(PANEL_FINAL)/dpa_panel.v $(PANEL_FINAL)/dpa_panel.sdc $(PANEL_VIEWS_DIR)/
	test -s $(PANEL_VIEWS_DIR)/dpa_panel.lef
	touch $@

# Views of the placed partition, for the landing test's synthesis of the top:
# the abstract, and Liberty at the slow and fast corners, one corner a session
PANEL_PLACED_VIEWS_DIR := $(PANEL_BUILD)/views_placed
PANEL_PLACED_VIEW_CORNERS := slow:SS fast:FF

views-panel-placed: $(PANEL_BUILD)/views_placed.done

$(PANEL_BUILD)/views_placed.done: $(PANEL_BUILD)/place.done flow/scripts/write_views.tcl
	rm -rf $(PANEL_PLACED_VIEWS_DIR)
	mkdir -p $(PANEL_PLACED_VIEWS_DIR)
	grep -v "^set_driving_cell" $(PANEL_RESULTS)/3_place.sdc > $(PANEL_RESULTS)/3_place_views.sdc
	for pair in $(PANEL_PLACED_VIEW_CORNERS); do \
	  $(PANEL_LAYOUT) CORNERS=$${pair%%:*} PANEL_VIEW_TAG=$${pair##*:} PANEL_VIEWS=$(PANEL_PLACED_VIEWS_DIR) \
	    PANEL_VIEW_STAGE=placed run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	    RUN_LOG_NAME_STEM=3_views_$${pair%%:*} || exit 1; \
	  test -s $(PANEL_PLACED_VIEWS_DIR)/dpa_panel_$${pair##*:}.lib || exit 1; \
	done
	test -s $(PANEL_PLACED_VIEWS_DIR)/dpa_panel.lef
	touch $@

# picture of the routed partition for the documents
image-panel: runs/dpa_panel.png

PANEL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

runs/dpa_panel.png: $(PANEL_BUILD)/final.done flow/scripts/layout_image.tcl
	IMAGE_LEFS="$(PANEL_LEFS)" IMAGE_DEF=$(PANEL_FINAL)/dpa_panel.def IMAGE_FILE=$(PANEL_BUILD)/dpa_panel_full.png \
	  $(LAYOUT_IMAGE) $(abspath flow/scripts/layout_image.tcl)
	convert $(PANEL_BUILD)/dpa_panel_full.png -resize 75% -colors 64 -strip $@
