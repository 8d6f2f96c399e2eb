// Copy monitor that flags a ring-side copy of a lane counter taken too soon after its snapshot changed.
`timescale 1ns/1ps
module iqc_tb_copy_monitor #(
  parameter realtime RING_NS = 10.0,
  parameter realtime SAMPLE_NS = 1.356,     // clk_sb, the slower sample clock
  parameter int      STAGES = 2             // synchronizer of the counter request
) (
  input logic        clk_ring,
  input logic        clk_smp,
  input logic [15:0] drop_hold,
  input logic [15:0] bad_hold,
  input logic [15:0] drop_copy,
  input logic [15:0] bad_copy
);

  // SAFE TIME
  // A request that flips at a ring edge passes the synchronizer and reaches
  // the snapshot within STAGES + 1 sample edges, so a snapshot taken on time
  // has held still for at least SAFE_NS when the next ring edge copies it.
  // A later change means the sample clock paused, and a longer pause puts
  // the change on the copying edge itself.
  localparam realtime SAFE_NS = RING_NS - (STAGES + 1) * SAMPLE_NS;

  string   label;
  realtime drop_changed = -1000.0;
  realtime bad_changed = -1000.0;
  int      copies = 0;
  int      late_snapshots = 0;
  int      late_copies = 0;
  int      pauses = 0;
  realtime last_smp_edge = 0.0;
  bit      required = 0;

  initial begin
    string path;
    string test;
    label = "lane";
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") begin
        label = {"lane", path.substr(i + 6, i + 6)};
      end
    end
    if ($value$plusargs("test=%s", test)) begin
      required = test == "counter_copy";
    end
  end

  always @(drop_hold) begin
    drop_changed = $realtime;
  end

  always @(bad_hold) begin
    bad_changed = $realtime;
  end

  // Pauses longer than two sample periods while the clock runs, for the
  // summary only.
  always @(posedge clk_smp) begin
    if ($realtime - last_smp_edge > 2.0 * SAMPLE_NS && $realtime - last_smp_edge < 20.0) begin
      pauses++;
    end
    last_smp_edge = $realtime;
  end

  // COPIES
  // The copy registers are sampled 1 ps after the ring edge. A copy that
  // moved to the snapshot's value was taken at that edge.
  task automatic judge(input string name, input logic [15:0] hold, input realtime changed,
                       input logic [15:0] earlier, input logic [15:0] later, input realtime ring_edge);
    if (ring_edge - changed < SAFE_NS) begin
      late_snapshots++;
      if (later !== earlier && later === hold) begin
        late_copies++;
        $display("ERROR %0.3f ns: copy monitor %s: %s snapshot %0d copied %0.3f ns after it changed, under the safe %0.3f ns",
                 ring_edge, label, name, hold, ring_edge - changed, SAFE_NS);
      end
    end
  endtask

  always @(posedge clk_ring) begin
    realtime ring_edge;
    logic [15:0] drop_value;
    logic [15:0] bad_value;
    logic [15:0] drop_before;
    logic [15:0] bad_before;
    realtime drop_at;
    realtime bad_at;
    ring_edge = $realtime;
    drop_value = drop_hold;
    bad_value = bad_hold;
    drop_at = drop_changed;
    bad_at = bad_changed;
    drop_before = drop_copy;
    bad_before = bad_copy;
    #(0.001);
    copies += int'(drop_copy !== drop_before) + int'(bad_copy !== bad_before);
    judge("DROP_INPUT", drop_value, drop_at, drop_before, drop_copy, ring_edge);
    judge("CHUNK_BAD", bad_value, bad_at, bad_before, bad_copy, ring_edge);
  end

  final begin
    $display("copy monitor %s: safe time %0.3f ns, %0d copies of a new value, %0d sample clock pauses, %0d late snapshots, %0d copied late",
             label, SAFE_NS, copies, pauses, late_snapshots, late_copies);
    if (copies == 0) begin
      $display("ERROR copy monitor %s: no copy of a new counter value seen", label);
    end
    if (required && late_snapshots == 0) begin
      $display("ERROR copy monitor %s: no snapshot changed within %0.3f ns of a ring edge, so no copy was put to the test", label, SAFE_NS);
    end
  end

endmodule

bind iqc_lane_ring iqc_tb_copy_monitor u_copy_monitor (
  .clk_ring(clk_ring),
  .clk_smp(clk_smp),
  .drop_hold(drop_hold),
  .bad_hold(bad_hold),
  .drop_copy(drop_copy),
  .bad_copy(bad_copy)
);
