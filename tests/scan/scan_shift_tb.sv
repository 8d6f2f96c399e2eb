// Shifts a random pattern through every scan chain of a stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;
  import scan_shift_chains::*;

  localparam int CYCLES = 2 * LONGEST + 100;
  localparam realtime HALF = 5.0;           // 100 MHz scan clock
  localparam int SETTLE = LONGEST + 10;     // first cycle of the power window
  localparam int WINDOW = 200;              // cycles in the power window

  logic              clk_scan = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk_scan (clk_scan),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT
  // The outputs are read and the inputs changed at each falling edge, so a
  // chain of n flops returns at read c what was sent at read c - n.
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // With +alternate each input toggles on every cycle from a random phase,
  // so once the chains are full every flop toggles on every cycle.
  // +activity=FILE then dumps the nets over the window of that steady shift.
  bit                alternate;
  string             activity;
  logic [CHAINS-1:0] phase;

  initial begin
    alternate = $test$plusargs("alternate");
    if (!$value$plusargs("activity=%s", activity)) begin
      activity = "";
    end
    if (activity != "" && (!alternate || SETTLE + WINDOW >= CYCLES)) begin
      $fatal(1, "a power dump needs +alternate and %0d cycles", SETTLE + WINDOW + 1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      phase[chain] = 1'($urandom);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(HALF) clk_scan = 1;
      #(HALF) clk_scan = 0;
      seen[cycle] = scan_out;
      if (activity != "" && cycle == SETTLE) begin
        $dumpfile(activity);
        dut.dump_nets();
        $display("FIGURE shift_start_ns %0.1f", $realtime);
      end
      if (activity != "" && cycle == SETTLE + WINDOW) begin
        $display("FIGURE shift_end_ns %0.1f", $realtime);
      end
      if (activity != "" && cycle == SETTLE + WINDOW + 1) begin
        $dumpoff;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = alternate ? phase[chain] ^ 1'(cycle) : 1'($urandom);
      end
      sent[cycle] = scan_in;
    end
    report();
    if (alternate) begin
      report_toggles();
    end
    $finish;
  end

  // CHECKS
  function automatic bit follows(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // A failing chain is described by what it does instead: unknown, stuck, or
  // the shortest delay and polarity at which its output follows its input.
  function automatic string behaviour(int chain);
    int ones = 0;
    int zeros = 0;
    for (int cycle = CYCLES - LONGEST; cycle < CYCLES; cycle++) begin
      ones += seen[cycle][chain] === 1'b1;
      zeros += seen[cycle][chain] === 1'b0;
    end
    if (ones + zeros < LONGEST) begin
      return "unknown";
    end
    if (ones == 0 || zeros == 0) begin
      return $sformatf("stuck at %0d", ones > 0);
    end
    for (int delay = 1; delay < CYCLES - LONGEST; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (follows(chain, delay, invert)) begin
          return $sformatf("%0d flops, %s", delay, invert ? "inverting" : "not inverting");
        end
      end
    end
    return "follows no delay of its input";
  endfunction

  task automatic report();
    int failures = 0;
    bit invert;
    string polarity;
    string result;
    $display("%5s %6s %9s  %s", "chain", "flops", "polarity", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      invert = INVERT[chain] > 0;
      if (INVERT[chain] < 0) begin
        invert = follows(chain, LENGTH[chain], 1);
      end
      polarity = invert ? "inverts" : "keeps";
      if (follows(chain, LENGTH[chain], invert)) begin
        result = INVERT[chain] < 0 ? "pass, polarity as seen in the shift" : "pass";
      end else begin
        result = $sformatf("FAIL: %s", behaviour(chain));
        polarity = INVERT[chain] < 0 ? "unknown" : polarity;
        failures++;
      end
      $display("%5d %6d %9s  %s", chain, LENGTH[chain], polarity, result);
    end
    if (failures > 0) begin
      $error("%0d of %0d scan chains failed the shift", failures, CHAINS);
    end else begin
      $display("PASS: %0d scan chains shifted %0d cycles, longest %0d flops", CHAINS, CYCLES, LONGEST);
    end
  endtask

  // Share of chain outputs that changed on each cycle of the power window.
  task automatic report_toggles();
    int toggles = 0;
    for (int cycle = SETTLE + 1; cycle <= SETTLE + WINDOW; cycle++) begin
      toggles += $countones(seen[cycle] ^ seen[cycle - 1]);
    end
    $display("FIGURE shift_toggle_pct %0.2f", 100.0 * toggles / (CHAINS * WINDOW));
  endtask

endmodule
