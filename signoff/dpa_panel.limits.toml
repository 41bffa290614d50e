# dpa_panel: one panel partition, four instances in dpa_top
kind = "block"
kit = "asap7"

# planned 25,000 cells; ceiling twice that
cells = 50000

[limits]
# 3% per rail in all, 0.5% of it inside the partition
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# one PRB every 12 cycles, in the workload run that tests the partition where it stands
[[goal]]
figure = "bench_prb_cycles"
max = 12.0

# outline at 54% utilization of the recovered partition (release 1.1: 9,249 um2 of cells,
# taps and SRAMs as routed, a core of about 17,130 um2 and 1.08 um margins); room for
# whole rows and sites in either direction
[[goal]]
figure = "die_area_um2"
max = 17850
