// Checks that no control output of the top is unknown after a reset from an all-X start.
`timescale 1ns/1ps
module iqc_top_xcheck_tb;

  localparam int LANES = 4;
  localparam realtime RESET_NS = 100.0;     // minimum reset length
  localparam realtime IDLE_NS = 1000.0;     // quiet time before traffic
  localparam int REPORT_LIMIT = 5;
  localparam int OUTPUTS = 6;

  realtime check_ns = 4000.0;

  // CLOCKS
  // Every clock starts at a random phase and runs from time 0.
  logic clk_core = 0;
  logic clk_sa = 0;
  logic clk_sb = 0;
  logic clk_eth = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;

  task automatic run_clock(ref logic clk, input realtime half);
    #(($urandom % 1000) / 1000.0 * half);
    forever begin
      #(half) clk = ~clk;
    end
  endtask

  initial run_clock(clk_core, 0.5);
  initial run_clock(clk_sa, 0.5086);        // 983.04 MHz
  initial run_clock(clk_sb, 0.6782);        // 737.28 MHz
  initial run_clock(clk_eth, 1.28);
  initial run_clock(clk_ring, 5.0);
  initial run_clock(clk_scan, 5.0);

  // PORTS
  logic                       rst_core_n = 0;
  logic                       rst_smp_n = 0;
  logic                       rst_eth_n = 0;
  logic                       rst_ring_n = 0;
  logic [LANES-1:0][31:0]     smp_tdata = '0;
  logic [LANES-1:0][3:0]      smp_tuser = '0;
  logic [LANES-1:0]           smp_tvalid = '0;
  logic [255:0]               eth_tdata;
  logic [31:0]                eth_tkeep;
  logic                       eth_tlast;
  logic                       eth_tvalid;
  logic                       eth_tready = 0;
  logic                       ring_in_valid = 0;
  logic                       ring_in_write = 0;
  logic [2:0]                 ring_in_hop = '0;
  logic [7:0]                 ring_in_addr = '0;
  logic [31:0]                ring_in_data = '0;
  logic                       ring_in_done = 0;
  logic                       ring_out_valid;
  logic                       ring_out_write;
  logic [2:0]                 ring_out_hop;
  logic [7:0]                 ring_out_addr;
  logic [31:0]                ring_out_data;
  logic                       ring_out_done;
  logic [143:0]               scan_out;

  iqc_top dut (
    .smp0_tdata     (smp_tdata[0]),
    .smp0_tuser     (smp_tuser[0]),
    .smp0_tvalid    (smp_tvalid[0]),
    .smp1_tdata     (smp_tdata[1]),
    .smp1_tuser     (smp_tuser[1]),
    .smp1_tvalid    (smp_tvalid[1]),
    .smp2_tdata     (smp_tdata[2]),
    .smp2_tuser     (smp_tuser[2]),
    .smp2_tvalid    (smp_tvalid[2]),
    .smp3_tdata     (smp_tdata[3]),
    .smp3_tuser     (smp_tuser[3]),
    .smp3_tvalid    (smp_tvalid[3]),
    .eth_tdata      (eth_tdata),
    .eth_tkeep      (eth_tkeep),
    .eth_tlast      (eth_tlast),
    .eth_tvalid     (eth_tvalid),
    .eth_tready     (eth_tready),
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
    .clk_core       (clk_core),
    .clk_sa         (clk_sa),
    .clk_sb         (clk_sb),
    .clk_eth        (clk_eth),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_smp_n      (rst_smp_n),
    .rst_eth_n      (rst_eth_n),
    .rst_ring_n     (rst_ring_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (144'd0),
    .scan_out       (scan_out)
  );

  // RESETS
  // All four are asserted from time 0 and released in a random order, each
  // after at least the minimum length.
  logic checking = 0;
  logic traffic = 0;

  initial begin
    fork
      #(RESET_NS + ($urandom % 1000) / 100.0) rst_core_n = 1;
      #(RESET_NS + ($urandom % 1000) / 100.0) rst_smp_n = 1;
      #(RESET_NS + ($urandom % 1000) / 100.0) rst_eth_n = 1;
      #(RESET_NS + ($urandom % 1000) / 100.0) rst_ring_n = 1;
    join
    checking = 1;
  end

  // STIMULUS
  // The top is left idle at first, then AxC 0 to 7 of every lane are enabled
  // and fed at rate A while reads pass through the ring.
  int unsigned sample_cycle;

  always @(posedge clk_sa) begin
    for (int lane = 0; lane < LANES; lane++) begin
      smp_tdata[lane]  <= $urandom;
      smp_tuser[lane]  <= 4'((sample_cycle + lane) % 8);
      smp_tvalid[lane] <= traffic && ($urandom % 4 != 0);
    end
    sample_cycle <= sample_cycle + 1;
  end

  always @(posedge clk_eth) begin
    eth_tready <= $urandom % 4 != 0;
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
      ring_word(0, 3'($urandom), 8'($urandom % 10), $urandom);
    end
    #(IDLE_NS);
    for (int lane = 0; lane < LANES; lane++) begin
      ring_word(1, 3'(lane + 1), 8'h01, 32'h0000_00ff);
    end
    traffic = 1;
    forever begin
      repeat ($urandom % 8) @(posedge clk_ring);
      ring_word(0, 3'($urandom), 8'($urandom % 10), $urandom);
    end
  end

  // CHECKS
  // Each output is sampled at the falling edge of its own clock.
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

  always @(negedge clk_eth) begin
    if (checking) begin
      expect_known("eth_tvalid", eth_tvalid);
      expect_known("eth_tlast", eth_tlast);
      expect_known("eth_tkeep", eth_tkeep);
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      expect_known("ring_out_valid", ring_out_valid);
      expect_known("ring_out_done", ring_out_done);
      expect_known("ring_out_write", ring_out_write);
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
    end else if (nonzero["eth_tvalid"] == 0 || nonzero["ring_out_valid"] == 0) begin
      $error("eth_tvalid or ring_out_valid never rose, so the traffic did not reach the outputs");
    end else begin
      $display("PASS: no control output of the top was unknown in %0.0f ns after reset", check_ns);
    end
    $finish;
  end

endmodule
