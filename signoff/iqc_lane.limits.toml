kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_smp"
modes = ["mode_a"]
period_ns = 1.017
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_smp"
modes = ["mode_b"]
period_ns = 1.356
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_core"
modes = ["mode_a", "mode_b"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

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

# Outline frozen at RTL freeze: 56% utilization at 2:1
# (132.354 x 67.500 um die).
[[goal]]
figure = "die_area_um2"
max = 8934
