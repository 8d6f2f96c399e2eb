include = "signoff/iqc_top.limits.toml"
design = "designs/iqc_top.json"
patience = 3

[files]
synth = "build/iqc_top/1_synth.v"
def = "build/iqc_top/final.def"
gds = "build/iqc_top/final.gds"

# ECO
[frozen]
start = "build/iqc_top_start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Removed: the old next-state logic of the registers whose input changed,
# with the buffers that repair had put in it, once nothing read it. These
# 461 names are the "removed" lines of the ECO netlist stage's report
# (build/iqc_top/reports/12_eco_netlist.rpt), sorted.
# Added to the clock tree: the pace counter's five flops on the framer's
# clock leaf, and the spare flops, whose clock pins are tied low.
except = [
  "_052413_", "_052414_", "_052417_", "_052418_", "_052419_", "_052420_", "_052422_",
  "_052423_", "_052424_", "_052425_", "_052427_", "_052428_", "_052429_", "_052430_",
  "_052431_", "_052432_", "_052433_", "_052434_", "_052435_", "_052436_", "_052437_",
  "_052438_", "_052439_", "_052440_", "_052441_", "_052442_", "_052443_", "_052444_",
  "_052445_", "_052446_", "_052447_", "_052448_", "_052450_", "_052451_", "_052452_",
  "_052453_", "_052454_", "_052455_", "_052456_", "_052457_", "_052458_", "_052459_",
  "_052534_", "_052535_", "_052536_", "_052537_", "_052538_", "_052539_", "_052540_",
  "_052541_", "_052542_", "_052543_", "_052544_", "_052545_", "_052546_", "_052547_",
  "_052548_", "_052549_", "_052551_", "_052552_", "_052553_", "_052554_", "_052555_",
  "_052556_", "_052557_", "_052558_", "_052559_", "_052560_", "_052561_", "_052562_",
  "_052563_", "_052564_", "_052565_", "_052567_", "_052568_", "_052569_", "_052570_",
  "_052571_", "_052572_", "_052573_", "_052574_", "_052575_", "_052576_", "_052577_",
  "_052578_", "_052579_", "_052580_", "_052581_", "_052582_", "_052583_", "_052584_",
  "_052585_", "_052586_", "_052587_", "_052588_", "_052589_", "_052590_", "_052591_",
  "_052592_", "_052593_", "_052595_", "_052596_", "_052597_", "_052598_", "_052599_",
  "_052600_", "_052601_", "_052602_", "_052603_", "_052604_", "_052605_", "_052606_",
  "_052607_", "_052608_", "_052609_", "_052610_", "_052611_", "_052612_", "_052613_",
  "_052614_", "_052617_", "_052618_", "_052619_", "_052620_", "_052621_", "_052622_",
  "_052623_", "_052624_", "_052625_", "_052626_", "_052627_", "_052628_", "_052629_",
  "_052630_", "_052631_", "_052632_", "_052633_", "_052634_", "_052635_", "_052636_",
  "_052637_", "_052638_", "_052639_", "_052640_", "_052641_", "_052642_", "_052643_",
  "_052644_", "_052645_", "_052646_", "_052647_", "_052648_", "_052649_", "_052650_",
  "_052651_", "_052652_", "_052653_", "_052654_", "_052655_", "_052656_", "_052657_",
  "_052658_", "_052659_", "_052660_", "_052661_", "_052662_", "_052663_", "_052664_",
  "_052665_", "_052667_", "_052668_", "_052669_", "_052670_", "_052671_", "_052672_",
  "_052673_", "_052674_", "_052675_", "_052676_", "_052677_", "_052678_", "_052679_",
  "_052680_", "_052681_", "_052682_", "_052683_", "_052684_", "_052685_", "_052686_",
  "_052687_", "_052688_", "_052689_", "_052690_", "_052691_", "_052692_", "_052693_",
  "_052694_", "_052695_", "_052696_", "_052697_", "_052698_", "_052699_", "_052700_",
  "_052701_", "_052702_", "_052703_", "_052704_", "_052705_", "_052706_", "_052707_",
  "_052708_", "_052709_", "_052710_", "_052711_", "_052712_", "_052713_", "_052714_",
  "_052715_", "_052716_", "_052717_", "_052718_", "_052719_", "_052720_", "_052721_",
  "_052722_", "_052723_", "_052724_", "_052725_", "_052726_", "_052727_", "_052728_",
  "_052729_", "_052730_", "_052731_", "_052732_", "_052733_", "_052734_", "_052735_",
  "_052736_", "_052737_", "_052738_", "_052739_", "_052740_", "_052741_", "_052742_",
  "_052743_", "_052744_", "_052810_", "_052812_", "_052813_", "_052815_", "_052817_",
  "_052819_", "_052821_", "_052823_", "_055035_", "_055036_", "_055039_", "_067820_",
  "_067821_", "_067822_", "_067825_", "_067826_", "_067828_", "_067829_", "_067831_",
  "_067832_", "_067833_", "_069758_", "_069759_", "_069762_", "_069763_", "_069766_",
  "_069767_", "_069769_", "_069770_", "_070807_", "_070812_", "_070813_", "_070816_",
  "_070818_", "_071269_", "_071270_", "_071271_", "_071272_", "_071273_", "_071274_",
  "_071275_", "_071276_", "_072329_", "_072330_", "_072331_", "_072332_", "_072333_",
  "_072334_", "_072335_", "_072336_", "_072823_", "_072824_", "_072825_", "_072826_",
  "_073302_", "_073303_", "_073304_", "_073306_", "_076716_", "_076717_", "_076718_",
  "_076719_", "_076758_", "hold34555", "hold37984", "hold38676", "hold39413", "hold39430",
  "hold39454", "hold39479", "load_slew34770", "load_slew34773", "load_slew34774",
  "load_slew34776", "load_slew35588", "load_slew36745", "load_slew37262", "load_slew37428",
  "load_slew37452", "load_slew37485", "load_slew37563", "load_slew37923", "load_slew37930",
  "max_length36099", "max_length37397", "max_length37498", "rebuffer10004", "rebuffer10005",
  "rebuffer10007", "rebuffer10009", "rebuffer10010", "rebuffer10011", "rebuffer10012",
  "rebuffer10602", "rebuffer10603", "rebuffer10605", "rebuffer10606", "rebuffer10608",
  "rebuffer10609", "rebuffer10788", "rebuffer10789", "rebuffer10790", "rebuffer10791",
  "rebuffer10792", "rebuffer10793", "rebuffer10795", "rebuffer10796", "rebuffer10797",
  "rebuffer10798", "rebuffer10799", "rebuffer10897", "rebuffer10899", "rebuffer10900",
  "rebuffer10901", "rebuffer10902", "rebuffer10903", "rebuffer10904", "rebuffer10905",
  "rebuffer10906", "rebuffer10907", "rebuffer10908", "rebuffer10909", "rebuffer10910",
  "rebuffer10911", "rebuffer10912", "rebuffer10914", "rebuffer10915", "rebuffer10916",
  "rebuffer10917", "rebuffer10918", "rebuffer10919", "rebuffer10920", "rebuffer10921",
  "rebuffer10922", "rebuffer10923", "rebuffer10924", "rebuffer10925", "rebuffer10926",
  "rebuffer10927", "rebuffer10928", "rebuffer10929", "rebuffer10930", "rebuffer10931",
  "rebuffer10932", "rebuffer10933", "rebuffer10934", "rebuffer10935", "rebuffer10936",
  "rebuffer10937", "rebuffer10938", "rebuffer10939", "rebuffer10941", "rebuffer10942",
  "rebuffer10943", "rebuffer10944", "rebuffer10946", "rebuffer10947", "rebuffer10948",
  "rebuffer10949", "rebuffer10950", "rebuffer10951", "rebuffer10952", "rebuffer11048",
  "rebuffer14486", "rebuffer18657", "rebuffer18794", "rebuffer18953", "rebuffer19054",
  "rebuffer19055", "rebuffer19137", "rebuffer19156", "rebuffer19178", "rebuffer19192",
  "rebuffer21644", "rebuffer21645", "rebuffer21646", "rebuffer21647", "rebuffer21648",
  "rebuffer21649", "rebuffer26384", "rebuffer2974", "rebuffer2975", "rebuffer2978",
  "rebuffer2981", "rebuffer2982", "rebuffer2991", "rebuffer2993", "rebuffer2994",
  "rebuffer2995", "rebuffer2998", "rebuffer2999", "rebuffer3000", "rebuffer3001",
  "rebuffer3003", "rebuffer3004", "rebuffer3006", "rebuffer3007", "rebuffer3010",
  "rebuffer3015", "rebuffer3016", "rebuffer3019", "rebuffer3021", "rebuffer9027", "remap26745",
  "remap26838", "remap26873", "remap26895", "remap26932", "remap26933", "remap26983",
  "remap26984", "remap26985", "remap27034", "remap27058",
  "u_framer.pace*",
  "spare_*",
]
reason = "functional ECO of the framer's pace and row-half swap and the crossbar's bank map: the old logic of the changed registers goes, repair sizes up the row-half select flop, and the new registers and the spare flops join the clock tree"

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
names = ["eth_tkeep[*]"]
reason = "a message is 282 bytes, so every beat keeps at least its first 26 bytes and eth_tkeep[25:0] is held at 1"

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
