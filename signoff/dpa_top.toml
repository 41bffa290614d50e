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
