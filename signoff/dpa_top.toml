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

[[macro]]
name = "dpa_panel"
lef = "build/dpa_panel/views/dpa_panel.lef"
gds = "build/dpa_panel/final/dpa_panel.gds"
lib = { slow = "build/dpa_panel/views/dpa_panel_SS.lib", typical = "build/dpa_panel/views/dpa_panel_TT.lib", fast = "build/dpa_panel/views/dpa_panel_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dpa_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpa_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"

# Each bump is the points on every M9 strap of its rail under its 16 um pad,
# 40 bumps a rail on a 50 um grid, from flow/scripts/top_bumps.tcl (make bumps-top).
[power]
# VDD: 40 bumps, 105 points
sources.VDD = [
  ["M9", 48.112, 12.592],
  ["M9", 41.968, 12.592],
  ["M9", 35.824, 12.592],
  ["M9", 97.264, 12.592],
  ["M9", 91.120, 12.592],
  ["M9", 84.976, 12.592],
  ["M9", 146.416, 12.592],
  ["M9", 140.272, 12.592],
  ["M9", 134.128, 12.592],
  ["M9", 195.568, 12.592],
  ["M9", 189.424, 12.592],
  ["M9", 183.280, 12.592],
  ["M9", 244.720, 12.592],
  ["M9", 238.576, 12.592],
  ["M9", 293.872, 12.592],
  ["M9", 287.728, 12.592],
  ["M9", 343.024, 12.592],
  ["M9", 336.880, 12.592],
  ["M9", 398.320, 12.592],
  ["M9", 392.176, 12.592],
  ["M9", 386.032, 12.592],
  ["M9", 48.112, 62.592],
  ["M9", 41.968, 62.592],
  ["M9", 35.824, 62.592],
  ["M9", 97.264, 62.592],
  ["M9", 91.120, 62.592],
  ["M9", 84.976, 62.592],
  ["M9", 146.416, 62.592],
  ["M9", 140.272, 62.592],
  ["M9", 134.128, 62.592],
  ["M9", 195.568, 62.592],
  ["M9", 189.424, 62.592],
  ["M9", 183.280, 62.592],
  ["M9", 244.720, 62.592],
  ["M9", 238.576, 62.592],
  ["M9", 293.872, 62.592],
  ["M9", 287.728, 62.592],
  ["M9", 343.024, 62.592],
  ["M9", 336.880, 62.592],
  ["M9", 398.320, 62.592],
  ["M9", 392.176, 62.592],
  ["M9", 386.032, 62.592],
  ["M9", 48.112, 112.592],
  ["M9", 41.968, 112.592],
  ["M9", 35.824, 112.592],
  ["M9", 97.264, 112.592],
  ["M9", 91.120, 112.592],
  ["M9", 84.976, 112.592],
  ["M9", 146.416, 112.592],
  ["M9", 140.272, 112.592],
  ["M9", 134.128, 112.592],
  ["M9", 195.568, 112.592],
  ["M9", 189.424, 112.592],
  ["M9", 183.280, 112.592],
  ["M9", 244.720, 112.592],
  ["M9", 238.576, 112.592],
  ["M9", 293.872, 112.592],
  ["M9", 287.728, 112.592],
  ["M9", 343.024, 112.592],
  ["M9", 336.880, 112.592],
  ["M9", 398.320, 112.592],
  ["M9", 392.176, 112.592],
  ["M9", 386.032, 112.592],
  ["M9", 48.112, 162.592],
  ["M9", 41.968, 162.592],
  ["M9", 35.824, 162.592],
  ["M9", 97.264, 162.592],
  ["M9", 91.120, 162.592],
  ["M9", 84.976, 162.592],
  ["M9", 146.416, 162.592],
  ["M9", 140.272, 162.592],
  ["M9", 134.128, 162.592],
  ["M9", 195.568, 162.592],
  ["M9", 189.424, 162.592],
  ["M9", 183.280, 162.592],
  ["M9", 244.720, 162.592],
  ["M9", 238.576, 162.592],
  ["M9", 293.872, 162.592],
  ["M9", 287.728, 162.592],
  ["M9", 343.024, 162.592],
  ["M9", 336.880, 162.592],
  ["M9", 398.320, 162.592],
  ["M9", 392.176, 162.592],
  ["M9", 386.032, 162.592],
  ["M9", 48.112, 212.592],
  ["M9", 41.968, 212.592],
  ["M9", 35.824, 212.592],
  ["M9", 97.264, 212.592],
  ["M9", 91.120, 212.592],
  ["M9", 84.976, 212.592],
  ["M9", 146.416, 212.592],
  ["M9", 140.272, 212.592],
  ["M9", 134.128, 212.592],
  ["M9", 195.568, 212.592],
  ["M9", 189.424, 212.592],
  ["M9", 183.280, 212.592],
  ["M9", 244.720, 212.592],
  ["M9", 238.576, 212.592],
  ["M9", 293.872, 212.592],
  ["M9", 287.728, 212.592],
  ["M9", 343.024, 212.592],
  ["M9", 336.880, 212.592],
  ["M9", 398.320, 212.592],
  ["M9", 392.176, 212.592],
  ["M9", 386.032, 212.592],
]
# VSS: 40 bumps, 110 points
sources.VSS = [
  ["M9", 20.464, 12.592],
  ["M9", 14.320, 12.592],
  ["M9", 8.176, 12.592],
  ["M9", 69.616, 12.592],
  ["M9", 63.472, 12.592],
  ["M9", 118.768, 12.592],
  ["M9", 112.624, 12.592],
  ["M9", 174.064, 12.592],
  ["M9", 167.920, 12.592],
  ["M9", 161.776, 12.592],
  ["M9", 223.216, 12.592],
  ["M9", 217.072, 12.592],
  ["M9", 210.928, 12.592],
  ["M9", 272.368, 12.592],
  ["M9", 266.224, 12.592],
  ["M9", 260.080, 12.592],
  ["M9", 321.520, 12.592],
  ["M9", 315.376, 12.592],
  ["M9", 309.232, 12.592],
  ["M9", 370.672, 12.592],
  ["M9", 364.528, 12.592],
  ["M9", 358.384, 12.592],
  ["M9", 20.464, 62.592],
  ["M9", 14.320, 62.592],
  ["M9", 8.176, 62.592],
  ["M9", 69.616, 62.592],
  ["M9", 63.472, 62.592],
  ["M9", 118.768, 62.592],
  ["M9", 112.624, 62.592],
  ["M9", 174.064, 62.592],
  ["M9", 167.920, 62.592],
  ["M9", 161.776, 62.592],
  ["M9", 223.216, 62.592],
  ["M9", 217.072, 62.592],
  ["M9", 210.928, 62.592],
  ["M9", 272.368, 62.592],
  ["M9", 266.224, 62.592],
  ["M9", 260.080, 62.592],
  ["M9", 321.520, 62.592],
  ["M9", 315.376, 62.592],
  ["M9", 309.232, 62.592],
  ["M9", 370.672, 62.592],
  ["M9", 364.528, 62.592],
  ["M9", 358.384, 62.592],
  ["M9", 20.464, 112.592],
  ["M9", 14.320, 112.592],
  ["M9", 8.176, 112.592],
  ["M9", 69.616, 112.592],
  ["M9", 63.472, 112.592],
  ["M9", 118.768, 112.592],
  ["M9", 112.624, 112.592],
  ["M9", 174.064, 112.592],
  ["M9", 167.920, 112.592],
  ["M9", 161.776, 112.592],
  ["M9", 223.216, 112.592],
  ["M9", 217.072, 112.592],
  ["M9", 210.928, 112.592],
  ["M9", 272.368, 112.592],
  ["M9", 266.224, 112.592],
  ["M9", 260.080, 112.592],
  ["M9", 321.520, 112.592],
  ["M9", 315.376, 112.592],
  ["M9", 309.232, 112.592],
  ["M9", 370.672, 112.592],
  ["M9", 364.528, 112.592],
  ["M9", 358.384, 112.592],
  ["M9", 20.464, 162.592],
  ["M9", 14.320, 162.592],
  ["M9", 8.176, 162.592],
  ["M9", 69.616, 162.592],
  ["M9", 63.472, 162.592],
  ["M9", 118.768, 162.592],
  ["M9", 112.624, 162.592],
  ["M9", 174.064, 162.592],
  ["M9", 167.920, 162.592],
  ["M9", 161.776, 162.592],
  ["M9", 223.216, 162.592],
  ["M9", 217.072, 162.592],
  ["M9", 210.928, 162.592],
  ["M9", 272.368, 162.592],
  ["M9", 266.224, 162.592],
  ["M9", 260.080, 162.592],
  ["M9", 321.520, 162.592],
  ["M9", 315.376, 162.592],
  ["M9", 309.232, 162.592],
  ["M9", 370.672, 162.592],
  ["M9", 364.528, 162.592],
  ["M9", 358.384, 162.592],
  ["M9", 20.464, 212.592],
  ["M9", 14.320, 212.592],
  ["M9", 8.176, 212.592],
  ["M9", 69.616, 212.592],
  ["M9", 63.472, 212.592],
  ["M9", 118.768, 212.592],
  ["M9", 112.624, 212.592],
  ["M9", 174.064, 212.592],
  ["M9", 167.920, 212.592],
  ["M9", 161.776, 212.592],
  ["M9", 223.216, 212.592],
  ["M9", 217.072, 212.592],
  ["M9", 210.928, 212.592],
  ["M9", 272.368, 212.592],
  ["M9", 266.224, 212.592],
  ["M9", 260.080, 212.592],
  ["M9", 321.520, 212.592],
  ["M9", 315.376, 212.592],
  ["M9", 309.232, 212.592],
  ["M9", 370.672, 212.592],
  ["M9", 364.528, 212.592],
  ["M9", 358.384, 212.592],
]
