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

# Port budgets. The first rule that matches a port in its mode binds, so the
# scan ports come ahead of the rest.

# scan enable: held at 0 in func, and timed against the shift budget in shift (floorplan document)
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.0]

# scan ports: 73% and 70% outside, beside the top's lockup latches, and scan inputs
# at least 400 ps after the mean arrival (floorplan document)
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.4, 0.6599]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6328]

# partition port budgets: 55% of the period outside, and inputs at least
# 15 ps after the mean arrival, derived in the floorplan document
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.015, 0.4972]
output_ns = [0.0, 0.4972]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.4, 5.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.015, 5.5]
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

# The fetch response carries the whole store word. The partition uses the
# mantissas; the exponent and the tag (bits 255:216) are checked by the top.
[[allow]]
what = "unread_input"
names = ["ref_rsp_data[216]", "ref_rsp_data[217]", "ref_rsp_data[218]", "ref_rsp_data[219]", "ref_rsp_data[220]", "ref_rsp_data[221]", "ref_rsp_data[222]", "ref_rsp_data[223]", "ref_rsp_data[224]", "ref_rsp_data[225]", "ref_rsp_data[226]", "ref_rsp_data[227]", "ref_rsp_data[228]", "ref_rsp_data[229]", "ref_rsp_data[230]", "ref_rsp_data[231]", "ref_rsp_data[232]", "ref_rsp_data[233]", "ref_rsp_data[234]", "ref_rsp_data[235]", "ref_rsp_data[236]", "ref_rsp_data[237]", "ref_rsp_data[238]", "ref_rsp_data[239]", "ref_rsp_data[240]", "ref_rsp_data[241]", "ref_rsp_data[242]", "ref_rsp_data[243]", "ref_rsp_data[244]", "ref_rsp_data[245]", "ref_rsp_data[246]", "ref_rsp_data[247]", "ref_rsp_data[248]", "ref_rsp_data[249]", "ref_rsp_data[250]", "ref_rsp_data[251]", "ref_rsp_data[252]", "ref_rsp_data[253]", "ref_rsp_data[254]", "ref_rsp_data[255]"]
reason = "the exponent and tag bits of the reference word are not used inside the partition"

# Power and area recovery of release 1.1, against release 1.0.1's sign-off run
# of this level (power at TT on the bench's workload, floorplan document,
# Power and area recovery): power outside the macros 14.316 mW, cell area
# 7042.8 um2. The floors are 10% less power outside the macros and less cell area.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 12.884

[[goal]]
figure = "cell_area_um2"
max = 7042.7

# Release 1.2 keeps the recovery of release 1.1 in the new outline: power outside
# the macros and cell area at most 2% above release 1.1's sign-off run of this
# level (8.268 mW and 6,360.7 um2).
[[goal]]
figure = "logic_power_kept_mw"
value = "power_mw - macro_power_mw"
max = 8.433

[[goal]]
figure = "cell_area_um2"
max = 6488.0

# utilization against the specification's 54% (release 1.0.1: 55.23%), recorded only
[[goal]]
figure = "utilisation_pct"
