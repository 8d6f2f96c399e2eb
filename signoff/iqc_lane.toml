include = "signoff/iqc_lane.limits.toml"
design = "designs/iqc_lane.json"

[files]
synth = "build/iqc_lane/1_synth.v"
def = "build/iqc_lane/final.def"
gds = "build/iqc_lane/final.gds"

# MODES
[[mode]]
name = "mode_a"
sdc = ["constraints/iqc_lane_mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/iqc_lane_mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_lane_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# PORTS
# The lane's port budgets are its own (see the constraints); drivers and loads
# follow the top's.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "smp_t*"
modes = ["mode_a"]
input_ns = [0.02, 0.355]

[[timing.port]]
name = "smp_t*"
modes = ["mode_b"]
input_ns = [0.02, 0.474]

[[timing.port]]
name = "fifo_pop"
modes = ["mode_a", "mode_b"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = "fifo_*"
modes = ["mode_a", "mode_b"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.02, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["mode_a", "mode_b"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "clk_sel_b"
modes = ["mode_a", "mode_b"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 3.0]
output_ns = [0.0, 3.0]

# MEMORIES OF THE TOP
# The lane is tested where it stands, in the top's testbench, which needs
# the top's memories.
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
