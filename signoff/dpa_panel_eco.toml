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
# the 255 cells that flow/eco/eco_apply.tcl reports as removed (6_eco_apply.txt of the patch round)
except = ["_49759_", "_49760_", "_49761_", "_49780_", "_49781_", "_49783_", "_49850_", "_49851_",
  "_49853_", "_49854_", "_49855_", "_49856_", "_49857_", "_49858_", "_49859_", "_49860_",
  "_49861_", "_49862_", "_49863_", "_49864_", "_49865_", "_49866_", "_49867_", "_49868_",
  "_49869_", "_49870_", "_49871_", "_49872_", "_49873_", "_49874_", "_49875_", "_49876_",
  "_49877_", "_49878_", "_49879_", "_49880_", "_49881_", "_49882_", "_49883_", "_49884_",
  "_49885_", "_49886_", "_49887_", "_49888_", "_49889_", "_49890_", "_49891_", "_49892_",
  "_49893_", "_49894_", "_49895_", "_49896_", "_49897_", "_49898_", "_49899_", "_49900_",
  "_49901_", "_49902_", "_49903_", "_49904_", "_49905_", "_49906_", "_52516_", "_52517_",
  "_52518_", "_52519_", "_52520_", "_52521_", "_52522_", "_52523_", "_52524_", "_52525_",
  "_52526_", "_52527_", "_52528_", "_52529_", "_52530_", "_52531_", "_52532_", "_52533_",
  "_52534_", "_52535_", "_52536_", "_52537_", "_52543_", "_52544_", "_52545_", "_52546_",
  "_52547_", "_52548_", "_52549_", "_52550_", "_52551_", "_52552_", "_52553_", "_52554_",
  "_52555_", "_52556_", "_52557_", "_52558_", "_52559_", "_52560_", "_52561_", "_52562_",
  "_52563_", "_52564_", "_52565_", "_52566_", "_52567_", "_52568_", "_52569_", "_52570_",
  "_52571_", "_52572_", "_52573_", "_52574_", "_52575_", "_52576_", "_52577_", "_52578_",
  "_52579_", "_52580_", "_52581_", "_52582_", "_52583_", "_52584_", "_52585_", "_52586_",
  "_52587_", "_52588_", "_52589_", "_52590_", "_52591_", "_52592_", "_52593_", "_52594_",
  "_52595_", "_52596_", "_52597_", "_52598_", "_52599_", "_52600_", "_52601_", "_52602_",
  "_52603_", "_52604_", "_52605_", "_52606_", "_52607_", "_52608_", "_52609_", "_52610_",
  "_52611_", "_52612_", "_52613_", "_52614_", "_52615_", "_52616_", "_52617_", "_52618_",
  "_52619_", "_52620_", "_52621_", "_52622_", "_52623_", "_52624_", "_52625_", "_52626_",
  "_52627_", "_52628_", "_52629_", "_52630_", "_52631_", "_52632_", "_52633_", "_52634_",
  "_52635_", "_52636_", "_52637_", "_52638_", "_52639_", "_52640_", "_52641_", "_52642_",
  "_52643_", "_52644_", "_52645_", "_52646_", "_52647_", "_52648_", "_52649_", "_52650_",
  "_52651_", "_52652_", "_52653_", "_52654_", "_52655_", "_52656_", "_52657_", "_52658_",
  "_52659_", "_52660_", "_52661_", "_52662_", "_52663_", "_52664_", "_52665_", "_52666_",
  "_52667_", "_52668_", "_52669_", "_52670_", "_52671_", "_52672_", "_52673_", "_52674_",
  "_52675_", "_52676_", "rebuffer1104", "rebuffer1105", "rebuffer1178", "rebuffer1179",
  "rebuffer1180", "u_accum.gen_sram[0].u_sram.u_macro_10", "u_accum.gen_sram[0].u_sram.u_macro_11",
  "u_accum.gen_sram[0].u_sram.u_macro_12", "u_accum.gen_sram[0].u_sram.u_macro_13",
  "u_accum.gen_sram[0].u_sram.u_macro_14", "u_accum.gen_sram[0].u_sram.u_macro_15",
  "u_accum.gen_sram[0].u_sram.u_macro_16", "u_accum.gen_sram[0].u_sram.u_macro_9",
  "u_accum.gen_sram[1].u_sram.u_macro_17", "u_accum.gen_sram[1].u_sram.u_macro_18",
  "u_accum.gen_sram[1].u_sram.u_macro_19", "u_accum.gen_sram[1].u_sram.u_macro_20",
  "u_accum.gen_sram[1].u_sram.u_macro_21", "u_accum.gen_sram[1].u_sram.u_macro_22",
  "u_accum.gen_sram[1].u_sram.u_macro_23", "u_accum.gen_sram[1].u_sram.u_macro_24",
  "u_accum.gen_sram[2].u_sram.u_macro_25", "u_accum.gen_sram[2].u_sram.u_macro_26",
  "u_accum.gen_sram[2].u_sram.u_macro_27", "u_accum.gen_sram[2].u_sram.u_macro_28",
  "u_accum.gen_sram[2].u_sram.u_macro_29", "u_accum.gen_sram[2].u_sram.u_macro_30",
  "u_accum.gen_sram[2].u_sram.u_macro_31", "u_accum.gen_sram[2].u_sram.u_macro_32",
  "u_accum.gen_sram[3].u_sram.u_macro_33", "u_accum.gen_sram[3].u_sram.u_macro_34",
  "u_accum.gen_sram[3].u_sram.u_macro_35", "u_accum.gen_sram[3].u_sram.u_macro_36",
  "u_accum.gen_sram[3].u_sram.u_macro_37", "u_accum.gen_sram[3].u_sram.u_macro_38",
  "u_accum.gen_sram[3].u_sram.u_macro_39", "u_accum.gen_sram[3].u_sram.u_macro_40"]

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

# utilization against the specification's 54% (release 1.0.1: 55.989%), recorded only
[[goal]]
figure = "utilisation_pct"
