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
# The lane's port budgets are its own; the kit's drivers and loads follow
# the top's.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
