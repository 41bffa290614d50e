# Tool command lines of the project's own checks, whose rules are in scripts/checks.mk, and the
# rule equiv-products

CHECK_SIMULATOR ?= poppy
CHECK_THREADS ?= 2

# RTL in four states, every register unknown at the start: $(call CHECK_SIMULATE,FILE_LIST,TOP)
CHECK_SIMULATE = $(CHECK_SIMULATOR) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --timescale 1ns/1ps -f $(1) --top $(2)

# A netlist with the kit's cell models, their timing paths and checks off, and the bench
# includes from one folder: $(call CHECK_SIMULATE_NETLIST,FILE_LIST,TOP,INCLUDE_FOLDER)
CHECK_SIMULATE_NETLIST = $(call CHECK_SIMULATE,$(1),$(2)) -nospecify -I $(3)

.PHONY: check-tools
check-tools:
	@command -v $(CHECK_SIMULATOR) > /dev/null || { echo "FAIL  missing simulator $(CHECK_SIMULATOR)"; exit 1; }

# Pin access test of the hold cells in laypnr, which takes OpenROAD's command line
HOLD_CELLS_EXE ?= laypnr
HOLD_CELLS_THREADS ?= 2
HOLD_CELLS_LAYOUT = $(HOLD_CELLS_EXE) -threads $(HOLD_CELLS_THREADS) -no_init -exit

# Flat timing of the top and its partitions in the layout tool's timer
CHECK_TIMER ?= $(LAYOUT_EXE)
CHECK_TIME = $(CHECK_TIMER) -exit

# Product registers of the correlator and the ramp on the final netlists of both builds. Each
# product's fan-in, cut at the registers that feed it, is proved against tests/equiv/products.sv
# register by register, and the whole netlist against the RTL with the partition's own job. The
# bad copy of the frozen netlist has the gate that drives one product bit complemented. The bit
# is one whose driver has a complement with the same pins in the kit (an XOR2 in the netlist of
# release 1.1; the full adder that drove product_ii[10] after release 1.0.1's gating has none).
# Where synthesis moves it, the bad input fails to build and the target fails.
PRODUCTS_BUILD = $(abspath build)/equiv_products
PRODUCTS_THREADS ?= 4
PRODUCTS_BREAK = u_correlator.product_ii[12]
PRODUCTS_CUTS = data_i=u_cordic.result_x[15:8] data_q=u_cordic.result_y[15:8] \
  ref_i=u_cordic.side[15][52:44] ref_q=u_cordic.side[15][43:35] \
  slope=u_ramp.select_slope[15:0] index=u_ramp.select_index[11:0]
PRODUCTS_POINTS = product_ii=u_correlator.product_ii[16:0] product_qq=u_correlator.product_qq[16:0] \
  product_qi=u_correlator.product_qi[16:0] product_iq=u_correlator.product_iq[16:0] \
  ramp_product=u_ramp.product[15:0]
PRODUCTS_ECO_SOURCES = $(addprefix $(ECO_SRC)/,$(PANEL_COMMON) $(PANEL_RTL))

PRODUCTS_PROVE = python3 $(TOOLS_DIR)/equiv_products.py --liberty $(PANEL_SLOW_LIBS) \
  --reference-command "$(SYNTHESIS_REFERENCE)" --equivalence-command "$(EQUIVALENCE)" \
  --threads $(PRODUCTS_THREADS)
# $(call PRODUCTS_CONES,NETLIST,FOLDER)
PRODUCTS_CONES = $(PRODUCTS_PROVE) cones --seconds 600 --job $(TOOLS_DIR)/eqcheck_products.yaml.in \
  --reference tests/equiv/products.sv --cut $(foreach field,$(PRODUCTS_CUTS),'$(field)') \
  --point $(foreach field,$(PRODUCTS_POINTS),'$(field)') --netlist $(1) --out $(2)
# $(call PRODUCTS_WHOLE,NETLIST,FOLDER,LEVEL_BUILD,SOURCES)
PRODUCTS_WHOLE = $(PRODUCTS_PROVE) whole --seconds 600 --job $(EQUIVALENCE_JOB_TEMPLATE) \
  --remove-port scan_out --low scan_en --hints $(3)/synth/equivalence/stages $(3)/synth/equivalence/hints \
  --sources $(4) --netlist $(1) --out $(2)

.PHONY: equiv-products
equiv-products: tool-check eco-src
	@for netlist in $(PANEL_BUILD)/final/dpa_panel.v $(ECO_PANEL_FINAL)/dpa_panel.v; do \
	  test -f $$netlist || { echo "FAIL  equiv-products: missing $$netlist"; exit 1; }; done
	@rm -rf $(PRODUCTS_BUILD)
	@mkdir -p $(PRODUCTS_BUILD)/netlists
	@cp $(PANEL_BUILD)/final/dpa_panel.v $(PRODUCTS_BUILD)/netlists/dpa_panel.v
	@cp $(ECO_PANEL_FINAL)/dpa_panel.v $(PRODUCTS_BUILD)/netlists/dpa_panel_eco.v
	@cd $(PRODUCTS_BUILD)/netlists && sha256sum dpa_panel.v dpa_panel_eco.v | tee sums.txt

	@$(CHECK_RUN) "equiv-products cones, bad input $(PRODUCTS_BREAK)" $(PRODUCTS_BUILD)/bad_cones.log \
	  --bad "difference at $(PRODUCTS_BREAK:u_correlator.%=%)" \
	  -- $(call PRODUCTS_CONES,$(PRODUCTS_BUILD)/netlists/dpa_panel.v,$(PRODUCTS_BUILD)/bad_cones) \
	  --break '$(PRODUCTS_BREAK)'
	@$(CHECK_RUN) "equiv-products whole, bad input $(PRODUCTS_BREAK)" $(PRODUCTS_BUILD)/bad_whole.log \
	  --bad "CHECK FAIL NOT-EQUIVALENT (exit 1)" \
	  -- $(call PRODUCTS_WHOLE,$(PRODUCTS_BUILD)/netlists/dpa_panel.v,$(PRODUCTS_BUILD)/bad_whole,$(PANEL_BUILD),$(PANEL_SOURCES)) \
	  --break '$(PRODUCTS_BREAK)'

	@status=0; \
	$(CHECK_RUN) "equiv-products cones, dpa_panel" $(PRODUCTS_BUILD)/dpa_panel_cones.log \
	  -- $(call PRODUCTS_CONES,$(PRODUCTS_BUILD)/netlists/dpa_panel.v,$(PRODUCTS_BUILD)/dpa_panel_cones) || status=1; \
	$(CHECK_RUN) "equiv-products whole, dpa_panel" $(PRODUCTS_BUILD)/dpa_panel_whole.log \
	  -- $(call PRODUCTS_WHOLE,$(PRODUCTS_BUILD)/netlists/dpa_panel.v,$(PRODUCTS_BUILD)/dpa_panel_whole,$(PANEL_BUILD),$(PANEL_SOURCES)) \
	  || status=1; \
	$(CHECK_RUN) "equiv-products cones, dpa_panel_eco" $(PRODUCTS_BUILD)/dpa_panel_eco_cones.log \
	  -- $(call PRODUCTS_CONES,$(PRODUCTS_BUILD)/netlists/dpa_panel_eco.v,$(PRODUCTS_BUILD)/dpa_panel_eco_cones) || status=1; \
	$(CHECK_RUN) "equiv-products whole, dpa_panel_eco" $(PRODUCTS_BUILD)/dpa_panel_eco_whole.log \
	  -- $(call PRODUCTS_WHOLE,$(PRODUCTS_BUILD)/netlists/dpa_panel_eco.v,$(PRODUCTS_BUILD)/dpa_panel_eco_whole,$(ECO_PANEL_BUILD),$(PRODUCTS_ECO_SOURCES)) \
	  || status=1; \
	exit $$status
