include = "signoff/dpa_panel.limits.toml"
design = "designs/dpa_panel.json"

[files]
synth = "build/dpa_panel/synth/dpa_panel.v"
def = "build/dpa_panel/final/dpa_panel.def"
gds = "build/dpa_panel/final/dpa_panel.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# the top's memories, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/dpa_panel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpa_panel.sdc"]

# scan enable settles between shift and capture, so it is timed from the clock edge
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.0]

# partition port budgets: 55% of the period outside, derived in the floorplan document
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4972]
output_ns = [0.0, 0.4972]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"
