# Top flow: synthesis and placement of dpa_top into build/dpa_top, with the four
# dpa_panel partitions as hardened blocks

# The root Makefile may have read the tool lines already, with the partition flow.
ifndef LAYOUT_FLOW_ARGS
include tools/tools.mk
endif
include tools/tools_top.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
TOP_BUILD := $(abspath build/dpa_top)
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

# Views of the placed or finished partition: LEF, and Liberty for each corner.
# The partition flow writes them beside its results.
TOP_PANEL_VIEWS ?= $(abspath build/dpa_panel/results/asap7/dpa_panel/base)
TOP_PANEL_LEF = $(TOP_PANEL_VIEWS)/dpa_panel.lef
TOP_PANEL_SLOW_LIB = $(TOP_PANEL_VIEWS)/dpa_panel_slow.lib
TOP_PANEL_FAST_LIB = $(TOP_PANEL_VIEWS)/dpa_panel_fast.lib

# The source and view lists are prerequisites too, so that a stand-in rebuilds.
TOP_SOURCE_LIST := $(TOP_BUILD)/synth.sources
$(shell mkdir -p $(TOP_BUILD) && echo '$(TOP_SOURCES) $(TOP_PANEL_VIEWS)' | cmp -s - $(TOP_SOURCE_LIST) || echo '$(TOP_SOURCES) $(TOP_PANEL_VIEWS)' > $(TOP_SOURCE_LIST))
TOP_FLOW_SCRIPTS := $(wildcard flow/scripts/top_*.tcl) flow/scripts/scan_swap.tcl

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
  $(LAYOUT_FLOW_ARGS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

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
