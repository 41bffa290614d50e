# Tool command lines of the flow; the rules that use them are in flow/flow.mk

SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# synthesis of the partition: settings reach the script through the environment
SYNTHESIS_PANEL = $(SYNTHESIS_EXE) $(TOOLS_DIR)/synth_panel.tcl
SYNTHESIS_REFERENCE = $(SYNTHESIS_EXE) ref

# summary lines of a synthesis log: cells, area and the clock estimate
SYNTHESIS_SUMMARY = grep -E "FLOW-04[0-2]"

# layout: the stock flow with the layout tool in place of OpenROAD
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_EXE) HOLD_REPAIR_ARGS=-hold_missed_only

# The layout tool's tree builder spends skew on timing unless its own option
# bounds it; the bound is the design's CLOCK_SKEW_LIMIT. Its own arguments
# replace the flow's, so the design's CTS_CLUSTER_SIZE is passed here as well.
PANEL_LAYOUT_ARGS = CTS_ARGS='-max_skew $$(CLOCK_SKEW_LIMIT)$$(if $$(CTS_CLUSTER_SIZE), -sink_clustering_size $$(CTS_CLUSTER_SIZE))'

# equivalence of the synthesized netlist against the RTL
EQUIVALENCE_JOB_TEMPLATE = $(TOOLS_DIR)/eqcheck_panel.yaml.in
EQUIVALENCE = $(EQUIVALENCE_EXE) --config

# Equivalence of the RTL against the last netlist of the placement (scan stitched,
# scan_en held low, scan outputs taken off both sides) or, with
# EQUIVALENCE_NETLIST=synth, against the synthesized netlist. The checker refuses
# paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
EQUIVALENCE_NETLIST ?= place
EQUIVALENCE_DIR = $(realpath $(PANEL_BUILD))/equivalence_$(EQUIVALENCE_NETLIST)
EQUIVALENCE_LIBERTY = $(subst $(eval) ,$(comma) ,$(foreach lib,$(PANEL_SLOW_LIBS),'$(lib)'))
comma := ,

.PHONY: equiv-panel
equiv-panel: $(if $(filter synth,$(EQUIVALENCE_NETLIST)),$(PANEL_NETLIST),$(PANEL_BUILD)/place.done)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	cp -r $(PANEL_BUILD)/synth/equivalence/stages $(PANEL_BUILD)/synth/equivalence/hints $(EQUIVALENCE_DIR)/in/
ifeq ($(EQUIVALENCE_NETLIST),synth)
	$(SYNTHESIS_REFERENCE) --top dpa_panel $(foreach lib,$(PANEL_SLOW_LIBS),--lib $(lib)) \
	  -o $(EQUIVALENCE_DIR)/in/reference.v --findings $(EQUIVALENCE_DIR)/in/reference.found \
	  $(PANEL_SOURCES) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	cp $(PANEL_NETLIST) $(EQUIVALENCE_DIR)/in/netlist.v
	sed -e 's|@LIBERTY@|$(EQUIVALENCE_LIBERTY)|' -e 's|@CONSTANTS@||' -e 's|@THREADS@|$(FLOW_THREADS)|' \
	  $(EQUIVALENCE_JOB_TEMPLATE) > $(EQUIVALENCE_DIR)/job.yaml
else
	$(SYNTHESIS_REFERENCE) --top dpa_panel $(foreach lib,$(PANEL_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIVALENCE_DIR)/in/reference.v --findings $(EQUIVALENCE_DIR)/in/reference.found \
	  $(PANEL_SOURCES) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	sed -e '/^module dpa_panel/,/);/{/^ *scan_out,$$/d}' -e 's|^ *output \[7:0\] scan_out;| wire [7:0] scan_out;|' \
	  $(PANEL_RESULTS)/3_place.v > $(EQUIVALENCE_DIR)/in/netlist.v
	sed -e 's|@LIBERTY@|$(EQUIVALENCE_LIBERTY)|' -e 's|@CONSTANTS@|constants: {scan_en: 0}|' -e 's|@THREADS@|$(FLOW_THREADS)|' \
	  $(EQUIVALENCE_JOB_TEMPLATE) > $(EQUIVALENCE_DIR)/job.yaml
endif
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(EQUIVALENCE_DIR)/run.log; exit $$status

# every tool the flow calls must be installed
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTHESIS_EXE) $(LAYOUT_EXE) $(EQUIVALENCE_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# pictures of layouts: OpenROAD's own viewer, without a display
LAYOUT_IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
