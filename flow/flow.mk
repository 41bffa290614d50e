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
PANEL_FLOW_SCRIPTS := $(filter-out flow/scripts/top_% flow/scripts/write_views.tcl,$(wildcard flow/scripts/*.tcl))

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
  PANEL_NETLIST=$(PANEL_NETLIST) $(LAYOUT_FLOW_ARGS) \
  -o $(PANEL_RESULTS)/1_2_yosys.v -o $(PANEL_RESULTS)/1_2_yosys.sdc

include tools/tools.mk

.PHONY: synth-panel place-panel check-panel views-panel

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

# floorplan and scan targets on the placed partition, after the check is seen
# to fail on a copy with one pin moved to the wrong edge
PANEL_CHECK = python3 scripts/check_floorplan.py --config $(PANEL_CONFIG) --platform $(FLOW_HOME)/platforms/asap7

check-panel: $(PANEL_BUILD)/place.done
	sed -f tests/cases/floorplan_moved_pin.sed $(PANEL_RESULTS)/3_place.def > $(PANEL_BUILD)/moved_pin.def
	if $(PANEL_CHECK) --def $(PANEL_BUILD)/moved_pin.def > $(PANEL_BUILD)/moved_pin.log; then \
	  echo "check_floorplan passed a DEF with a moved pin"; exit 1; fi
	grep "FAIL: port in_data\[0\]" $(PANEL_BUILD)/moved_pin.log
	$(PANEL_CHECK) --def $(PANEL_RESULTS)/3_place.def

# Views of the placed partition for the top: Liberty at each corner, one corner
# a session, and the abstract. The port drivers name the slow library and would
# be counted into every arc, so the views are written without them.
PANEL_VIEWS := $(PANEL_RESULTS)/dpa_panel.lef $(PANEL_RESULTS)/dpa_panel_slow.lib $(PANEL_RESULTS)/dpa_panel_fast.lib

views-panel: $(PANEL_BUILD)/views.done

$(PANEL_VIEWS): $(PANEL_BUILD)/views.done

$(PANEL_BUILD)/views.done: $(PANEL_BUILD)/place.done
	grep -v "^set_driving_cell" $(PANEL_RESULTS)/3_place.sdc > $(PANEL_RESULTS)/3_place_views.sdc
	for corner in slow fast; do \
	  $(PANEL_LAYOUT) CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	    RUN_LOG_NAME_STEM=3_views_$$corner || exit 1; \
	done
	touch $@
