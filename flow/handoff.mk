# Hand-off sets of the finished levels in build/handoff, written afresh from
# each level's final files and views, which this target does not build

HANDOFF_LEVELS ?= dpa_panel dpa_top dpa_panel_eco dpa_top_eco
HANDOFF_DIR ?= $(abspath build/handoff)

# the level builds, or a copy of them while a level is being rebuilt
HANDOFF_BUILDS ?= $(abspath build)

HANDOFF_KNOWN := dpa_panel dpa_top dpa_panel_eco dpa_top_eco
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_TIMING = openroad -no_splash -exit

# a level's design, its build, the partition under a top, and what builds it
handoff_design = $(if $(filter dpa_top%,$(1)),dpa_top,dpa_panel)
handoff_build = $(HANDOFF_BUILDS)/$(1)
handoff_panel = $(HANDOFF_BUILDS)/$(if $(filter %_eco,$(1)),dpa_panel_eco,dpa_panel)
handoff_is_top = $(filter dpa_top%,$(1))
handoff_maker = views-$(subst dpa_,,$(subst _eco,,$(1)))$(if $(filter %_eco,$(1)),-eco)

# cell libraries of one corner, then the macros
handoff_cell_libs = $(foreach vt,L R SL, \
  $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
handoff_libs = $(call handoff_cell_libs,$(2)) $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
  $(if $(call handoff_is_top,$(1)),$(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_256x256.lib \
  $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_32x46.lib $(call handoff_panel,$(1))/views/dpa_panel_$(2).lib)
handoff_lefs = $(HANDOFF_TECH_LEF) $(foreach vt,L R SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(HANDOFF_PLATFORM)/lef/fakeram_256x64.lef \
  $(if $(call handoff_is_top,$(1)),$(HANDOFF_PLATFORM)/lef/fakeram7_256x256.lef \
  $(HANDOFF_PLATFORM)/lef/fakeram_32x46.lef $(call handoff_panel,$(1))/views/dpa_panel.lef)

# files of the level that the set is made from
handoff_inputs = $(addprefix $(call handoff_build,$(1))/final/$(call handoff_design,$(1)).,gds v $(if $(call handoff_is_top,$(1)),odb)) \
  $(call handoff_build,$(1))/views/$(call handoff_design,$(1)).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(call handoff_build,$(1))/views/$(call handoff_design,$(1))_$(corner).,lib spef)) \
  $(if $(call handoff_is_top,$(1)),$(call handoff_panel,$(1))/views/dpa_panel.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_panel,$(1))/views/dpa_panel_$(corner).lib))

HANDOFF_TARGETS := $(addprefix handoff-,$(HANDOFF_KNOWN))
.PHONY: handoff $(HANDOFF_TARGETS)

handoff:
	@test -z "$(filter-out $(HANDOFF_KNOWN),$(HANDOFF_LEVELS))" || \
	  { echo "handoff: unknown level $(filter-out $(HANDOFF_KNOWN),$(HANDOFF_LEVELS)), not one of $(HANDOFF_KNOWN)"; exit 1; }
	@test -n "$(strip $(HANDOFF_LEVELS))" || { echo "handoff: HANDOFF_LEVELS is empty"; exit 1; }
	$(MAKE) --no-print-directory $(addprefix handoff-,$(HANDOFF_LEVELS))

# The set is written into LEVEL.tmp and moved into place once it is complete.
$(HANDOFF_TARGETS): handoff-%:
	@missing=0; for file in $(call handoff_inputs,$*); do \
	  test -s $$file || { echo "handoff: $* lacks $$file"; missing=1; }; done; \
	  if [ $$missing = 1 ]; then echo "handoff: the $* build is not complete (make $(call handoff_maker,$*))"; exit 1; fi
	rm -rf $(HANDOFF_DIR)/$*.tmp $(HANDOFF_DIR)/logs/$*
	mkdir -p $(HANDOFF_DIR)/$*.tmp $(HANDOFF_DIR)/logs/$*
	cp $(addprefix $(call handoff_build,$*)/final/$(call handoff_design,$*).,gds v) $(HANDOFF_DIR)/$*.tmp/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(call handoff_build,$*)/views/$(call handoff_design,$*)_$(corner).,lib spef)) \
	  $(HANDOFF_DIR)/$*.tmp/

# constraints of each mode, as the final netlist reads them
	for mode in $(HANDOFF_MODES); do \
	  SIGNOFF_MODE=$$mode HANDOFF_DESIGN=$(call handoff_design,$*) \
	  HANDOFF_LEFS="$(call handoff_lefs,$*)" \
	  HANDOFF_LIBS_SS="$(call handoff_libs,$*,SS)" HANDOFF_LIBS_TT="$(call handoff_libs,$*,TT)" \
	  HANDOFF_LIBS_FF="$(call handoff_libs,$*,FF)" \
	  HANDOFF_NETLIST=$(call handoff_build,$*)/final/$(call handoff_design,$*).v \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(call handoff_build,$*)/views/$(call handoff_design,$*)_$(corner).spef) \
	  HANDOFF_CONSTRAINTS=$(abspath constraints/$(call handoff_design,$*).sdc) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$*.tmp/$(call handoff_design,$*)_$$mode.sdc \
	  $(HANDOFF_TIMING) $(abspath flow/scripts/handoff_sdc.tcl) > $(HANDOFF_DIR)/logs/$*/sdc_$$mode.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$*/sdc_$$mode.log; exit 1; }; \
	  grep "^hand-off SDC" $(HANDOFF_DIR)/logs/$*/sdc_$$mode.log; \
	done

# abstract, and for the top the DEF with the M7 reservation
	$(if $(call handoff_is_top,$*),$(call handoff_top_views,$*),cp $(call handoff_build,$*)/views/$(call handoff_design,$*).lef $(HANDOFF_DIR)/$*.tmp/)

	cd $(HANDOFF_DIR)/$*.tmp && for file in *; do \
	  echo "$$(sha256sum $$file | cut -d' ' -f1)  $$(stat -c %s $$file)  $$file"; done > $(HANDOFF_DIR)/$*.manifest
	mv $(HANDOFF_DIR)/$*.manifest $(HANDOFF_DIR)/$*.tmp/manifest.txt
	rm -rf $(HANDOFF_DIR)/$*
	mv $(HANDOFF_DIR)/$*.tmp $(HANDOFF_DIR)/$*
	@echo "handoff: $* in $(HANDOFF_DIR)/$*"; cat $(HANDOFF_DIR)/$*/manifest.txt

# The top's DEF and abstract, then the check of both, which must first fail on
# a copy of the DEF without its blockages and on the flow's own abstract.
HANDOFF_CHECK = python3 flow/scripts/check_handoff_m7.py --tech-lef $(HANDOFF_TECH_LEF)

define handoff_top_views
HANDOFF_DATABASE=$(call handoff_build,$(1))/final/dpa_top.odb HANDOFF_DEF=$(HANDOFF_DIR)/$(1).tmp/dpa_top.def \
	  $(LAYOUT_EXE) -no_splash -exit $(abspath flow/scripts/handoff_def.tcl) > $(HANDOFF_DIR)/logs/$(1)/def.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$(1)/def.log; exit 1; }
	grep "^hand-off DEF" $(HANDOFF_DIR)/logs/$(1)/def.log
	tclsh flow/scripts/handoff_top_lef.tcl $(call handoff_build,$(1))/views/dpa_top.lef \
	  $(HANDOFF_DIR)/$(1).tmp/dpa_top.def $(HANDOFF_TECH_LEF) $(HANDOFF_DIR)/$(1).tmp/dpa_top.lef
	sed '/^BLOCKAGES/,/^END BLOCKAGES/d' $(HANDOFF_DIR)/$(1).tmp/dpa_top.def > $(HANDOFF_DIR)/logs/$(1)/no_blockages.def
	if $(HANDOFF_CHECK) --def $(HANDOFF_DIR)/logs/$(1)/no_blockages.def --lef $(HANDOFF_DIR)/$(1).tmp/dpa_top.lef \
	  > $(HANDOFF_DIR)/logs/$(1)/check_bad_def.log; then \
	  echo "handoff: the M7 check passed a DEF without blockages"; exit 1; fi
	grep "FAIL.*the DEF has no M7 blockage" $(HANDOFF_DIR)/logs/$(1)/check_bad_def.log
	rm $(HANDOFF_DIR)/logs/$(1)/no_blockages.def
	if $(HANDOFF_CHECK) --def $(HANDOFF_DIR)/$(1).tmp/dpa_top.def --lef $(call handoff_build,$(1))/views/dpa_top.lef \
	  > $(HANDOFF_DIR)/logs/$(1)/check_bad_lef.log; then \
	  echo "handoff: the M7 check passed the flow's abstract"; exit 1; fi
	grep "FAIL.*of a reserved stripe" $(HANDOFF_DIR)/logs/$(1)/check_bad_lef.log
	$(HANDOFF_CHECK) --def $(HANDOFF_DIR)/$(1).tmp/dpa_top.def --lef $(HANDOFF_DIR)/$(1).tmp/dpa_top.lef \
	  > $(HANDOFF_DIR)/logs/$(1)/check.log || { cat $(HANDOFF_DIR)/logs/$(1)/check.log; exit 1; }
	cat $(HANDOFF_DIR)/logs/$(1)/check.log
endef

# Start of the reassembled top's [frozen] check: the frozen top's final database
# written as DEF. The reassembly leaves the top's own layout as it is, so the
# flow's DEF of both tops is the same file, which the check does not take as a
# start.
ECO_TOP_START_DEF := $(abspath build/dpa_top_eco/frozen_start.def)

.PHONY: eco-top-start
eco-top-start: $(ECO_TOP_START_DEF)

$(ECO_TOP_START_DEF): $(abspath build/dpa_top/final/dpa_top.odb) flow/scripts/handoff_def.tcl
	mkdir -p $(dir $@)
	HANDOFF_DATABASE=$< HANDOFF_DEF=$@.tmp $(LAYOUT_EXE) -no_splash -exit $(abspath flow/scripts/handoff_def.tcl) \
	  > $(dir $@)frozen_start.log 2>&1 || { tail -20 $(dir $@)frozen_start.log; exit 1; }
	mv $@.tmp $@
