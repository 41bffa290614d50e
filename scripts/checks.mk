# The project's own checks beside sign-off: four-state reset, reference fetch latency, scan
# shift and SLVT share. Each target runs its bad input first, which must fail, then the design.

include tools/checks.mk

FLOW_HOME ?= /opt/orfs/flow
PANEL_RESULTS ?= $(abspath build/dpa_panel/results/asap7/dpa_panel/base)
CHECKS_BUILD := $(abspath build)/checks
CHECK_RUN := scripts/check_run.sh

.PHONY: own-checks check-xprop check-fetch check-scan-panel check-slvt-panel check-flat
own-checks: check-xprop check-fetch check-scan-panel check-slvt-panel

# RTL of dpa_top with the macro models, package first
CHECK_RTL = rtl/common/dpa_pkg.sv \
  $(filter-out rtl/common/dpa_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/panel/*.sv rtl/top/*.sv))) \
  $(sort $(wildcard rtl/models/*.v))

# $(call check_rtl_list,FOLDER,BENCH,REPLACED_FILE): the file list, one file taken from FOLDER
check_rtl_list = mkdir -p $(1) && for file in $(abspath $(CHECK_RTL)) $(abspath $(2)); do \
  if [ "$$file" = "$(abspath $(3))" ]; then echo $(1)/$(notdir $(3)); else echo $$file; fi; \
  done > $(1)/files.f

# four-state reset of the RTL from power-up; the bad copy leaves scrub_done without reset
XPROP_BENCH = tests/xcheck/xcheck_tb.sv
XPROP_BAD_FILE = rtl/top/ref_store.sv
XPROP_BAD_PATCH = tests/cases/xprop_scrub_done_no_reset.patch

check-xprop: check-tools
	@rm -rf $(CHECKS_BUILD)/xprop $(CHECKS_BUILD)/xprop_bad
	@$(call check_rtl_list,$(CHECKS_BUILD)/xprop_bad,$(XPROP_BENCH),$(XPROP_BAD_FILE))
	@cp $(XPROP_BAD_FILE) $(CHECKS_BUILD)/xprop_bad/
	@patch --quiet --force --no-backup-if-mismatch $(CHECKS_BUILD)/xprop_bad/$(notdir $(XPROP_BAD_FILE)) < $(XPROP_BAD_PATCH) \
	  || { echo "FAIL  check-xprop: $(XPROP_BAD_PATCH) does not apply"; exit 1; }
	@$(CHECK_RUN) "check-xprop, bad input $(notdir $(XPROP_BAD_PATCH))" $(CHECKS_BUILD)/xprop_bad/sim.log \
	  --bad "pnlJ_ready unknown" -- $(call CHECK_SIMULATE,$(CHECKS_BUILD)/xprop_bad/files.f,xcheck_tb)
	@$(call check_rtl_list,$(CHECKS_BUILD)/xprop,$(XPROP_BENCH),)
	@$(CHECK_RUN) "check-xprop" $(CHECKS_BUILD)/xprop/sim.log \
	  -- $(call CHECK_SIMULATE,$(CHECKS_BUILD)/xprop/files.f,xcheck_tb)

# reference fetch latency of the RTL; the bad copy has four more crossbar register stages
FETCH_BENCH = tests/fetch/fetch_tb.sv
FETCH_BAD_FILE = rtl/top/ref_xbar.sv
FETCH_BAD_PATCH = tests/cases/fetch_xbar_stages.patch

check-fetch: check-tools
	@rm -rf $(CHECKS_BUILD)/fetch $(CHECKS_BUILD)/fetch_bad
	@$(call check_rtl_list,$(CHECKS_BUILD)/fetch_bad,$(FETCH_BENCH),$(FETCH_BAD_FILE))
	@cp $(FETCH_BAD_FILE) $(CHECKS_BUILD)/fetch_bad/
	@patch --quiet --force --no-backup-if-mismatch $(CHECKS_BUILD)/fetch_bad/$(notdir $(FETCH_BAD_FILE)) < $(FETCH_BAD_PATCH) \
	  || { echo "FAIL  check-fetch: $(FETCH_BAD_PATCH) does not apply"; exit 1; }
	@$(CHECK_RUN) "check-fetch, bad input $(notdir $(FETCH_BAD_PATCH))" $(CHECKS_BUILD)/fetch_bad/sim.log \
	  --bad "above the limit of 9" -- $(call CHECK_SIMULATE,$(CHECKS_BUILD)/fetch_bad/files.f,fetch_tb)
	@$(call check_rtl_list,$(CHECKS_BUILD)/fetch,$(FETCH_BENCH),)
	@$(CHECK_RUN) "check-fetch" $(CHECKS_BUILD)/fetch/sim.log \
	  -- $(call CHECK_SIMULATE,$(CHECKS_BUILD)/fetch/files.f,fetch_tb)

# Cell models for the netlist simulations: the kit's models, as they are for RVT and renamed
# for LVT and SLVT, written outside the repository.
CELL_MODEL_SOURCES = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
CELL_MODELS = $(CHECKS_BUILD)/cells

$(CELL_MODELS)/models.f: $(CELL_MODEL_SOURCES)
	@test -n "$(CELL_MODEL_SOURCES)" || { echo "FAIL  no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@rm -rf $(CELL_MODELS)
	@mkdir -p $(CELL_MODELS)
	@for vt in R L SL; do for file in $(CELL_MODEL_SOURCES); do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(CELL_MODELS)/$$(basename $$file .v)_$$vt.v; \
	  echo $(CELL_MODELS)/$$(basename $$file .v)_$$vt.v; done; done > $@.tmp
	@mv $@.tmp $@

# Scan shift through the eight chains of the placed partition, later of the routed one
# (SCAN_PANEL_NETLIST=.../6_final.v). The bad copy has one scan input tied low.
SCAN_PANEL_NETLIST ?= $(PANEL_RESULTS)/3_place.v
SCAN_BENCH = tests/scan/scan_tb.sv
SCAN_BAD_SED = tests/cases/scan_chain_cut.sed
SCAN_PANEL_MODELS = $(abspath rtl/models/fakeram_256x64.v)

# $(call scan_files,FOLDER,NETLISTS,MACRO_MODELS)
scan_files = cat $(CELL_MODELS)/models.f > $(1)/files.f && \
  for file in $(3) $(2) $(abspath $(SCAN_BENCH)); do echo $$file; done >> $(1)/files.f

check-scan-panel: check-tools $(CELL_MODELS)/models.f
	@test -f $(SCAN_PANEL_NETLIST) || { echo "FAIL  check-scan-panel: missing $(SCAN_PANEL_NETLIST)"; exit 1; }
	@rm -rf $(CHECKS_BUILD)/scan_panel $(CHECKS_BUILD)/scan_panel_bad
	@mkdir -p $(CHECKS_BUILD)/scan_panel $(CHECKS_BUILD)/scan_panel_bad
	@cp $(SCAN_PANEL_NETLIST) $(CHECKS_BUILD)/scan_panel/netlist.v
	@sed -f $(SCAN_BAD_SED) $(CHECKS_BUILD)/scan_panel/netlist.v > $(CHECKS_BUILD)/scan_panel_bad/netlist.v
	@! cmp -s $(CHECKS_BUILD)/scan_panel/netlist.v $(CHECKS_BUILD)/scan_panel_bad/netlist.v \
	  || { echo "FAIL  check-scan-panel: $(SCAN_BAD_SED) changed nothing"; exit 1; }
	@$(call scan_files,$(CHECKS_BUILD)/scan_panel_bad,$(CHECKS_BUILD)/scan_panel_bad/netlist.v,$(SCAN_PANEL_MODELS))
	@$(CHECK_RUN) "check-scan-panel, bad input $(notdir $(SCAN_BAD_SED))" $(CHECKS_BUILD)/scan_panel_bad/scan.log \
	  --bad "does not return scan_in" -- scripts/scan_check.sh $(CHECKS_BUILD)/scan_panel_bad \
	  --netlist $(CHECKS_BUILD)/scan_panel_bad/netlist.v --top dpa_panel --clock clk \
	  -- $(call CHECK_SIMULATE_NETLIST,$(CHECKS_BUILD)/scan_panel_bad/files.f,scan_tb,$(CHECKS_BUILD)/scan_panel_bad)
	@$(call scan_files,$(CHECKS_BUILD)/scan_panel,$(CHECKS_BUILD)/scan_panel/netlist.v,$(SCAN_PANEL_MODELS))
	@$(CHECK_RUN) "check-scan-panel ($(SCAN_PANEL_NETLIST))" $(CHECKS_BUILD)/scan_panel/scan.log \
	  -- scripts/scan_check.sh $(CHECKS_BUILD)/scan_panel \
	  --netlist $(CHECKS_BUILD)/scan_panel/netlist.v --top dpa_panel --clock clk \
	  -- $(call CHECK_SIMULATE_NETLIST,$(CHECKS_BUILD)/scan_panel/files.f,scan_tb,$(CHECKS_BUILD)/scan_panel)

# SLVT share of the partition's placed netlist (a DEF works as well)
SLVT_PANEL_DESIGN ?= $(PANEL_RESULTS)/3_place.v
SLVT_BAD_SED = tests/cases/slvt_heavy.sed

check-slvt-panel:
	@mkdir -p $(CHECKS_BUILD)/slvt_bad
	@sed -f $(SLVT_BAD_SED) $(SLVT_PANEL_DESIGN) > $(CHECKS_BUILD)/slvt_bad/netlist.v
	@$(CHECK_RUN) "check-slvt-panel, bad input $(notdir $(SLVT_BAD_SED))" $(CHECKS_BUILD)/slvt_bad/slvt.log \
	  --bad "above the limit of 25%" -- python3 scripts/slvt_share.py $(CHECKS_BUILD)/slvt_bad/netlist.v --top dpa_panel
	@$(CHECK_RUN) "check-slvt-panel ($(SLVT_PANEL_DESIGN))" $(CHECKS_BUILD)/slvt_panel/slvt.log \
	  -- python3 scripts/slvt_share.py $(SLVT_PANEL_DESIGN) --top dpa_panel

# Flat timing of the top with its four partitions, both modes at SS and FF, from the netlists and
# parasitics of the sign-off runs of both levels. The bad copy of the partition's parasitics
# lacks a tenth of its nets.
FLAT_TOP_DIR ?= $(abspath build/signoff/dpa_top)
FLAT_PANEL_DIR ?= $(abspath build/signoff/dpa_panel)
FLAT_BAD_SED = tests/cases/flat_spef_cut.sed
FLAT_RUNS = func:SS func:FF shift:SS shift:FF

# $(call flat_run,NAME,TOP_DIR,PANEL_DIR,MODE,CORNER,BAD_TEXT)
flat_run = FLAT_TOP_DIR=$(2) FLAT_PANEL_DIR=$(3) SIGNOFF_MODE=$(4) FLAT_CORNER=$(5) FLOW_HOME=$(FLOW_HOME) \
  FLAT_REPORT=$(CHECKS_BUILD)/$(1)/$(4)_$(5).tsv \
  $(CHECK_RUN) "check-flat $(4) $(5)$(if $(6),$(comma) bad input $(notdir $(FLAT_BAD_SED)))" $(CHECKS_BUILD)/$(1)/$(4)_$(5).log \
  $(if $(6),--bad "$(6)") -- $(CHECK_TIME) $(abspath scripts/flat_timing.tcl)

check-flat:
	@rm -rf $(CHECKS_BUILD)/flat $(CHECKS_BUILD)/flat_bad
	@mkdir -p $(CHECKS_BUILD)/flat $(CHECKS_BUILD)/flat_bad/panel/layout $(CHECKS_BUILD)/flat_bad/panel/parasitics
	@test -f $(FLAT_PANEL_DIR)/parasitics/SS.spef || { echo "FAIL  check-flat: missing $(FLAT_PANEL_DIR)/parasitics/SS.spef"; exit 1; }
	@cp $(FLAT_PANEL_DIR)/layout/final.v $(CHECKS_BUILD)/flat_bad/panel/layout/
	@sed -f $(FLAT_BAD_SED) $(FLAT_PANEL_DIR)/parasitics/SS.spef > $(CHECKS_BUILD)/flat_bad/panel/parasitics/SS.spef
	@$(call flat_run,flat_bad,$(FLAT_TOP_DIR),$(CHECKS_BUILD)/flat_bad/panel,func,SS,drivers with loads have no parasitics)
	@status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  $(call flat_run,flat,$(FLAT_TOP_DIR),$(FLAT_PANEL_DIR),$${mode},$${corner},) || status=1; \
	done; exit $$status
