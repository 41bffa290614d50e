# dpa_top: reference store, crossbar, slot tracker, AXI4-Lite, four dpa_panel partitions
kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own; ceiling twice that
cells = 32000

[limits]
# 3% per rail in all, 2.5% of it from the supply points to the partition pins and the top's own cells
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 8.0
macro_mw.fakeram_32x46 = 1.0

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, half the core clock
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.808
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# panel ingress, across the die
[[timing.port]]
name = ["pnl*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# aligned output to the beamforming block
[[timing.port]]
name = ["bf*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

# AXI4-Lite, at its own clock
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# any other port in functional mode: half the core period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]

# every port in scan shift: half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# one PRB every 12 cycles at each partition
[[goal]]
figure = "bench_prb_cycles"
max = 12.0

# outline from the four partitions at their new outline, the channels and the hub band:
# 471.204 x 288.4 um with a shorter partition, or about 455 x 295.65 um with a narrower one
[[goal]]
figure = "die_area_um2"
max = 136000
