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

# CROSSINGS
# Scan chain ends come first, so that no later entry takes them. The flop
# that ends a chain follows the stitching by location and moved with every
# new placement, so the entry takes any register into scan_out.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "chain ends of the scan chains; scan_out carries no data while scan_en is low, and shift is timed in its own mode"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_core_n", "rst_ring_n"]
reason = "raw asynchronous resets, each into its domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_smp_sync.stage[1]"]
reason = "the synchronized sample reset, which the ring side takes through a synchronizer of its own to start the reload"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray", "u_fifo.rd_state[0]", "u_fifo.wr_gray", "u_fifo.wr_state", "u_ring.ack", "u_ring.count_ack", "u_ring.count_request", "u_ring.drained", "u_ring.loaded", "u_ring.released", "u_ring.stop_request", "u_ring.u_wake_sync.stage[1]", "u_ring.update_toggle", "u_ring.wake"]
reason = "Gray pointers, restart states, toggles, requests, acknowledges and status flags, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.clear_flag", "u_ring.table_cur", "u_ring.code_table", "u_ring.step", "u_ring.clk_sel_b", "u_ring.enable", "u_ring.enable_twice", "u_ring.coef_id", "u_ring.coef_set"]
reason = "configuration held on the ring side and copied on the sample clock only after the synchronized update toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.drop_hold", "u_ring.bad_hold"]
reason = "counter snapshots taken on the sample clock at the edge where count_ack flips, and copied on the ring clock only while the synchronized count_ack matches count_request, which flips at that copy to ask for the next snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
to = ["u_fifo.fifo_entry"]
reason = "FIFO words, read on the core clock only behind the synchronized write pointer"
