include = "signoff/iqc_top.limits.toml"
design = "designs/iqc_top.json"
patience = 3

[files]
synth = "build/iqc_top/1_synth.v"
def = "build/iqc_top/final.def"
gds = "build/iqc_top/final.gds"

# MODES
[[mode]]
name = "mode_a"
sdc = ["constraints/iqc_top_mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/iqc_top_mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "iqc_lane"
lef = "build/iqc_lane/iqc_lane.lef"
gds = "build/iqc_lane/final.gds"
lib = { slow = "build/iqc_lane/iqc_lane_slow.lib", fast = "build/iqc_lane/iqc_lane_fast.lib", typical = "build/iqc_lane/iqc_lane_typical.lib" }

# PORTS
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]

# Functional ports keep a budget while the chains shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
