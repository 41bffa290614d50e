# dpa_top: hub band over a row of four hardened dpa_panel partitions

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts

export DESIGN_NAME = dpa_top
export DESIGN_NICKNAME = dpa_top
export PLATFORM = asap7

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_PANEL_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_PANEL_FAST_LIB)
export REFERENCE_SRAM = fakeram7_256x256
export STATE_SRAM = fakeram_32x46
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(REFERENCE_SRAM).lef $(PLATFORM_DIR)/lef/$(STATE_SRAM).lef \
  $(TOP_PANEL_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(REFERENCE_SRAM).lib $(PLATFORM_DIR)/lib/NLDM/$(STATE_SRAM).lib

# Plain flops in their smaller sizes, so that each has a scan twin. The reset
# synchronizers keep the asynchronous flop. The platform sets this list with a
# plain assignment after the design's file, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*

# synthesis
export SDC_FILE = $(TOP_ROOT)/constraints/dpa_top.sdc
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)

# floorplan: outline and macro places derived in the floorplan document
export PANEL_MASTER = dpa_panel
export PANEL_CHANNEL = 10.0
export PANEL_END = 14.0
export PANEL_SOUTH = 4.0
# strip of band stations between the partitions and the reference SRAMs,
# sized by the crossing count in the floorplan document
export STRIP_HEIGHT = 26.0
export PAIR_CHANNEL = 20.0
export PAIR_BACK_GAP = 2.16
export STATE_SRAM_GAP = 4.0
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# pins: tracks between neighbouring pins of a group
export PANEL_PIN_TRACKS = 12
export BEAMFORMER_PIN_TRACKS = 6
export WEST_PIN_TRACKS = 4
export WEST_PIN_TOP = 8.0

# macros
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_panel_power.tcl

# Scan chains through the top's flops and the partitions, stitched by location
# once the cells are placed. Stitched any earlier, the 11,500 chain links pull
# the crossbar and station registers away from their paths.
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl

# placement: the top registers at each partition's pins stay in fences, above
# the partition for its north pins and at the channel foot for its egress pins
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_fences.tcl
export STATION_DEPTH = 8.0
export STATION_GAP = 1.08
export EGRESS_DEPTH = 12.0
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree
# Port budgets and timing repair wait for the tree, so the stock repair after
# the tree is skipped and top_cts_post.tcl repairs against the re-read constraints.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts_post.tcl
export TOP_CONSTRAINTS = $(TOP_ROOT)/constraints/dpa_top.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# skew limit at the registers in ps, two thirds of the 30 ps that port
# registers may lie from the mean arrival
export CLOCK_SKEW_LIMIT = 20
export HOLD_SLACK_MARGIN = 8
# The tree keeps to the LVT buffers. In the shorter die the builder also took
# SLVT clock inverters, which by its own estimate add 21% to the latency.
export CTS_BUF_LIST = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Leaves are filled up to the 64 sinks that the builder allows. On its own it
# built 729 leaves (469 in release 1.1), 0.44 mW more clock power, and at 32 it
# built 826. The late change adds no register at the top.
export CTS_CLUSTER_SIZE = 64

# routing: M2 to M7 for signals, with the M7 reservation as obstructions
# Repair after global routing is skipped. It buffered 25,104 nets for edge
# rates over the partitions that no limit asks for (93 slew misses), put the
# 27,950 buffers into the channels and raised the overflow from 2,470 to
# 80,273. Setup and hold are repaired after the tree instead.
export SKIP_INCREMENTAL_REPAIR = 1
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_PANEL_TYPICAL_LIB)
export ADDITIONAL_GDS = $(TOP_PANEL_GDS)

# The final report's drop analysis would feed every strap of the grid. The
# top's drop is analysed by sign-off from its bump sites instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# ECO round on the routed database. Flat timing on the routed views of both
# levels read partition-to-top hold at the fast corner about 5 ps worse than
# the top does from the partition's timing view, so the round keeps 10 ps.
export ECO_HOLD_MARGIN = 10
# Setup is repaired to 15 ps, since a round that stops at zero left the input
# ports of the panel interface with 2 ps at sign-off.
export ECO_SETUP_MARGIN = 15
