// Phase monitor that fails a run on any sample clock phase shorter than clk_sa allows.
`timescale 1ns/1ps
module iqc_tb_clk_monitor #(
  parameter string NAME = ""               // figure label; empty takes the lane from the bound scope
) (
  input logic clk,
  input logic rst_smp_n
);

  // The faster source, clk_sa, has a half period of 508.5 ps. The limit
  // leaves 8.5 ps for the rounding of the bench's half periods to its 1 ps
  // resolution. The runs are at zero delay, so the duty-cycle distortion of
  // the real clock path is left to the pulse-width checks of timing.
  localparam longint LIMIT_PS = 500;

  string  label;
  bit     released;
  logic   level;
  bit     edge_seen;
  longint edge_ps;
  longint shortest_ps;

  // START AND LABEL
  // A monitor bound into a clock unit takes the lane number from the unit's
  // instance name (u_clk_unit0 to u_clk_unit3).
  initial begin
    string path;
    released = 0;
    level = 1'bx;
    edge_seen = 0;
    edge_ps = 0;
    shortest_ps = 64'h7fff_ffff_ffff_ffff;
    label = NAME;
    if (label == "") begin
      path = $sformatf("%m");
      for (int i = 0; i + 10 < path.len(); i++) begin
        if (path.substr(i, i + 9) == "u_clk_unit") begin
          label = {"mux", path.substr(i + 10, i + 10)};
        end
      end
    end
  end

  // PHASES
  // The enables of the clock unit have no reset and settle within two
  // cycles of each source after power-up, while the sample side is still
  // held in reset. Phases are therefore judged from the first release of
  // rst_smp_n on. A phase counts only between two clean edges, so the
  // unknown start of a netlist is skipped.
  initial begin
    @(posedge rst_smp_n);
    released = 1;
  end

  always @(clk) begin
    realtime now;
    longint now_ps;
    longint phase_ps;
    // The time is read into a variable first, because Verilator takes
    // $realtime in whole nanoseconds inside a product.
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    if (!$isunknown(clk) && !$isunknown(level) && clk != level) begin
      if (edge_seen && released) begin
        phase_ps = now_ps - edge_ps;
        if (phase_ps < shortest_ps) begin
          shortest_ps = phase_ps;
          $display("FIGURE min_phase_ps_%s %0d", label, shortest_ps);
        end
        if (phase_ps < LIMIT_PS) begin
          $error("%s: %s phase of %0d ps ended at %0.3f ns, shorter than %0d ps",
                 label, level ? "high" : "low", phase_ps, $realtime, LIMIT_PS);
        end
      end
      edge_seen = 1;
      edge_ps = now_ps;
    end else begin
      edge_seen = 0;
    end
    level = clk;
  end

endmodule

// LANE PINS
bind iqc_tb iqc_tb_clk_monitor #(.NAME("lane0")) u_clk_monitor_lane0 (.clk(dut.u_lane0.clk_smp), .rst_smp_n(rst_smp_n));
bind iqc_tb iqc_tb_clk_monitor #(.NAME("lane1")) u_clk_monitor_lane1 (.clk(dut.u_lane1.clk_smp), .rst_smp_n(rst_smp_n));
bind iqc_tb iqc_tb_clk_monitor #(.NAME("lane2")) u_clk_monitor_lane2 (.clk(dut.u_lane2.clk_smp), .rst_smp_n(rst_smp_n));
bind iqc_tb iqc_tb_clk_monitor #(.NAME("lane3")) u_clk_monitor_lane3 (.clk(dut.u_lane3.clk_smp), .rst_smp_n(rst_smp_n));

// MUX OUTPUTS
// The clock units exist as modules in the RTL only. A netlist run binds the
// mux cells by their flattened names in a file of its own.
bind iqc_clk_unit iqc_tb_clk_monitor u_clk_monitor (.clk(clk_mux), .rst_smp_n(rst_smp_n));
