# Equivalence of the top's RTL at an earlier commit and in this checkout
#
#   make equiv-top-rtl EQUIVALENCE_RTL_BASE=b67c322
#
# The checker takes word-level RTL only on its golden side, so both RTL
# versions are proved against the top's synthesized netlist of this checkout,
# with the partitions, the SRAMs and the clock gates as boxes. Two passes give
# base = netlist = head. The checker refuses paths through links and inputs in
# its own folder, so it runs in the real folder with its inputs one level below.

EQUIVALENCE_RTL_BASE ?= b67c322
EQUIVALENCE_RTL_DIR = $(realpath build)/equiv_top_rtl
EQUIVALENCE_RTL_LIBS = $(subst $(eval) ,$(comma) ,$(foreach lib,$(TOP_SLOW_LIBS),'$(lib)'))

.PHONY: equiv-top-rtl
equiv-top-rtl: $(TOP_NETLIST)
	rm -rf $(EQUIVALENCE_RTL_DIR)
	mkdir -p $(EQUIVALENCE_RTL_DIR)/base/in/rtl $(EQUIVALENCE_RTL_DIR)/head/in/rtl
	git archive $(EQUIVALENCE_RTL_BASE) $(TOP_SOURCES) | tar -x -C $(EQUIVALENCE_RTL_DIR)/base/in/rtl
	tar -c $(TOP_SOURCES) | tar -x -C $(EQUIVALENCE_RTL_DIR)/head/in/rtl
	status=0; for side in base head; do \
	  dir=$(EQUIVALENCE_RTL_DIR)/$$side; \
	  cp -r $(TOP_BUILD)/synth/equivalence/stages $(TOP_BUILD)/synth/equivalence/hints $$dir/in/; \
	  cp $(TOP_NETLIST) $$dir/in/netlist.v; \
	  (cd $$dir/in/rtl && $(SYNTHESIS_REFERENCE) --top dpa_top \
	    $(foreach lib,$(TOP_SLOW_LIBS),--lib $(lib)) -o ../reference.v --findings ../reference.found \
	    $(TOP_SOURCES)) > $$dir/reference.log 2>&1 \
	    || { tail -5 $$dir/reference.log; exit 1; }; \
	  printf '%s\n' "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: 'dpa_top'" "verilog_design2_top: 'dpa_top'" \
	    "liberty_files: [$(EQUIVALENCE_RTL_LIBS)]" \
	    "mode: replace" "golden_x: dont_care" "coarse_cells: true" \
	    "clock: ['clk', 's_axi_aclk']" "control_rule: off" "hints: ['in/stages', 'in/hints']" \
	    "threads: $(FLOW_THREADS)" "budget_wall_s: 1800" \
	    "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $$dir/job.yaml; \
	  (cd $$dir && $(EQUIVALENCE) job.yaml > run.log 2>&1); code=$$?; \
	  echo "$$side RTL against the netlist: $$(grep -h 'Verdict' $$dir/run.log)"; \
	  [ $$code -eq 0 ] || status=1; \
	done; exit $$status
