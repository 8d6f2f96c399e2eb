// Glitch-free sample clock mux and sample clock gate of one lane.
module iqc_clk_unit (
  input  logic clk_sa,
  input  logic clk_sb,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic select_b,        // lane clk_sel_b, asynchronous
  input  logic smp_active,      // asynchronous
  input  logic rst_smp_n,       // asynchronous
  output logic clk_smp
);

  logic enable_a;
  logic enable_a_q;
  logic busy_a;
  logic enable_b;
  logic enable_b_q;
  logic busy_b;
  logic clk_leg_a;
  logic clk_leg_b;
  logic clk_mux;
  logic active;
  logic reset_request;
  logic reset_a;
  logic reset_b;

  // SAMPLE RESET AT THE LEGS
  // A sample reset drives the mux to its A leg through the normal handshake,
  // whatever the select and the handshake flops hold: leg B closes and leg A
  // opens once B is idle. The lane's own sample reset then runs on a known
  // clock, and the lane returns its select to A from it. Without this the
  // handshake flops, which have no reset, and the select, which the lane
  // resets from the sample clock, hold each other unknown.
  iqc_sync u_sync_reset_a (
    .clk (clk_sa),
    .rst (1'b0),
    .d   (~rst_smp_n),
    .q   (reset_a)
  );

  iqc_sync u_sync_reset_b (
    .clk (clk_sb),
    .rst (1'b0),
    .d   (~rst_smp_n),
    .q   (reset_b)
  );

  // LEG A
  // A leg counts as busy from its enable until one cycle after the enable
  // falls, which covers its last gated pulse.
  iqc_sync u_sync_a (
    .clk (clk_sa),
    .rst (1'b0),
    .d   ((~select_b | reset_a) & ~busy_b),
    .q   (enable_a)
  );

  always_ff @(posedge clk_sa) begin
    enable_a_q <= enable_a;
  end

  assign busy_a = enable_a | enable_a_q;

  iqc_clk_gate u_leg_a (
    .clk         (clk_sa),
    .enable      (enable_a),
    .test_enable (scan_mode),
    .gclk        (clk_leg_a)
  );

  // LEG B
  iqc_sync u_sync_b (
    .clk (clk_sb),
    .rst (1'b0),
    .d   (select_b & ~reset_b & ~busy_a),
    .q   (enable_b)
  );

  always_ff @(posedge clk_sb) begin
    enable_b_q <= enable_b;
  end

  assign busy_b = enable_b | enable_b_q;

  iqc_clk_gate u_leg_b (
    .clk         (clk_sb),
    .enable      (enable_b & ~scan_mode),
    .test_enable (1'b0),
    .gclk        (clk_leg_b)
  );

  // MUX
  // The select rises with the B enable and falls one B cycle after it, so it
  // moves only while both gated legs are low.
  iqc_clk_mux u_mux (
    .clk0    (clk_leg_a),
    .clk1    (clk_leg_b),
    .select  (busy_b & ~scan_mode),
    .clk_out (clk_mux)
  );

  // SAMPLE GATE
  // The reset request uses four stages so that the gate stays open for two
  // edges after the lane's own two-stage synchronizer has released.
  iqc_sync u_sync_active (
    .clk (clk_mux),
    .rst (1'b0),
    .d   (smp_active),
    .q   (active)
  );

  iqc_sync #(
    .STAGES (4)
  ) u_sync_reset (
    .clk (clk_mux),
    .rst (1'b0),
    .d   (~rst_smp_n),
    .q   (reset_request)
  );

  iqc_clk_gate u_smp_gate (
    .clk         (clk_mux),
    .enable      (active | reset_request),
    .test_enable (scan_en),
    .gclk        (clk_smp)
  );

endmodule
