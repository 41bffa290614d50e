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

# Faults of the AXI slave that only a master changing its idle address and data lines shows
# (the bench's AXI master, tb/README.rst)
[[fault]]
patch = "tests/cases/mutant_axi_read_addr_load.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/mutant_axi_write_addr_load.patch"
fails = "bench"

# Each bump is the points on every M9 strap of its rail under its 16 um pad,
# 45 bumps a rail on a 50 um grid, from flow/scripts/top_bumps.tcl (make bumps-top).
[power]
# VDD: 45 bumps, 120 points
sources.VDD = [
  ["M9", 29.680, 43.888],
  ["M9", 23.536, 43.888],
  ["M9", 17.392, 43.888],
  ["M9", 78.832, 43.888],
  ["M9", 72.688, 43.888],
  ["M9", 66.544, 43.888],
  ["M9", 127.984, 43.888],
  ["M9", 121.840, 43.888],
  ["M9", 115.696, 43.888],
  ["M9", 177.136, 43.888],
  ["M9", 170.992, 43.888],
  ["M9", 226.288, 43.888],
  ["M9", 220.144, 43.888],
  ["M9", 275.440, 43.888],
  ["M9", 269.296, 43.888],
  ["M9", 330.736, 43.888],
  ["M9", 324.592, 43.888],
  ["M9", 318.448, 43.888],
  ["M9", 379.888, 43.888],
  ["M9", 373.744, 43.888],
  ["M9", 367.600, 43.888],
  ["M9", 429.040, 43.888],
  ["M9", 422.896, 43.888],
  ["M9", 416.752, 43.888],
  ["M9", 29.680, 93.888],
  ["M9", 23.536, 93.888],
  ["M9", 17.392, 93.888],
  ["M9", 78.832, 93.888],
  ["M9", 72.688, 93.888],
  ["M9", 66.544, 93.888],
  ["M9", 127.984, 93.888],
  ["M9", 121.840, 93.888],
  ["M9", 115.696, 93.888],
  ["M9", 177.136, 93.888],
  ["M9", 170.992, 93.888],
  ["M9", 226.288, 93.888],
  ["M9", 220.144, 93.888],
  ["M9", 275.440, 93.888],
  ["M9", 269.296, 93.888],
  ["M9", 330.736, 93.888],
  ["M9", 324.592, 93.888],
  ["M9", 318.448, 93.888],
  ["M9", 379.888, 93.888],
  ["M9", 373.744, 93.888],
  ["M9", 367.600, 93.888],
  ["M9", 429.040, 93.888],
  ["M9", 422.896, 93.888],
  ["M9", 416.752, 93.888],
  ["M9", 29.680, 143.888],
  ["M9", 23.536, 143.888],
  ["M9", 17.392, 143.888],
  ["M9", 78.832, 143.888],
  ["M9", 72.688, 143.888],
  ["M9", 66.544, 143.888],
  ["M9", 127.984, 143.888],
  ["M9", 121.840, 143.888],
  ["M9", 115.696, 143.888],
  ["M9", 177.136, 143.888],
  ["M9", 170.992, 143.888],
  ["M9", 226.288, 143.888],
  ["M9", 220.144, 143.888],
  ["M9", 275.440, 143.888],
  ["M9", 269.296, 143.888],
  ["M9", 330.736, 143.888],
  ["M9", 324.592, 143.888],
  ["M9", 318.448, 143.888],
  ["M9", 379.888, 143.888],
  ["M9", 373.744, 143.888],
  ["M9", 367.600, 143.888],
  ["M9", 429.040, 143.888],
  ["M9", 422.896, 143.888],
  ["M9", 416.752, 143.888],
  ["M9", 29.680, 193.888],
  ["M9", 23.536, 193.888],
  ["M9", 17.392, 193.888],
  ["M9", 78.832, 193.888],
  ["M9", 72.688, 193.888],
  ["M9", 66.544, 193.888],
  ["M9", 127.984, 193.888],
  ["M9", 121.840, 193.888],
  ["M9", 115.696, 193.888],
  ["M9", 177.136, 193.888],
  ["M9", 170.992, 193.888],
  ["M9", 226.288, 193.888],
  ["M9", 220.144, 193.888],
  ["M9", 275.440, 193.888],
  ["M9", 269.296, 193.888],
  ["M9", 330.736, 193.888],
  ["M9", 324.592, 193.888],
  ["M9", 318.448, 193.888],
  ["M9", 379.888, 193.888],
  ["M9", 373.744, 193.888],
  ["M9", 367.600, 193.888],
  ["M9", 429.040, 193.888],
  ["M9", 422.896, 193.888],
  ["M9", 416.752, 193.888],
  ["M9", 29.680, 243.888],
  ["M9", 23.536, 243.888],
  ["M9", 17.392, 243.888],
  ["M9", 78.832, 243.888],
  ["M9", 72.688, 243.888],
  ["M9", 66.544, 243.888],
  ["M9", 127.984, 243.888],
  ["M9", 121.840, 243.888],
  ["M9", 115.696, 243.888],
  ["M9", 177.136, 243.888],
  ["M9", 170.992, 243.888],
  ["M9", 226.288, 243.888],
  ["M9", 220.144, 243.888],
  ["M9", 275.440, 243.888],
  ["M9", 269.296, 243.888],
  ["M9", 330.736, 243.888],
  ["M9", 324.592, 243.888],
  ["M9", 318.448, 243.888],
  ["M9", 379.888, 243.888],
  ["M9", 373.744, 243.888],
  ["M9", 367.600, 243.888],
  ["M9", 429.040, 243.888],
  ["M9", 422.896, 243.888],
  ["M9", 416.752, 243.888],
]
# VSS: 45 bumps, 110 points
sources.VSS = [
  ["M9", 51.184, 43.888],
  ["M9", 45.040, 43.888],
  ["M9", 100.336, 43.888],
  ["M9", 94.192, 43.888],
  ["M9", 155.632, 43.888],
  ["M9", 149.488, 43.888],
  ["M9", 143.344, 43.888],
  ["M9", 204.784, 43.888],
  ["M9", 198.640, 43.888],
  ["M9", 192.496, 43.888],
  ["M9", 253.936, 43.888],
  ["M9", 247.792, 43.888],
  ["M9", 241.648, 43.888],
  ["M9", 303.088, 43.888],
  ["M9", 296.944, 43.888],
  ["M9", 290.800, 43.888],
  ["M9", 352.240, 43.888],
  ["M9", 346.096, 43.888],
  ["M9", 401.392, 43.888],
  ["M9", 395.248, 43.888],
  ["M9", 450.544, 43.888],
  ["M9", 444.400, 43.888],
  ["M9", 51.184, 93.888],
  ["M9", 45.040, 93.888],
  ["M9", 100.336, 93.888],
  ["M9", 94.192, 93.888],
  ["M9", 155.632, 93.888],
  ["M9", 149.488, 93.888],
  ["M9", 143.344, 93.888],
  ["M9", 204.784, 93.888],
  ["M9", 198.640, 93.888],
  ["M9", 192.496, 93.888],
  ["M9", 253.936, 93.888],
  ["M9", 247.792, 93.888],
  ["M9", 241.648, 93.888],
  ["M9", 303.088, 93.888],
  ["M9", 296.944, 93.888],
  ["M9", 290.800, 93.888],
  ["M9", 352.240, 93.888],
  ["M9", 346.096, 93.888],
  ["M9", 401.392, 93.888],
  ["M9", 395.248, 93.888],
  ["M9", 450.544, 93.888],
  ["M9", 444.400, 93.888],
  ["M9", 51.184, 143.888],
  ["M9", 45.040, 143.888],
  ["M9", 100.336, 143.888],
  ["M9", 94.192, 143.888],
  ["M9", 155.632, 143.888],
  ["M9", 149.488, 143.888],
  ["M9", 143.344, 143.888],
  ["M9", 204.784, 143.888],
  ["M9", 198.640, 143.888],
  ["M9", 192.496, 143.888],
  ["M9", 253.936, 143.888],
  ["M9", 247.792, 143.888],
  ["M9", 241.648, 143.888],
  ["M9", 303.088, 143.888],
  ["M9", 296.944, 143.888],
  ["M9", 290.800, 143.888],
  ["M9", 352.240, 143.888],
  ["M9", 346.096, 143.888],
  ["M9", 401.392, 143.888],
  ["M9", 395.248, 143.888],
  ["M9", 450.544, 143.888],
  ["M9", 444.400, 143.888],
  ["M9", 51.184, 193.888],
  ["M9", 45.040, 193.888],
  ["M9", 100.336, 193.888],
  ["M9", 94.192, 193.888],
  ["M9", 155.632, 193.888],
  ["M9", 149.488, 193.888],
  ["M9", 143.344, 193.888],
  ["M9", 204.784, 193.888],
  ["M9", 198.640, 193.888],
  ["M9", 192.496, 193.888],
  ["M9", 253.936, 193.888],
  ["M9", 247.792, 193.888],
  ["M9", 241.648, 193.888],
  ["M9", 303.088, 193.888],
  ["M9", 296.944, 193.888],
  ["M9", 290.800, 193.888],
  ["M9", 352.240, 193.888],
  ["M9", 346.096, 193.888],
  ["M9", 401.392, 193.888],
  ["M9", 395.248, 193.888],
  ["M9", 450.544, 193.888],
  ["M9", 444.400, 193.888],
  ["M9", 51.184, 243.888],
  ["M9", 45.040, 243.888],
  ["M9", 100.336, 243.888],
  ["M9", 94.192, 243.888],
  ["M9", 155.632, 243.888],
  ["M9", 149.488, 243.888],
  ["M9", 143.344, 243.888],
  ["M9", 204.784, 243.888],
  ["M9", 198.640, 243.888],
  ["M9", 192.496, 243.888],
  ["M9", 253.936, 243.888],
  ["M9", 247.792, 243.888],
  ["M9", 241.648, 243.888],
  ["M9", 303.088, 243.888],
  ["M9", 296.944, 243.888],
  ["M9", 290.800, 243.888],
  ["M9", 352.240, 243.888],
  ["M9", 346.096, 243.888],
  ["M9", 401.392, 243.888],
  ["M9", 395.248, 243.888],
  ["M9", 450.544, 243.888],
  ["M9", 444.400, 243.888],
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
figure = "logic_power_kept_mw"
value = "power_mw - macro_power_mw"
max = 14.215

[[goal]]
figure = "cell_area_um2"
max = 7168.3
