include = "signoff/dpa_panel.limits.toml"
design = "designs/dpa_panel_eco.json"

[files]
synth = "build/dpa_panel_eco/synth/dpa_panel.v"
def = "build/dpa_panel_eco/final/dpa_panel.def"
gds = "build/dpa_panel_eco/final/dpa_panel.gds"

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

# The late change is patched into the frozen, routed partition: its ports,
# pins and their order, its outline and the place of every cell stay. The
# patch removes the cells that it leaves without a load (the old logic of the
# changed registers' inputs and the ties on the SRAMs' spare data bits).
[frozen]
start = "build/dpa_panel/final/dpa_panel.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO on the closed partition: outline, pins and macros do not move, and only new cells are placed; the cells listed under except are removed because the patch leaves them without a load"
# the 261 cells that flow/eco/eco_apply.tcl reports as removed (the lines
# "removed NAME MASTER" of 6_eco_apply.txt of the patch round), written by
# flow/eco/frozen_except.py (make eco-frozen-table)
except = ["_43548_", "_43568_", "_43570_", "_43572_", "_43574_", "_43576_", "_43578_", "_43580_",
  "_43582_", "_43584_", "_43586_", "_43550_", "_43588_", "_43590_", "_43592_", "_43594_",
  "_43596_", "_43598_", "_43600_", "_43602_", "_43552_", "_43554_", "_43556_", "_43558_",
  "_43560_", "_43562_", "_43564_", "_43566_", "_43626_", "_43646_", "_43648_", "_43650_",
  "_43652_", "_43654_", "_43656_", "_43658_", "_43660_", "_43662_", "_43664_", "_43628_",
  "_43666_", "_43668_", "_43670_", "_43672_", "_43674_", "_43676_", "_43678_", "_43680_",
  "_43630_", "_43632_", "_43634_", "_43636_", "_43638_", "_43640_", "_43642_", "_43644_",
  "_43603_", "_43613_", "_43614_", "_43615_", "_43616_", "_43617_", "_43618_", "_43619_",
  "_43620_", "_43621_", "_43622_", "_43604_", "_43623_", "_43624_", "_43605_", "_43606_",
  "_43607_", "_43608_", "_43609_", "_43610_", "_43611_", "_43612_", "_43520_", "_43530_",
  "_43531_", "_43532_", "_43533_", "_43534_", "_43535_", "_43536_", "_43537_", "_43538_",
  "_43539_", "_43521_", "_43540_", "_43541_", "_43522_", "_43523_", "_43524_", "_43525_",
  "_43526_", "_43527_", "_43528_", "_43529_", "u_accum.gen_sram[0].u_sram.u_macro_9",
  "u_accum.gen_sram[0].u_sram.u_macro_10", "u_accum.gen_sram[0].u_sram.u_macro_11",
  "u_accum.gen_sram[0].u_sram.u_macro_12", "u_accum.gen_sram[0].u_sram.u_macro_13",
  "u_accum.gen_sram[0].u_sram.u_macro_14", "u_accum.gen_sram[0].u_sram.u_macro_15",
  "u_accum.gen_sram[0].u_sram.u_macro_16", "u_accum.gen_sram[1].u_sram.u_macro_17",
  "u_accum.gen_sram[1].u_sram.u_macro_18", "u_accum.gen_sram[1].u_sram.u_macro_19",
  "u_accum.gen_sram[1].u_sram.u_macro_20", "u_accum.gen_sram[1].u_sram.u_macro_21",
  "u_accum.gen_sram[1].u_sram.u_macro_22", "u_accum.gen_sram[1].u_sram.u_macro_23",
  "u_accum.gen_sram[1].u_sram.u_macro_24", "u_accum.gen_sram[2].u_sram.u_macro_25",
  "u_accum.gen_sram[2].u_sram.u_macro_26", "u_accum.gen_sram[2].u_sram.u_macro_27",
  "u_accum.gen_sram[2].u_sram.u_macro_28", "u_accum.gen_sram[2].u_sram.u_macro_29",
  "u_accum.gen_sram[2].u_sram.u_macro_30", "u_accum.gen_sram[2].u_sram.u_macro_31",
  "u_accum.gen_sram[2].u_sram.u_macro_32", "u_accum.gen_sram[3].u_sram.u_macro_33",
  "u_accum.gen_sram[3].u_sram.u_macro_34", "u_accum.gen_sram[3].u_sram.u_macro_35",
  "u_accum.gen_sram[3].u_sram.u_macro_36", "u_accum.gen_sram[3].u_sram.u_macro_37",
  "u_accum.gen_sram[3].u_sram.u_macro_38", "u_accum.gen_sram[3].u_sram.u_macro_39",
  "u_accum.gen_sram[3].u_sram.u_macro_40", "_40731_", "_40797_", "_40819_", "_40839_",
  "rebuffer909", "rebuffer910", "_43547_", "_43567_", "_43569_", "_43571_", "_43573_", "_43575_",
  "_43577_", "_43579_", "_43581_", "_43583_", "_43585_", "_43549_", "_43587_", "_43589_",
  "_43591_", "_43593_", "_43595_", "_43597_", "_43599_", "_43601_", "_43551_", "_43553_",
  "_43555_", "_43557_", "_43559_", "_43561_", "_43563_", "_43565_", "_43625_", "_43645_",
  "_43647_", "_43649_", "_43651_", "_43653_", "_43655_", "_43657_", "_43659_", "_43661_",
  "_43663_", "_43627_", "_43665_", "_43667_", "_43669_", "_43671_", "_43673_", "_43675_",
  "_43677_", "_43679_", "_43629_", "_43631_", "_43633_", "_43635_", "_43637_", "_43639_",
  "_43641_", "_43643_", "_40730_", "_40796_", "_40818_", "_40838_", "rebuffer911", "rebuffer828",
  "rebuffer827", "_40704_", "_40710_", "_40716_", "_40723_", "_40729_", "_40760_", "_40769_",
  "_40778_", "_40795_", "_40817_", "_40807_", "_40812_", "_40826_", "_40829_", "_40832_",
  "_40837_", "_40703_", "_40742_", "_40747_", "_40753_", "_40756_", "_40759_", "_40765_",
  "_40768_", "_40774_", "_40777_", "_40782_", "_40786_", "_40790_", "_40794_", "_40813_",
  "_40814_", "_40815_", "_40816_", "_40800_", "_40801_", "_40803_", "_40804_", "_40806_",
  "_40808_", "_40809_", "_40810_", "_40811_", "_40821_", "_40822_", "_40823_", "_40824_",
  "_40825_", "_40827_", "_40828_", "_40830_", "_40831_", "_40833_", "_40834_", "_40835_",
  "_40836_", "rebuffer754", "_40741_", "_40799_", "_40820_"]

# Targets of the ECO, from its plan: about 240 new registers (the threshold,
# the active copies, the group in progress and the exponent's way through the
# datapath), some 600 cells of logic and room for hold buffers, and no frozen
# cell moved.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_moved"
max = 0

# Power and area recovery of release 1.1, against release 1.0.1's sign-off run
# of this level (power at TT on the bench's workload, floorplan document,
# Power and area recovery): power outside the macros 14.655 mW, cell area
# 7179.4 um2. The floors are 10% less power outside the macros and less cell area.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 13.189

[[goal]]
figure = "cell_area_um2"
max = 7179.3

# Release 1.2 keeps the recovery of release 1.1 in the new outline: power outside
# the macros and cell area at most 2% above release 1.1's sign-off run of this
# level (8.720 mW and 6,508.8 um2).
[[goal]]
figure = "logic_power_kept_mw"
value = "power_mw - macro_power_mw"
max = 8.894

[[goal]]
figure = "cell_area_um2"
max = 6638.9

# utilization against the specification's 54% (release 1.0.1: 55.989%), recorded only
[[goal]]
figure = "utilisation_pct"
