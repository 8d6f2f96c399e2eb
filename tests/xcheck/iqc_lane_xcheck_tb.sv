// Checks that no control output of the lane is unknown after a reset from an all-X start.
`timescale 1ns/1ps
module iqc_lane_xcheck_tb;

  localparam realtime RESET_NS = 100.0;     // minimum reset length
  localparam realtime IDLE_NS = 1000.0;     // quiet time before traffic
  localparam int REPORT_LIMIT = 5;
  localparam int OUTPUTS = 7;

  realtime check_ns = 4000.0;

  // CLOCKS
  // Every clock starts at a random phase and runs from time 0.
  logic clk_smp = 0;
  logic clk_core = 0;
  logic clk_ring = 0;

  task automatic run_clock(ref logic clk, input realtime half);
    #(($urandom % 1000) / 1000.0 * half);
    forever begin
      #(half) clk = ~clk;
    end
  endtask

  initial run_clock(clk_smp, 0.5086);       // clk_sa at rate A
  initial run_clock(clk_core, 0.5);
  initial run_clock(clk_ring, 5.0);

  // PORTS
  logic        rst_smp_n = 0;
  logic        rst_core_n = 0;
  logic        rst_ring_n = 0;
  logic [31:0] smp_tdata = '0;
  logic [3:0]  smp_tuser = '0;
  logic        smp_tvalid = 0;
  logic        fifo_valid;
  logic        fifo_pop = 0;
  logic [3:0]  fifo_axc;
  logic [1:0]  fifo_seq;
  logic [4:0]  fifo_index;
  logic [1:0]  fifo_words;
  logic [63:0] fifo_word0;
  logic [63:0] fifo_word1;
  logic        fifo_close;
  logic        fifo_bad;
  logic        fifo_urgent;
  logic [7:0]  fifo_samples;
  logic [3:0]  fifo_step;
  logic        fifo_table;
  logic [2:0]  fifo_coef_id;
  logic [15:0] fifo_first;
  logic        fifo_restart;
  logic        ring_in_valid = 0;
  logic        ring_in_write = 0;
  logic [2:0]  ring_in_hop = '0;
  logic [7:0]  ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_in_done = 0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic [2:0]  ring_out_hop;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic        ring_out_done;
  logic        clk_sel_b;
  logic        smp_active;
  logic        core_active;
  logic [23:0] scan_out;

  iqc_lane dut (
    .clk_smp        (clk_smp),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_smp_n      (rst_smp_n),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .smp_tdata      (smp_tdata),
    .smp_tuser      (smp_tuser),
    .smp_tvalid     (smp_tvalid),
    .fifo_valid     (fifo_valid),
    .fifo_pop       (fifo_pop),
    .fifo_axc       (fifo_axc),
    .fifo_seq       (fifo_seq),
    .fifo_index     (fifo_index),
    .fifo_words     (fifo_words),
    .fifo_word0     (fifo_word0),
    .fifo_word1     (fifo_word1),
    .fifo_close     (fifo_close),
    .fifo_bad       (fifo_bad),
    .fifo_urgent    (fifo_urgent),
    .fifo_samples   (fifo_samples),
    .fifo_step      (fifo_step),
    .fifo_table     (fifo_table),
    .fifo_coef_id   (fifo_coef_id),
    .fifo_first     (fifo_first),
    .fifo_restart   (fifo_restart),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_in_done   (ring_in_done),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_out_done  (ring_out_done),
    .clk_sel_b      (clk_sel_b),
    .smp_active     (smp_active),
    .core_active    (core_active),
    .scan_en        (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // RESETS
  // All three are asserted from time 0 and released in a random order, each
  // after at least the minimum length.
  logic checking = 0;
  logic traffic = 0;

  initial begin
    fork
      #(RESET_NS + ($urandom % 1000) / 100.0) rst_smp_n = 1;
      #(RESET_NS + ($urandom % 1000) / 100.0) rst_core_n = 1;
      #(RESET_NS + ($urandom % 1000) / 100.0) rst_ring_n = 1;
    join
    checking = 1;
  end

  // STIMULUS
  // The lane is left idle at first, then AxC 0 to 7 are enabled and fed at
  // rate A while reads pass through the ring.
  int unsigned sample_cycle;

  always @(posedge clk_smp) begin
    smp_tdata  <= $urandom;
    smp_tuser  <= 4'(sample_cycle % 8);
    smp_tvalid <= traffic && ($urandom % 4 != 0);
    sample_cycle <= sample_cycle + 1;
  end

  always @(posedge clk_core) begin
    fifo_pop <= checking && ($urandom % 2 == 0);
  end

  task automatic ring_word(input logic write, input logic [2:0] hop, input logic [7:0] addr,
                           input logic [31:0] data);
    @(posedge clk_ring);
    ring_in_valid <= 1;
    ring_in_write <= write;
    ring_in_hop   <= hop;
    ring_in_addr  <= addr;
    ring_in_data  <= data;
    ring_in_done  <= 0;
    @(posedge clk_ring);
    ring_in_valid <= 0;
    ring_in_write <= 0;
  endtask

  initial begin
    void'($value$plusargs("check_ns=%f", check_ns));
    wait (checking);
    repeat (4) begin
      ring_word(0, 3'($urandom), 8'($urandom % 6), $urandom);
    end
    #(IDLE_NS);
    ring_word(1, 3'd0, 8'h01, 32'h0000_00ff);
    traffic = 1;
    forever begin
      repeat ($urandom % 8) @(posedge clk_ring);
      ring_word(0, 3'($urandom), 8'($urandom % 6), $urandom);
    end
  end

  // CHECKS
  // Each output is sampled at the falling edge of its own clock, and the two
  // clock requests, which belong to no clock, at that of the fastest.
  int samples[string];
  int unknowns[string];
  int nonzero[string];
  realtime first_unknown[string];

  function automatic void expect_known(string name, logic [31:0] value);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknowns[name] = 0;
      nonzero[name] = 0;
    end
    samples[name]++;
    if (value != 0) begin
      nonzero[name]++;
    end
    if ($isunknown(value)) begin
      if (unknowns[name] == 0) begin
        first_unknown[name] = $realtime;
      end
      if (unknowns[name] < REPORT_LIMIT) begin
        $display("%0.3f ns: %s is unknown", $realtime, name);
      end
      unknowns[name]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      expect_known("fifo_valid", fifo_valid);
      expect_known("fifo_restart", fifo_restart);
      expect_known("fifo_close", fifo_close);
      expect_known("smp_active", smp_active);
      expect_known("core_active", core_active);
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      expect_known("clk_sel_b", clk_sel_b);
      expect_known("ring_out_valid", ring_out_valid);
    end
  end

  // SUMMARY
  initial begin
    int failures;
    wait (checking);
    #(check_ns);
    $display("%8s %8s %8s %14s  %s", "samples", "nonzero", "unknown", "first unknown", "output");
    foreach (samples[name]) begin
      if (unknowns[name] > 0) begin
        $display("%8d %8d %8d %11.3f ns  %s", samples[name], nonzero[name], unknowns[name],
                 first_unknown[name], name);
        failures++;
      end else begin
        $display("%8d %8d %8d %14s  %s", samples[name], nonzero[name], 0, "", name);
      end
    end
    if (samples.num() != OUTPUTS) begin
      $error("only %0d of %0d outputs were sampled", samples.num(), OUTPUTS);
    end else if (failures > 0) begin
      $error("%0d of %0d control outputs were unknown after reset", failures, OUTPUTS);
    end else if (nonzero["fifo_valid"] == 0 || nonzero["ring_out_valid"] == 0) begin
      $error("fifo_valid or ring_out_valid never rose, so the traffic did not reach the outputs");
    end else begin
      $display("PASS: no control output of the lane was unknown in %0.0f ns after reset", check_ns);
    end
    $finish;
  end

endmodule
