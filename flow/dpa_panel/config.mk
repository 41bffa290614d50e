# dpa_panel: one panel partition, hardened once and placed four times in dpa_top

PANEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PANEL_SCRIPTS := $(PANEL_ROOT)/flow/scripts

export DESIGN_NAME = dpa_panel
export DESIGN_NICKNAME = dpa_panel
export PLATFORM = asap7

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SRAM_MASTER = fakeram_256x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# Plain flops only, in their smaller sizes, so that each has a scan twin. The
# platform sets this list with a plain assignment after the design's file, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*

# synthesis
export SDC_FILE = $(PANEL_ROOT)/constraints/dpa_panel.sdc
export SYNTH_NETLIST_FILES = $(PANEL_NETLIST)

# floorplan: outline derived in the floorplan document, Partition outline
export DIE_AREA = 0 0 103.14 171.72
export CORE_AREA = 1.08 1.08 102.06 170.64
export FOOTPRINT_TCL = $(PANEL_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(PANEL_SCRIPTS)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# SRAM cluster
export MACRO_PLACEMENT_TCL = $(PANEL_SCRIPTS)/macros.tcl
export SRAM_CHANNEL = 15.12
export SRAM_NORTH_MARGIN = 20.0
export SRAM_ROW_GAP = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(PANEL_SCRIPTS)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PANEL_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PANEL_SCRIPTS)/spares.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# global route: the stock repair runs in the hook, with hold repaired apart
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PANEL_SCRIPTS)/grt_repair.tcl

# clock tree
# Port budgets and timing repair wait for the tree, so the stock repair after
# the tree is skipped and cts_post.tcl repairs against the re-read constraints.
export PRE_CTS_TCL = $(PANEL_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(PANEL_SCRIPTS)/cts_post.tcl
export PANEL_CONSTRAINTS = $(PANEL_ROOT)/constraints/dpa_panel.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# skew limit at the registers in ps, two thirds of the 30 ps that port
# registers may lie from the mean arrival
export CLOCK_SKEW_LIMIT = 20
export HOLD_SLACK_MARGIN = 6
# Leaf clusters of up to 32 sinks. Left to itself in the shorter outline the
# builder made 702 leaves of 16 sinks on average (423 of 26 in release 1.1),
# 0.33 mW more clock power. At 32 it makes 520 leaves with 45 ps of slew at the
# registers, as in release 1.1. At 64 the late change's new registers took the
# slew at their leaves to 63 ps at TT, over the 60 ps limit.
export CTS_CLUSTER_SIZE = 32

# ECO round on the routed database
# The ECO repairs any end left under 4 ps. Flat timing across both levels read
# the worst register-to-register hold at +3.7 ps at FF, 0.4 ps under the
# partition alone (+4.1 ps, release 1.2), so an end left at 4 ps keeps over
# 3 ps flat.
export ECO_HOLD_MARGIN = 4
