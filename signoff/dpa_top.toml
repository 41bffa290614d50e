include = "signoff/dpa_top.limits.toml"
design = "designs/dpa_top.json"
patience = 3

# axi_clk is divided from clk outside the block and reaches us with a fixed phase
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/dpa_top/synth/dpa_top.v"
def = "build/dpa_top/final/dpa_top.def"
gds = "build/dpa_top/final/dpa_top.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.v"]

# The layout was made with the partition's abstract whose M6 obstruction is cut
# back to the space between its power straps (flow/scripts/top_panel_lef.tcl),
# so that the top's via stacks onto those straps stand in no obstruction.
[[macro]]
name = "dpa_panel"
lef = "build/dpa_top/panel/dpa_panel.lef"
gds = "build/dpa_panel/final/dpa_panel.gds"
lib = { slow = "build/dpa_panel/views/dpa_panel_SS.lib", typical = "build/dpa_panel/views/dpa_panel_TT.lib", fast = "build/dpa_panel/views/dpa_panel_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dpa_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpa_top.sdc"]

# lockup latches of the scan chains, open while their clock is low, where a
# chain passes from axi_clk flops to clk and in front of each partition
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock domains and in front of each partition on the scan chains"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "dpa_panel/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement; the RTL ties each partition's scan inputs low, and the layout joins them to the chains, which the partitions read only while scan_en is high"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
  "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "every register access is a 32-bit word, so address bits 1:0 are ignored, and so are the protection attributes (Zwickau-DPA interface, section AXI4-Lite)"

# Each bump is the points on every M9 strap of its rail under its 16 um pad,
# 45 bumps a rail on a 50 um grid, from flow/scripts/top_bumps.tcl (make bumps-top).
[power]
# VDD: 45 bumps, 120 points
sources.VDD = [
  ["M9", 29.680, 52.528],
  ["M9", 23.536, 52.528],
  ["M9", 17.392, 52.528],
  ["M9", 78.832, 52.528],
  ["M9", 72.688, 52.528],
  ["M9", 66.544, 52.528],
  ["M9", 127.984, 52.528],
  ["M9", 121.840, 52.528],
  ["M9", 115.696, 52.528],
  ["M9", 177.136, 52.528],
  ["M9", 170.992, 52.528],
  ["M9", 226.288, 52.528],
  ["M9", 220.144, 52.528],
  ["M9", 275.440, 52.528],
  ["M9", 269.296, 52.528],
  ["M9", 330.736, 52.528],
  ["M9", 324.592, 52.528],
  ["M9", 318.448, 52.528],
  ["M9", 379.888, 52.528],
  ["M9", 373.744, 52.528],
  ["M9", 367.600, 52.528],
  ["M9", 429.040, 52.528],
  ["M9", 422.896, 52.528],
  ["M9", 416.752, 52.528],
  ["M9", 29.680, 102.528],
  ["M9", 23.536, 102.528],
  ["M9", 17.392, 102.528],
  ["M9", 78.832, 102.528],
  ["M9", 72.688, 102.528],
  ["M9", 66.544, 102.528],
  ["M9", 127.984, 102.528],
  ["M9", 121.840, 102.528],
  ["M9", 115.696, 102.528],
  ["M9", 177.136, 102.528],
  ["M9", 170.992, 102.528],
  ["M9", 226.288, 102.528],
  ["M9", 220.144, 102.528],
  ["M9", 275.440, 102.528],
  ["M9", 269.296, 102.528],
  ["M9", 330.736, 102.528],
  ["M9", 324.592, 102.528],
  ["M9", 318.448, 102.528],
  ["M9", 379.888, 102.528],
  ["M9", 373.744, 102.528],
  ["M9", 367.600, 102.528],
  ["M9", 429.040, 102.528],
  ["M9", 422.896, 102.528],
  ["M9", 416.752, 102.528],
  ["M9", 29.680, 152.528],
  ["M9", 23.536, 152.528],
  ["M9", 17.392, 152.528],
  ["M9", 78.832, 152.528],
  ["M9", 72.688, 152.528],
  ["M9", 66.544, 152.528],
  ["M9", 127.984, 152.528],
  ["M9", 121.840, 152.528],
  ["M9", 115.696, 152.528],
  ["M9", 177.136, 152.528],
  ["M9", 170.992, 152.528],
  ["M9", 226.288, 152.528],
  ["M9", 220.144, 152.528],
  ["M9", 275.440, 152.528],
  ["M9", 269.296, 152.528],
  ["M9", 330.736, 152.528],
  ["M9", 324.592, 152.528],
  ["M9", 318.448, 152.528],
  ["M9", 379.888, 152.528],
  ["M9", 373.744, 152.528],
  ["M9", 367.600, 152.528],
  ["M9", 429.040, 152.528],
  ["M9", 422.896, 152.528],
  ["M9", 416.752, 152.528],
  ["M9", 29.680, 202.528],
  ["M9", 23.536, 202.528],
  ["M9", 17.392, 202.528],
  ["M9", 78.832, 202.528],
  ["M9", 72.688, 202.528],
  ["M9", 66.544, 202.528],
  ["M9", 127.984, 202.528],
  ["M9", 121.840, 202.528],
  ["M9", 115.696, 202.528],
  ["M9", 177.136, 202.528],
  ["M9", 170.992, 202.528],
  ["M9", 226.288, 202.528],
  ["M9", 220.144, 202.528],
  ["M9", 275.440, 202.528],
  ["M9", 269.296, 202.528],
  ["M9", 330.736, 202.528],
  ["M9", 324.592, 202.528],
  ["M9", 318.448, 202.528],
  ["M9", 379.888, 202.528],
  ["M9", 373.744, 202.528],
  ["M9", 367.600, 202.528],
  ["M9", 429.040, 202.528],
  ["M9", 422.896, 202.528],
  ["M9", 416.752, 202.528],
  ["M9", 29.680, 252.528],
  ["M9", 23.536, 252.528],
  ["M9", 17.392, 252.528],
  ["M9", 78.832, 252.528],
  ["M9", 72.688, 252.528],
  ["M9", 66.544, 252.528],
  ["M9", 127.984, 252.528],
  ["M9", 121.840, 252.528],
  ["M9", 115.696, 252.528],
  ["M9", 177.136, 252.528],
  ["M9", 170.992, 252.528],
  ["M9", 226.288, 252.528],
  ["M9", 220.144, 252.528],
  ["M9", 275.440, 252.528],
  ["M9", 269.296, 252.528],
  ["M9", 330.736, 252.528],
  ["M9", 324.592, 252.528],
  ["M9", 318.448, 252.528],
  ["M9", 379.888, 252.528],
  ["M9", 373.744, 252.528],
  ["M9", 367.600, 252.528],
  ["M9", 429.040, 252.528],
  ["M9", 422.896, 252.528],
  ["M9", 416.752, 252.528],
]
# VSS: 45 bumps, 110 points
sources.VSS = [
  ["M9", 51.184, 52.528],
  ["M9", 45.040, 52.528],
  ["M9", 100.336, 52.528],
  ["M9", 94.192, 52.528],
  ["M9", 155.632, 52.528],
  ["M9", 149.488, 52.528],
  ["M9", 143.344, 52.528],
  ["M9", 204.784, 52.528],
  ["M9", 198.640, 52.528],
  ["M9", 192.496, 52.528],
  ["M9", 253.936, 52.528],
  ["M9", 247.792, 52.528],
  ["M9", 241.648, 52.528],
  ["M9", 303.088, 52.528],
  ["M9", 296.944, 52.528],
  ["M9", 290.800, 52.528],
  ["M9", 352.240, 52.528],
  ["M9", 346.096, 52.528],
  ["M9", 401.392, 52.528],
  ["M9", 395.248, 52.528],
  ["M9", 450.544, 52.528],
  ["M9", 444.400, 52.528],
  ["M9", 51.184, 102.528],
  ["M9", 45.040, 102.528],
  ["M9", 100.336, 102.528],
  ["M9", 94.192, 102.528],
  ["M9", 155.632, 102.528],
  ["M9", 149.488, 102.528],
  ["M9", 143.344, 102.528],
  ["M9", 204.784, 102.528],
  ["M9", 198.640, 102.528],
  ["M9", 192.496, 102.528],
  ["M9", 253.936, 102.528],
  ["M9", 247.792, 102.528],
  ["M9", 241.648, 102.528],
  ["M9", 303.088, 102.528],
  ["M9", 296.944, 102.528],
  ["M9", 290.800, 102.528],
  ["M9", 352.240, 102.528],
  ["M9", 346.096, 102.528],
  ["M9", 401.392, 102.528],
  ["M9", 395.248, 102.528],
  ["M9", 450.544, 102.528],
  ["M9", 444.400, 102.528],
  ["M9", 51.184, 152.528],
  ["M9", 45.040, 152.528],
  ["M9", 100.336, 152.528],
  ["M9", 94.192, 152.528],
  ["M9", 155.632, 152.528],
  ["M9", 149.488, 152.528],
  ["M9", 143.344, 152.528],
  ["M9", 204.784, 152.528],
  ["M9", 198.640, 152.528],
  ["M9", 192.496, 152.528],
  ["M9", 253.936, 152.528],
  ["M9", 247.792, 152.528],
  ["M9", 241.648, 152.528],
  ["M9", 303.088, 152.528],
  ["M9", 296.944, 152.528],
  ["M9", 290.800, 152.528],
  ["M9", 352.240, 152.528],
  ["M9", 346.096, 152.528],
  ["M9", 401.392, 152.528],
  ["M9", 395.248, 152.528],
  ["M9", 450.544, 152.528],
  ["M9", 444.400, 152.528],
  ["M9", 51.184, 202.528],
  ["M9", 45.040, 202.528],
  ["M9", 100.336, 202.528],
  ["M9", 94.192, 202.528],
  ["M9", 155.632, 202.528],
  ["M9", 149.488, 202.528],
  ["M9", 143.344, 202.528],
  ["M9", 204.784, 202.528],
  ["M9", 198.640, 202.528],
  ["M9", 192.496, 202.528],
  ["M9", 253.936, 202.528],
  ["M9", 247.792, 202.528],
  ["M9", 241.648, 202.528],
  ["M9", 303.088, 202.528],
  ["M9", 296.944, 202.528],
  ["M9", 290.800, 202.528],
  ["M9", 352.240, 202.528],
  ["M9", 346.096, 202.528],
  ["M9", 401.392, 202.528],
  ["M9", 395.248, 202.528],
  ["M9", 450.544, 202.528],
  ["M9", 444.400, 202.528],
  ["M9", 51.184, 252.528],
  ["M9", 45.040, 252.528],
  ["M9", 100.336, 252.528],
  ["M9", 94.192, 252.528],
  ["M9", 155.632, 252.528],
  ["M9", 149.488, 252.528],
  ["M9", 143.344, 252.528],
  ["M9", 204.784, 252.528],
  ["M9", 198.640, 252.528],
  ["M9", 192.496, 252.528],
  ["M9", 253.936, 252.528],
  ["M9", 247.792, 252.528],
  ["M9", 241.648, 252.528],
  ["M9", 303.088, 252.528],
  ["M9", 296.944, 252.528],
  ["M9", 290.800, 252.528],
  ["M9", 352.240, 252.528],
  ["M9", 346.096, 252.528],
  ["M9", 401.392, 252.528],
  ["M9", 395.248, 252.528],
  ["M9", 450.544, 252.528],
  ["M9", 444.400, 252.528],
]

# Power and area recovery of release 1.1, against release 1.0.1's sign-off run
# of this level (power at TT on the bench's workload, floorplan document,
# Power and area recovery): power outside the macros 18.413 mW, cell area
# 7432.7 um2. The floors are 10% less power outside the macros and less cell area.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 16.571

[[goal]]
figure = "cell_area_um2"
max = 7432.6

# Release 1.2 keeps the recovery of release 1.1 in the new outline: power outside
# the macros and cell area at most 2% above release 1.1's sign-off run of this
# level (13.937 mW and 7,027.8 um2).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 14.215

[[goal]]
figure = "cell_area_um2"
max = 7168.3
