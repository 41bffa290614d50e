# Tool command lines of the top's flow; the rules that use them are in flow/top.mk

TOOLS_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# synthesis of the top: the partition's script, with dpa_panel bound to its
# timing view, so that the four partitions stay hardened blocks
SYNTHESIS_TOP = $(SYNTHESIS_EXE) $(TOOLS_TOP_DIR)/synth_panel.tcl

# The layout tool's tree builder spends skew on timing unless its own option
# bounds it; the bound is the top's CLOCK_SKEW_LIMIT. Its own arguments replace
# the flow's, so the top's CTS_BUF_LIST and CTS_CLUSTER_SIZE are passed here as well.
TOP_LAYOUT_ARGS = CTS_ARGS='-max_skew $$(CLOCK_SKEW_LIMIT)$$(if $$(CTS_BUF_LIST), -buf_list {$$(CTS_BUF_LIST)})$$(if $$(CTS_CLUSTER_SIZE), -sink_clustering_size $$(CTS_CLUSTER_SIZE))'
