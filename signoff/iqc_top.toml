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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["eth_tkeep[0]", "eth_tkeep[1]", "eth_tkeep[2]", "eth_tkeep[3]",
         "eth_tkeep[4]", "eth_tkeep[5]", "eth_tkeep[6]", "eth_tkeep[7]",
         "eth_tkeep[8]", "eth_tkeep[9]", "eth_tkeep[10]", "eth_tkeep[11]",
         "eth_tkeep[12]", "eth_tkeep[13]", "eth_tkeep[14]", "eth_tkeep[15]",
         "eth_tkeep[16]", "eth_tkeep[17]", "eth_tkeep[18]", "eth_tkeep[19]",
         "eth_tkeep[20]", "eth_tkeep[21]", "eth_tkeep[22]", "eth_tkeep[23]",
         "eth_tkeep[24]", "eth_tkeep[25]"]
reason = "a message is 282 bytes, so every beat keeps at least its first 26 bytes and eth_tkeep[25:0] is held at 1; bits 31:26 fall on the last beat of every message and stay under the check"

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
scheme = "synchroniser"
from = ["u_egress_q.read_gray", "u_egress_q.write_gray", "u_lane*.core_active", "u_lane*.smp_active", "u_ring.config_toggle", "u_ring.counter_ack", "u_ring.counter_request"]
reason = "queue Gray pointers, the lanes' clock requests and the ring's toggles, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_ring_n", "rst_core_n", "rst_smp_n"]
to = ["u_lane*.rst_ring_n", "u_lane*.rst_core_n", "u_lane*.rst_smp_n"]
reason = "raw resets passed to the lanes, which synchronize each one in their own reset block; the lane's sign-off checks those synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_eth_n", "rst_ring_n", "rst_core_n", "rst_smp_n"]
reason = "raw asynchronous resets, each into its domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_ring.stage[1]"]
reason = "the synchronized ring reset, which the other domains take through synchronizers of their own"

[[crossing]]
scheme = "qualified"
from = ["u_ring.pcid", "u_ring.src_hi", "u_ring.src_lo", "u_ring.dst_hi", "u_ring.dst_lo"]
reason = "message header settings held on the ring side and copied on the core clock only after the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.msg_count_hold", "u_ring.drop_queue_hold", "u_ring.drop_nobuf_hold", "u_ring.drop_bad_hold"]
reason = "counter snapshots held on the core side and copied on the ring clock only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_egress_q.write_request", "u_egress_q.write_nonempty", "u_egress_q.read_want", "u_egress_q.read_ack"]
to = ["u_sync_queue_eth.stage", "u_sync_queue_core.stage", "u_egress_q.u_write_request.stage", "u_egress_q.u_read_want.stage", "u_egress_q.u_read_ack.stage"]
reason = "queue restart handshake and clock requests; each request into the other side's clock gate is the OR of two of the sender's flops, which can glitch only while one term falls and the other rises and then delays the rising term's work by one cycle"

[[crossing]]
scheme = "other"
from = ["u_lane*.clk_sel_b", "u_clk_unit*.u_sync_a.stage", "u_clk_unit*.u_sync_b.stage", "u_clk_unit*.enable_a_q", "u_clk_unit*.enable_b_q"]
to = ["u_clk_unit*.u_sync_a.stage", "u_clk_unit*.u_sync_b.stage"]
reason = "glitch-free mux handshake: each leg's synchronizer takes the select AND the other leg's idle flag, so a leg opens only after the other leg has been closed for a cycle; the select changes only inside the switch sequence"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan inputs passed to the lanes' chains; they carry no data while scan_en is low, and shift is timed in its own mode"
