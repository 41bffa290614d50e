# Register paths between clk and axi_clk on the final top, one corner a
# session, with the offset of s_axi_aclk at the pins that they allow
AXI_PHASE_DIR := $(TOP_BUILD)/axi_phase

.PHONY: report-axi-phase
report-axi-phase: $(TOP_BUILD)/axi_phase.done

$(TOP_BUILD)/axi_phase.done: $(TOP_BUILD)/final.done flow/scripts/top_axi_phase.tcl
	rm -rf $(AXI_PHASE_DIR)
	mkdir -p $(AXI_PHASE_DIR)
	for corner in slow fast; do \
	  $(TOP_LAYOUT) FLOW_VARIANT=eco CORNERS=$$corner AXI_PHASE_DIR=$(AXI_PHASE_DIR) \
	    run RUN_SCRIPT=$(abspath flow/scripts/top_axi_phase.tcl) RUN_LOG_NAME_STEM=7_axi_phase_$$corner || exit 1; \
	  test -s $(AXI_PHASE_DIR)/axi_phase_$$corner.txt || exit 1; \
	done
	cat $(AXI_PHASE_DIR)/axi_phase_slow.txt $(AXI_PHASE_DIR)/axi_phase_fast.txt
	touch $@
