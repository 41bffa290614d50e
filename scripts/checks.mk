# The project's own checks beside sign-off: four-state reset, reference fetch latency and words,
# scan shift, SLVT share, the top's floorplan, the partition port budgets and the hold buffer count.
# Each target runs its bad input first, which must fail, then the design.

include tools/checks.mk

FLOW_HOME ?= /opt/orfs/flow
PANEL_RESULTS ?= $(abspath build/dpa_panel/results/asap7/dpa_panel/base)
CHECKS_BUILD := $(abspath build)/checks
CHECK_RUN := scripts/check_run.sh

.PHONY: own-checks check-xprop check-fetch check-scan-panel check-slvt-panel check-flat \
  check-floorplan-top check-slvt-top check-scan-top check-port-budgets check-model \
  check-hold-buffers check-hold-cells
own-checks: check-xprop check-fetch check-scan-panel check-slvt-panel \
  check-floorplan-top check-slvt-top check-scan-top check-port-budgets check-model \
  check-hold-buffers

# RTL of dpa_top with the macro models, package first
CHECK_RTL = rtl/common/dpa_pkg.sv \
  $(filter-out rtl/common/dpa_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/panel/*.sv rtl/top/*.sv))) \
  $(sort $(wildcard rtl/models/*.v))

# $(call check_rtl_list,FOLDER,BENCH,REPLACED_FILE): the file list, one file taken from FOLDER
check_rtl_list = mkdir -p $(1) && for file in $(abspath $(CHECK_RTL)) $(abspath $(2)); do \
  if [ "$$file" = "$(abspath $(3))" ]; then echo $(1)/$(notdir $(3)); else echo $$file; fi; \
  done > $(1)/files.f

# tracker counters of the model at their 16-bit limit; the bad copy saturates them
CHECK_MODEL_SOURCE ?= .
MODEL_BAD_SED = tests/cases/model_counters_saturate.sed

check-model:
	@rm -rf $(CHECKS_BUILD)/model_bad
	@mkdir -p $(CHECKS_BUILD)/model_bad/rtl/common
	@cp -r $(CHECK_MODEL_SOURCE)/model $(CHECKS_BUILD)/model_bad/
	@cp $(CHECK_MODEL_SOURCE)/rtl/common/dpa_pkg.sv $(CHECKS_BUILD)/model_bad/rtl/common/
	@sed -i -f $(MODEL_BAD_SED) $(CHECKS_BUILD)/model_bad/model/dpa_model.py
	@! cmp -s $(CHECK_MODEL_SOURCE)/model/dpa_model.py $(CHECKS_BUILD)/model_bad/model/dpa_model.py \
	  || { echo "FAIL  check-model: $(MODEL_BAD_SED) changed nothing"; exit 1; }
	@$(CHECK_RUN) "check-model, bad input $(notdir $(MODEL_BAD_SED))" $(CHECKS_BUILD)/model_bad/check.log \
	  --bad "TRK_OVERRUNS after 65,536 overruns reads 0xffff" -- \
	  python3 tests/model/counters.py --model $(CHECKS_BUILD)/model_bad/model
	@$(CHECK_RUN) "check-model" $(CHECKS_BUILD)/model/check.log \
	  -- python3 tests/model/counters.py --model $(CHECK_MODEL_SOURCE)/model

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

# Reference fetch of the RTL, its latency and the words at the partition pins. One bad copy has
# four more crossbar register stages, the other drives the station's partition pins 255:216
# from the response word.
FETCH_BENCH = tests/fetch/fetch_tb.sv
FETCH_BAD_FILE = rtl/top/ref_xbar.sv
FETCH_BAD_PATCH = tests/cases/fetch_xbar_stages.patch
FETCH_PINS_BAD_FILE = rtl/top/panel_station.sv
FETCH_PINS_BAD_PATCH = tests/cases/fetch_station_upper_pins.patch

check-fetch: check-tools
	@rm -rf $(CHECKS_BUILD)/fetch $(CHECKS_BUILD)/fetch_bad $(CHECKS_BUILD)/fetch_pins_bad
	@$(call check_rtl_list,$(CHECKS_BUILD)/fetch_bad,$(FETCH_BENCH),$(FETCH_BAD_FILE))
	@cp $(FETCH_BAD_FILE) $(CHECKS_BUILD)/fetch_bad/
	@patch --quiet --force --no-backup-if-mismatch --fuzz=0 $(CHECKS_BUILD)/fetch_bad/$(notdir $(FETCH_BAD_FILE)) < $(FETCH_BAD_PATCH) \
	  || { echo "FAIL  check-fetch: $(FETCH_BAD_PATCH) does not apply"; exit 1; }
	@$(CHECK_RUN) "check-fetch, bad input $(notdir $(FETCH_BAD_PATCH))" $(CHECKS_BUILD)/fetch_bad/sim.log \
	  --bad "above the limit of 9" -- $(call CHECK_SIMULATE,$(CHECKS_BUILD)/fetch_bad/files.f,fetch_tb)
	@$(call check_rtl_list,$(CHECKS_BUILD)/fetch_pins_bad,$(FETCH_BENCH),$(FETCH_PINS_BAD_FILE))
	@cp $(FETCH_PINS_BAD_FILE) $(CHECKS_BUILD)/fetch_pins_bad/
	@patch --quiet --force --no-backup-if-mismatch --fuzz=0 $(CHECKS_BUILD)/fetch_pins_bad/$(notdir $(FETCH_PINS_BAD_FILE)) < $(FETCH_PINS_BAD_PATCH) \
	  || { echo "FAIL  check-fetch: $(FETCH_PINS_BAD_PATCH) does not apply"; exit 1; }
	@$(CHECK_RUN) "check-fetch, bad input $(notdir $(FETCH_PINS_BAD_PATCH))" $(CHECKS_BUILD)/fetch_pins_bad/sim.log \
	  --bad "ref_rsp_data[255:216] not 0" -- $(call CHECK_SIMULATE,$(CHECKS_BUILD)/fetch_pins_bad/files.f,fetch_tb)
	@$(call check_rtl_list,$(CHECKS_BUILD)/fetch,$(FETCH_BENCH),)
	@$(CHECK_RUN) "check-fetch" $(CHECKS_BUILD)/fetch/sim.log \
	  -- $(call CHECK_SIMULATE,$(CHECKS_BUILD)/fetch/files.f,fetch_tb)

# Bad inputs of the testbench's sections, listed in tests/cases/bench_bad_inputs.txt. Each
# line's patch goes onto a copy of rtl/, or of the ECO build's rtl/ for an eco: line, and its
# run must end in BENCH FAIL and print the line's text. Then every run named there must end in
# BENCH PASS on the sources as they are. own-checks takes the frozen lines, own-checks-eco the
# eco: lines, and the target on its own takes both.
BENCH_RULES_TABLE = tests/cases/bench_bad_inputs.txt
BENCH_RULES_ECO_SOURCE = $(abspath $(or $(ECO_COPY),build/eco/src))
BENCH_RULES_DIR = $(CHECKS_BUILD)/bench_rules

.PHONY: check-bench-rules
own-checks: check-bench-rules
own-checks: BENCH_RULES_LINES ?= frozen
own-checks-eco: export BENCH_RULES_LINES = eco

# $(call bench_rules_files,FOLDER,RTL_ROOT,BENCH_ROOT): package first, macro models last
bench_rules_files = { echo $(2)/rtl/common/dpa_pkg.sv; \
  ls $(2)/rtl/common/*.sv $(2)/rtl/panel/*.sv $(2)/rtl/top/*.sv | grep -v '/dpa_pkg\.sv$$' | sort; \
  ls $(2)/rtl/models/*.v | sort; echo $(3)/tb/dpa_tb.sv; } > $(1)/files.f

# The bench prints BENCH PASS or BENCH FAIL as its last line, which becomes CHECK PASS or
# CHECK FAIL here. Any other ending prints neither, so a bad input that crashes does not count
# as caught. Arguments: the file list and the run.
BENCH_RULES_SIM = log=$${1%/*}/sim.log; \
  $(call CHECK_SIMULATE,$$1,dpa_tb) +test=$$2 > $$log 2>&1; status=$$?; cat $$log; \
  last=$$(grep -v "^[[:space:]]*$$" $$log | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ]; then echo "CHECK PASS"; \
  elif [ "$$last" = "BENCH FAIL" ]; then echo "CHECK FAIL: run $$2 ended in BENCH FAIL"; exit 1; \
  else echo "run $$2 ended in neither BENCH PASS nor BENCH FAIL (simulator exit $$status)"; exit 2; fi

check-bench-rules: check-tools
	@test -f $(BENCH_RULES_TABLE) || { echo "FAIL  check-bench-rules: missing $(BENCH_RULES_TABLE)"; exit 1; }
	@rm -rf $(BENCH_RULES_DIR)
	@mkdir -p $(BENCH_RULES_DIR)
	@if [ "$(or $(BENCH_RULES_LINES),all)" != frozen ] && grep -q '^[^#]*[[:space:]]eco:' $(BENCH_RULES_TABLE); then \
	  $(MAKE) --no-print-directory eco-src || { echo "FAIL  check-bench-rules: make eco-src failed"; exit 1; }; fi
	@status=0; count=0; number=0; : > $(BENCH_RULES_DIR)/runs.txt; \
	while IFS= read -r line || [ -n "$$line" ]; do \
	  number=$$((number + 1)); \
	  case "$$line" in ''|'#'*) continue;; esac; \
	  patch_file=$$(echo "$$line" | awk '{print $$1}'); \
	  run=$$(echo "$$line" | awk '{print $$2}'); \
	  text=$$(echo "$$line" | sed -E 's/^[[:space:]]*[^[:space:]]+[[:space:]]+[^[:space:]]+[[:space:]]*//; s/[[:space:]]+$$//'); \
	  if [ -z "$$run" ] || [ -z "$$text" ]; then \
	    echo "FAIL  check-bench-rules: line $$number of $(BENCH_RULES_TABLE) does not read PATCH_FILE RUN EXPECTED_TEXT"; \
	    status=1; continue; fi; \
	  case "$$run" in \
	    eco:*) build=eco; run=$${run#eco:}; source=$(BENCH_RULES_ECO_SOURCE);; \
	    *) build=frozen; source=$(CURDIR);; \
	  esac; \
	  case "$(or $(BENCH_RULES_LINES),all)" in all|$$build) ;; *) continue;; esac; \
	  count=$$((count + 1)); \
	  if [ ! -f tests/cases/$$patch_file ] || [ ! -f tests/cases/$$run/commands.hex ]; then \
	    echo "FAIL  check-bench-rules: line $$number names a missing patch or run ($$patch_file, $$run)"; \
	    status=1; continue; fi; \
	  folder=$(BENCH_RULES_DIR)/bad_$$number; \
	  mkdir -p $$folder; \
	  cp -r $$source/rtl $$folder/rtl; \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -d $$folder \
	      -i $(CURDIR)/tests/cases/$$patch_file; then \
	    echo "FAIL  check-bench-rules: tests/cases/$$patch_file does not apply to $$source/rtl"; \
	    status=1; continue; fi; \
	  $(call bench_rules_files,$$folder,$$folder,$$source); \
	  $(CHECK_RUN) "check-bench-rules, bad input $$patch_file ($$build run $$run)" $$folder/bench.log \
	    --bad "$$text" -- sh -c '$(BENCH_RULES_SIM)' sh $$folder/files.f $$run || status=1; \
	  echo "$$build $$run $$source" >> $(BENCH_RULES_DIR)/runs.txt; \
	done < $(BENCH_RULES_TABLE); \
	if [ $$count -eq 0 ]; then \
	  echo "FAIL  check-bench-rules: no $(or $(BENCH_RULES_LINES),all) line in $(BENCH_RULES_TABLE)"; exit 1; fi; \
	sort -u $(BENCH_RULES_DIR)/runs.txt | { failed=0; while read -r build run source; do \
	  folder=$(BENCH_RULES_DIR)/$${build}_$$run; \
	  mkdir -p $$folder; \
	  $(call bench_rules_files,$$folder,$$source,$$source); \
	  $(CHECK_RUN) "check-bench-rules ($$build run $$run)" $$folder/bench.log \
	    -- sh -c '$(BENCH_RULES_SIM)' sh $$folder/files.f $$run || failed=1; \
	done; exit $$failed; } || status=1; \
	exit $$status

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

# Scan shift through the eight chains of the placed partition. make signoff passes the final
# netlist instead, whose chains were reordered by clock leaf after the tree. The bad copy has
# one scan input tied low.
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

# SLVT share of the partition's placed netlist, or of its final one in make signoff (a DEF
# works as well)
SLVT_PANEL_DESIGN ?= $(PANEL_RESULTS)/3_place.v
SLVT_BAD_SED = tests/cases/slvt_heavy.sed

check-slvt-panel:
	@test -f $(SLVT_PANEL_DESIGN) || { echo "FAIL  check-slvt-panel: missing $(SLVT_PANEL_DESIGN)"; exit 1; }
	@rm -rf $(CHECKS_BUILD)/slvt_bad $(CHECKS_BUILD)/slvt_panel
	@mkdir -p $(CHECKS_BUILD)/slvt_bad
	@sed -f $(SLVT_BAD_SED) $(SLVT_PANEL_DESIGN) > $(CHECKS_BUILD)/slvt_bad/netlist.v
	@$(CHECK_RUN) "check-slvt-panel, bad input $(notdir $(SLVT_BAD_SED))" $(CHECKS_BUILD)/slvt_bad/slvt.log \
	  --bad "above the limit of 25%" -- python3 scripts/slvt_share.py $(CHECKS_BUILD)/slvt_bad/netlist.v --top dpa_panel
	@$(CHECK_RUN) "check-slvt-panel ($(SLVT_PANEL_DESIGN))" $(CHECKS_BUILD)/slvt_panel/slvt.log \
	  -- python3 scripts/slvt_share.py $(SLVT_PANEL_DESIGN) --top dpa_panel

# SLVT share of the routed top's own netlist; the partitions are counted apart
SLVT_TOP_DESIGN ?= $(abspath build/dpa_top/final/dpa_top.v)

check-slvt-top:
	@test -f $(SLVT_TOP_DESIGN) || { echo "FAIL  check-slvt-top: missing $(SLVT_TOP_DESIGN)"; exit 1; }
	@rm -rf $(CHECKS_BUILD)/slvt_top $(CHECKS_BUILD)/slvt_top_bad
	@mkdir -p $(CHECKS_BUILD)/slvt_top_bad
	@sed -f $(SLVT_BAD_SED) $(SLVT_TOP_DESIGN) > $(CHECKS_BUILD)/slvt_top_bad/netlist.v
	@$(CHECK_RUN) "check-slvt-top, bad input $(notdir $(SLVT_BAD_SED))" $(CHECKS_BUILD)/slvt_top_bad/slvt.log \
	  --bad "above the limit of 25%" -- python3 scripts/slvt_share.py $(CHECKS_BUILD)/slvt_top_bad/netlist.v --top dpa_top
	@$(CHECK_RUN) "check-slvt-top ($(SLVT_TOP_DESIGN))" $(CHECKS_BUILD)/slvt_top/slvt.log \
	  -- python3 scripts/slvt_share.py $(SLVT_TOP_DESIGN) --top dpa_top

# Floorplan of the routed top against its targets, with the partition's utilization from the
# partition's own DEF. One bad copy has u_panel2 moved out of the partition row, another an
# M7 wire on a reserved track. Two more give the partition's DEF and configuration another
# outline, one sized at 50% (below the band for any cell area within the goals) and one too small
# for its cells (above it).
FLOORPLAN_TOP_DEF ?= $(abspath build/dpa_top/final/dpa_top.def)
FLOORPLAN_PANEL_DEF ?= $(abspath build/dpa_panel/final/dpa_panel.def)
FLOORPLAN_PANEL_LEF ?= $(abspath build/dpa_top/panel/dpa_panel.lef)
FLOORPLAN_PANEL_CONFIG = flow/dpa_panel/config.mk
FLOORPLAN_MOVED_SED = tests/cases/top_floorplan_moved_panel.sed
FLOORPLAN_M7_SED = tests/cases/top_floorplan_m7_crossed.sed
FLOORPLAN_LOW_OUTLINE_SED = tests/cases/floorplan_outline_low.sed
FLOORPLAN_OVERFULL_SED = tests/cases/floorplan_outline_overfull.sed
FLOORPLAN_FOLDERS = $(addprefix $(CHECKS_BUILD)/,floorplan_top floorplan_top_moved floorplan_top_m7 \
  floorplan_top_low_outline floorplan_top_overfull)

# $(call floorplan_top,NAME,DEF,FOLDER,BAD_TEXT[,PANEL_DEF,PANEL_CONFIG])
floorplan_top = $(CHECK_RUN) "$(1)" $(3)/floorplan.log $(if $(4),--bad "$(4)") \
  -- python3 scripts/check_top_floorplan.py --def $(2) --routed --config flow/dpa_top/config.mk \
  --platform $(FLOW_HOME)/platforms/asap7 --panel-lef $(FLOORPLAN_PANEL_LEF) \
  --panel-def $(or $(5),$(FLOORPLAN_PANEL_DEF)) --panel-config $(or $(6),$(FLOORPLAN_PANEL_CONFIG))

check-floorplan-top:
	@test -f $(FLOORPLAN_TOP_DEF) || { echo "FAIL  check-floorplan-top: missing $(FLOORPLAN_TOP_DEF)"; exit 1; }
	@test -f $(FLOORPLAN_PANEL_DEF) || { echo "FAIL  check-floorplan-top: missing $(FLOORPLAN_PANEL_DEF)"; exit 1; }
	@rm -rf $(FLOORPLAN_FOLDERS)
	@mkdir -p $(FLOORPLAN_FOLDERS)
	@sed -f $(FLOORPLAN_MOVED_SED) $(FLOORPLAN_TOP_DEF) > $(CHECKS_BUILD)/floorplan_top_moved/top.def
	@sed -f $(FLOORPLAN_M7_SED) $(FLOORPLAN_TOP_DEF) > $(CHECKS_BUILD)/floorplan_top_m7/top.def
	@for bad in moved m7; do ! cmp -s $(FLOORPLAN_TOP_DEF) $(CHECKS_BUILD)/floorplan_top_$$bad/top.def \
	  || { echo "FAIL  check-floorplan-top: the bad input $$bad changed nothing"; exit 1; }; done
	@for pair in low_outline:$(FLOORPLAN_LOW_OUTLINE_SED) overfull:$(FLOORPLAN_OVERFULL_SED); do \
	  folder=$(CHECKS_BUILD)/floorplan_top_$${pair%%:*}; \
	  sed -f $${pair#*:} $(FLOORPLAN_PANEL_DEF) > $$folder/panel.def || exit 1; \
	  sed -f $${pair#*:} $(FLOORPLAN_PANEL_CONFIG) > $$folder/config.mk || exit 1; \
	  if cmp -s $(FLOORPLAN_PANEL_DEF) $$folder/panel.def || cmp -s $(FLOORPLAN_PANEL_CONFIG) $$folder/config.mk; then \
	    echo "FAIL  check-floorplan-top: the bad input $${pair%%:*} left the partition's DEF or configuration unchanged"; exit 1; fi; \
	done
	@$(call floorplan_top,check-floorplan-top$(comma) bad input $(notdir $(FLOORPLAN_MOVED_SED)),$(CHECKS_BUILD)/floorplan_top_moved/top.def,$(CHECKS_BUILD)/floorplan_top_moved,u_panel2 is not in the row along the south edge)
	@$(call floorplan_top,check-floorplan-top$(comma) bad input $(notdir $(FLOORPLAN_M7_SED)),$(CHECKS_BUILD)/floorplan_top_m7/top.def,$(CHECKS_BUILD)/floorplan_top_m7,reserved M7 tracks carry shapes of the top)
	@$(call floorplan_top,check-floorplan-top$(comma) bad input $(notdir $(FLOORPLAN_LOW_OUTLINE_SED)),$(FLOORPLAN_TOP_DEF),$(CHECKS_BUILD)/floorplan_top_low_outline,is below 54 - 2%,$(CHECKS_BUILD)/floorplan_top_low_outline/panel.def,$(CHECKS_BUILD)/floorplan_top_low_outline/config.mk)
	@$(call floorplan_top,check-floorplan-top$(comma) bad input $(notdir $(FLOORPLAN_OVERFULL_SED)),$(FLOORPLAN_TOP_DEF),$(CHECKS_BUILD)/floorplan_top_overfull,is above 54 + 2%,$(CHECKS_BUILD)/floorplan_top_overfull/panel.def,$(CHECKS_BUILD)/floorplan_top_overfull/config.mk)
	@$(call floorplan_top,check-floorplan-top ($(FLOORPLAN_TOP_DEF)),$(FLOORPLAN_TOP_DEF),$(CHECKS_BUILD)/floorplan_top,)

# Scan shift through the eight chains of the routed top and its four routed partitions, as one
# flat netlist. The reset synchronizers keep their asynchronous flops, which have no scan twin,
# off the chains. The bad copy cuts chain 3 at the lockup latch in front of u_panel2.
SCAN_TOP_NETLIST ?= $(abspath build/dpa_top/final/dpa_top.v)
SCAN_TOP_PANEL_NETLIST ?= $(abspath build/dpa_panel/final/dpa_panel.v)
SCAN_TOP_BAD_SED = tests/cases/scan_top_lockup_cut.sed
SCAN_TOP_MODELS = $(abspath $(addprefix rtl/models/,fakeram_256x64.v fakeram7_256x256.v fakeram_32x46.v))
SCAN_TOP_TRACE = --top dpa_top --clock clk --clock s_axi_aclk --high test_mode \
  --off-chain 'u_reset_ctrl\.u_(core|axi)_sync\.'

# $(call scan_top_run,NAME,FOLDER,BAD_TEXT)
scan_top_run = $(call scan_files,$(2),$(SCAN_TOP_PANEL_NETLIST) $(2)/netlist.v,$(SCAN_TOP_MODELS)) && \
  $(CHECK_RUN) "$(1)" $(2)/scan.log $(if $(3),--bad "$(3)") -- scripts/scan_check.sh $(2) \
  --netlist $(2)/netlist.v --netlist $(SCAN_TOP_PANEL_NETLIST) $(SCAN_TOP_TRACE) \
  -- $(call CHECK_SIMULATE_NETLIST,$(2)/files.f,scan_tb,$(2))

check-scan-top: check-tools $(CELL_MODELS)/models.f
	@for file in $(SCAN_TOP_NETLIST) $(SCAN_TOP_PANEL_NETLIST); do \
	  test -f $$file || { echo "FAIL  check-scan-top: missing $$file"; exit 1; }; done
	@rm -rf $(CHECKS_BUILD)/scan_top $(CHECKS_BUILD)/scan_top_bad
	@mkdir -p $(CHECKS_BUILD)/scan_top $(CHECKS_BUILD)/scan_top_bad
	@cp $(SCAN_TOP_NETLIST) $(CHECKS_BUILD)/scan_top/netlist.v
	@sed -f $(SCAN_TOP_BAD_SED) $(CHECKS_BUILD)/scan_top/netlist.v > $(CHECKS_BUILD)/scan_top_bad/netlist.v
	@! cmp -s $(CHECKS_BUILD)/scan_top/netlist.v $(CHECKS_BUILD)/scan_top_bad/netlist.v \
	  || { echo "FAIL  check-scan-top: $(SCAN_TOP_BAD_SED) changed nothing"; exit 1; }
	@$(call scan_top_run,check-scan-top$(comma) bad input $(notdir $(SCAN_TOP_BAD_SED)),$(CHECKS_BUILD)/scan_top_bad,does not return scan_in)
	@$(call scan_top_run,check-scan-top ($(SCAN_TOP_NETLIST)),$(CHECKS_BUILD)/scan_top,)

# Partition port budgets against the routed top in func at SS: first the partition's mean
# clock arrival and its budgets, then the part of every partition pin that lies in the top.
# The bad copy of the partition's constraints cuts the budget to 15% of the period.
BUDGET_TOP_DIR ?= $(abspath build/dpa_top/final)
BUDGET_PANEL_DIR ?= $(abspath build/dpa_panel)
BUDGET_BAD_SED = tests/cases/port_budget_tight.sed

# $(call budget_run,NAME,FOLDER,STEP,PANEL_SDC,BAD_TEXT)
budget_run = BUDGET_STEP=$(3) BUDGET_DIR=$(2) FLOW_HOME=$(FLOW_HOME) \
  BUDGET_PANEL_NETLIST=$(BUDGET_PANEL_DIR)/final/dpa_panel.v BUDGET_PANEL_SPEF=$(BUDGET_PANEL_DIR)/views/dpa_panel_SS.spef \
  BUDGET_PANEL_LIB=$(BUDGET_PANEL_DIR)/views/dpa_panel_SS.lib BUDGET_PANEL_SDC=$(4) \
  BUDGET_TOP_NETLIST=$(BUDGET_TOP_DIR)/dpa_top.v BUDGET_TOP_SPEF=$(BUDGET_TOP_DIR)/dpa_top.spef \
  BUDGET_TOP_SDC=$(abspath constraints/dpa_top.sdc) \
  $(CHECK_RUN) "$(1)" $(2)/$(3).log $(if $(5),--bad "$(5)") -- $(CHECK_TIME) $(abspath scripts/port_budgets.tcl)

check-port-budgets:
	@rm -rf $(CHECKS_BUILD)/port_budgets $(CHECKS_BUILD)/port_budgets_bad
	@mkdir -p $(CHECKS_BUILD)/port_budgets $(CHECKS_BUILD)/port_budgets_bad
	@sed -f $(BUDGET_BAD_SED) constraints/dpa_panel.sdc > $(CHECKS_BUILD)/port_budgets_bad/dpa_panel.sdc
	@! cmp -s constraints/dpa_panel.sdc $(CHECKS_BUILD)/port_budgets_bad/dpa_panel.sdc \
	  || { echo "FAIL  check-port-budgets: $(BUDGET_BAD_SED) changed nothing"; exit 1; }
	@$(call budget_run,check-port-budgets partition$(comma) bad input $(notdir $(BUDGET_BAD_SED)),$(CHECKS_BUILD)/port_budgets_bad,panel,$(CHECKS_BUILD)/port_budgets_bad/dpa_panel.sdc,)
	@$(call budget_run,check-port-budgets$(comma) bad input $(notdir $(BUDGET_BAD_SED)),$(CHECKS_BUILD)/port_budgets_bad,top,,against a budget of 135.6 ps)
	@$(call budget_run,check-port-budgets partition,$(CHECKS_BUILD)/port_budgets,panel,$(abspath constraints/dpa_panel.sdc),)
	@$(call budget_run,check-port-budgets,$(CHECKS_BUILD)/port_budgets,top,,)

# Flat timing of the top with its four partitions, both modes at SS and FF, from the netlists and
# parasitics of the sign-off runs of both levels, every path judged, port paths included. The
# sign-off's worst input paths must read alike flat. One bad copy of the partition's parasitics
# lacks a tenth of its nets, and one bad copy of the top's constraints holds the inputs longer.
FLAT_TOP_DIR ?= $(abspath build/signoff/dpa_top)
FLAT_PANEL_DIR ?= $(abspath build/signoff/dpa_panel)
FLAT_SDC ?= $(abspath constraints/dpa_top.sdc)

# The sign-off's timer takes the lockup latches into the mean clock arrival and the flat timer
# leaves them out, which moves the reference of axi_clk by 4 ps at SS, so the inputs may differ
# by up to 5 ps.
FLAT_PORT_AGREEMENT ?= 5
FLAT_BAD_SED = tests/cases/flat_spef_cut.sed
FLAT_BAD_SDC_SED = tests/cases/flat_input_hold_budget.sed
FLAT_RUNS = func:SS func:FF shift:SS shift:FF

# $(call flat_run,NAME,TOP_DIR,PANEL_DIR,MODE,CORNER,SDC,BAD_INPUT,BAD_TEXT)
flat_run = FLAT_TOP_DIR=$(2) FLAT_PANEL_DIR=$(3) SIGNOFF_MODE=$(4) FLAT_CORNER=$(5) FLAT_SDC=$(6) \
  FLAT_PORT_AGREEMENT=$(FLAT_PORT_AGREEMENT) FLOW_HOME=$(FLOW_HOME) FLAT_REPORT=$(CHECKS_BUILD)/$(1)/$(4)_$(5).tsv \
  $(CHECK_RUN) "check-flat $(4) $(5)$(if $(7),$(comma) bad input $(notdir $(7)))" $(CHECKS_BUILD)/$(1)/$(4)_$(5).log \
  $(if $(8),--bad "$(8)") -- $(CHECK_TIME) $(abspath scripts/flat_timing.tcl)

check-flat:
	@rm -rf $(CHECKS_BUILD)/flat $(CHECKS_BUILD)/flat_bad $(CHECKS_BUILD)/flat_sdc_bad
	@mkdir -p $(CHECKS_BUILD)/flat $(CHECKS_BUILD)/flat_bad/panel/layout $(CHECKS_BUILD)/flat_bad/panel/parasitics \
	  $(CHECKS_BUILD)/flat_sdc_bad
	@test -f $(FLAT_PANEL_DIR)/parasitics/SS.spef || { echo "FAIL  check-flat: missing $(FLAT_PANEL_DIR)/parasitics/SS.spef"; exit 1; }
	@cp $(FLAT_PANEL_DIR)/layout/final.v $(CHECKS_BUILD)/flat_bad/panel/layout/
	@sed -f $(FLAT_BAD_SED) $(FLAT_PANEL_DIR)/parasitics/SS.spef > $(CHECKS_BUILD)/flat_bad/panel/parasitics/SS.spef
	@sed -f $(FLAT_BAD_SDC_SED) $(FLAT_SDC) > $(CHECKS_BUILD)/flat_sdc_bad/dpa_top.sdc
	@! cmp -s $(FLAT_SDC) $(CHECKS_BUILD)/flat_sdc_bad/dpa_top.sdc \
	  || { echo "FAIL  check-flat: $(FLAT_BAD_SDC_SED) changed nothing"; exit 1; }
	@$(call flat_run,flat_bad,$(FLAT_TOP_DIR),$(CHECKS_BUILD)/flat_bad/panel,func,SS,$(FLAT_SDC),$(FLAT_BAD_SED),drivers with loads have no parasitics)
	@$(call flat_run,flat_sdc_bad,$(FLAT_TOP_DIR),$(FLAT_PANEL_DIR),func,FF,$(CHECKS_BUILD)/flat_sdc_bad/dpa_top.sdc,$(FLAT_BAD_SDC_SED),ps in the top's sign-off)
	@status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  $(call flat_run,flat,$(FLAT_TOP_DIR),$(FLAT_PANEL_DIR),$${mode},$${corner},$(FLAT_SDC),,) || status=1; \
	done; exit $$status

# Hold buffers of the final layouts of both levels. Release 1.0.1 has 2,462 in dpa_panel and
# 6,169 in dpa_top, and 2,503 and 6,169 in its late-change builds (dpa_panel_eco, dpa_top_eco).
# The next release may have at most half as many at every level, rounded down.
HOLD_PANEL_REFERENCE = 2462
HOLD_TOP_REFERENCE = 6169
HOLD_PANEL_ECO_REFERENCE = 2503
HOLD_TOP_ECO_REFERENCE = 6169
HOLD_PANEL_LIMIT = 1231
HOLD_TOP_LIMIT = 3084
HOLD_PANEL_ECO_LIMIT = 1251
HOLD_TOP_ECO_LIMIT = 3084
HOLD_PANEL_DEF ?= $(abspath build/dpa_panel/final/dpa_panel.def)
HOLD_TOP_DEF ?= $(abspath build/dpa_top/final/dpa_top.def)
HOLD_BAD_SED = tests/cases/hold_inverters_as_hb.sed

# $(call hold_run,NAME,DEF,FOLDER,LIMIT,REFERENCE,BAD_TEXT)
hold_run = $(CHECK_RUN) "$(1)" $(3)/hold.log $(if $(6),--bad "$(6)") \
  -- python3 scripts/hold_buffers.py $(2) --limit $(4) --reference $(5)

check-hold-buffers:
	@for file in $(HOLD_PANEL_DEF) $(HOLD_TOP_DEF); do \
	  test -f $$file || { echo "FAIL  check-hold-buffers: missing $$file"; exit 1; }; done
	@rm -rf $(CHECKS_BUILD)/hold_panel $(CHECKS_BUILD)/hold_top $(CHECKS_BUILD)/hold_bad
	@mkdir -p $(CHECKS_BUILD)/hold_bad
	@sed -f $(HOLD_BAD_SED) $(HOLD_PANEL_DEF) > $(CHECKS_BUILD)/hold_bad/dpa_panel.def
	@! cmp -s $(HOLD_PANEL_DEF) $(CHECKS_BUILD)/hold_bad/dpa_panel.def \
	  || { echo "FAIL  check-hold-buffers: $(HOLD_BAD_SED) changed nothing"; exit 1; }
	@$(call hold_run,check-hold-buffers$(comma) bad input $(notdir $(HOLD_BAD_SED)),$(CHECKS_BUILD)/hold_bad/dpa_panel.def,$(CHECKS_BUILD)/hold_bad,$(HOLD_PANEL_LIMIT),$(HOLD_PANEL_REFERENCE),above the limit of $(HOLD_PANEL_LIMIT))
	@rm -f $(CHECKS_BUILD)/hold_bad/dpa_panel.def
	@status=0; \
	$(call hold_run,check-hold-buffers partition ($(HOLD_PANEL_DEF)),$(HOLD_PANEL_DEF),$(CHECKS_BUILD)/hold_panel,$(HOLD_PANEL_LIMIT),$(HOLD_PANEL_REFERENCE),) || status=1; \
	$(call hold_run,check-hold-buffers top ($(HOLD_TOP_DEF)),$(HOLD_TOP_DEF),$(CHECKS_BUILD)/hold_top,$(HOLD_TOP_LIMIT),$(HOLD_TOP_REFERENCE),) || status=1; \
	exit $$status

# Pin access and detailed routing of the kit's hold cells HB1xp67 to HB4xp67 in LVT, RVT and
# SLVT, placed N and FS beside buffers and flops, in a small block of their own. It reads only
# the kit, so make signoff runs it once beside the frozen build's own checks and the late
# change's checks leave it out. Each verdict has its own bad input: an M2 obstruction over one
# hold cell (DRC markers), a row without M2 signal tracks (no access point) and an LVT variant
# swapped to RVT in its FS rows (one orientation).
HOLD_CELLS_BAD_BLOCKED = tests/cases/hold_cells_pin_blocked.tcl
HOLD_CELLS_BAD_ACCESS = tests/cases/hold_cells_row_without_tracks.tcl
HOLD_CELLS_BAD_ORIENTATION = tests/cases/hold_cells_one_orientation.tcl

# A run takes seconds in the layout tool. OpenROAD's router spent 628 s at two threads on the
# blocked pins, so a run with HOLD_CELLS_EXE=openroad needs HOLD_CELLS_SECONDS=1800.
HOLD_CELLS_SECONDS ?= 300

# $(call hold_cells_run,NAME,FOLDER,BAD_TCL,BAD_TEXT)
hold_cells_run = FLOW_HOME=$(FLOW_HOME) PIN_ACCESS_DIR=$(2) PIN_ACCESS_BAD_TCL=$(3) CHECK_SECONDS=$(HOLD_CELLS_SECONDS) \
  $(CHECK_RUN) "$(1)" $(2)/pin_access.log $(if $(4),--bad "$(4)") \
  -- $(HOLD_CELLS_LAYOUT) $(abspath tests/pin_access/hold_cells.tcl)

check-hold-cells:
	@command -v $(HOLD_CELLS_EXE) > /dev/null || { echo "FAIL  check-hold-cells: missing $(HOLD_CELLS_EXE)"; exit 1; }
	@rm -rf $(CHECKS_BUILD)/hold_cells $(CHECKS_BUILD)/hold_cells_bad $(CHECKS_BUILD)/hold_cells_bad_*
	@$(call hold_cells_run,check-hold-cells$(comma) bad input $(notdir $(HOLD_CELLS_BAD_BLOCKED)),$(CHECKS_BUILD)/hold_cells_bad_blocked,$(abspath $(HOLD_CELLS_BAD_BLOCKED)),DRC markers after detailed routing)
	@$(call hold_cells_run,check-hold-cells$(comma) bad input $(notdir $(HOLD_CELLS_BAD_ACCESS)),$(CHECKS_BUILD)/hold_cells_bad_access,$(abspath $(HOLD_CELLS_BAD_ACCESS)),pins without an access point)
	@$(call hold_cells_run,check-hold-cells$(comma) bad input $(notdir $(HOLD_CELLS_BAD_ORIENTATION)),$(CHECKS_BUILD)/hold_cells_bad_orientation,$(abspath $(HOLD_CELLS_BAD_ORIENTATION)),hold cell variants not placed in both orientations)
	@$(call hold_cells_run,check-hold-cells,$(CHECKS_BUILD)/hold_cells,,)
