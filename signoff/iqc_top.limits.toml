kind = "block"
kit = "asap7"
# Twice the planned 44,000 cells of its own, corrected at first synthesis
# from 15,000: chunk control keeps the 96 half-buffer headers in registers.
cells = 88000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["mode_a", "mode_b"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_sa"
modes = ["mode_a", "mode_b"]
period_ns = 1.017
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_sb"
modes = ["mode_a", "mode_b"]
period_ns = 1.356
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_eth"
modes = ["mode_a", "mode_b"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "clk_ring"
modes = ["mode_a", "mode_b"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "smp*"
modes = ["mode_a"]
input_ns = [0.0, 0.407]

[[timing.port]]
name = "smp*"
modes = ["mode_b"]
input_ns = [0.0, 0.542]

[[timing.port]]
name = "eth_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 1.28]
output_ns = [0.0, 1.28]

[[timing.port]]
name = "ring_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.0

# Outline frozen at RTL freeze: 52% utilization at 1:1.3, lanes in a column
# on the west (284.418 x 368.550 um die).
[[goal]]
figure = "die_area_um2"
max = 104823
