// Sample input register of the lane, with the drop rules and the close-only slots.
module iqc_lane_in (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] smp_tdata,
  input  logic [3:0]  smp_tuser,
  input  logic        smp_tvalid,

  input  logic        cfg_rate_b,
  input  logic [11:0] cfg_enable,
  input  logic        smp_stop,

  output logic        out_sample,
  output logic        out_close,
  output logic [3:0]  out_axc,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_restart,     // first sample after an enable, a switch or a reset

  output logic        drop_input,
  output logic        busy
);

  // INPUT REGISTER
  // The valid bit has no reset, so that a sample arriving in reset is still counted as dropped.
  logic        in_valid;
  logic [3:0]  in_axc;
  logic [31:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= smp_tvalid;
    in_axc <= smp_tuser;
    in_data <= smp_tdata;
  end

  // PER-AXC STATE
  logic [11:0]      usable;
  logic [11:0]      enable_prev;
  logic [11:0]      rise;
  logic [11:0]      restart;
  logic [11:0]      open;          // samples accepted since the last close slot
  logic [11:0]      pending;       // close slot owed
  logic [11:0][3:0] wait_count;    // cycles until the AxC may take a slot again
  logic [11:0]      waiting;

  assign usable = cfg_enable & {{4{cfg_rate_b}}, 8'hff};
  assign rise = cfg_enable & ~enable_prev;

  always_comb begin
    for (int a = 0; a < 12; a++) begin
      waiting[a] = wait_count[a] != 4'd0;
    end
  end

  // ACCEPT
  logic        accept;
  logic [15:0] usable_all;
  logic [15:0] blocked_all;
  logic [15:0] restart_all;

  assign usable_all = {4'd0, usable};
  assign blocked_all = {4'd0, waiting | pending};
  assign restart_all = {4'd0, restart | rise};
  assign accept = in_valid & ~rst & ~smp_stop & usable_all[in_axc] & ~blocked_all[in_axc];

  // CLOSE SLOT
  // A close waits for the AxC's spacing like a sample, so every unit sees an AxC at most once
  // in 8 (A) or 12 (B) cycles.
  logic [11:0] close_ready;
  logic        close_now;
  logic [3:0]  close_axc;

  assign close_ready = pending & ~waiting;

  always_comb begin
    close_axc = 4'd0;
    for (int a = 11; a >= 0; a--) begin
      if (close_ready[a]) begin
        close_axc = 4'(a);
      end
    end
  end

  assign close_now = ~rst & ~accept & (|close_ready);

  // STATE UPDATE
  logic [11:0] take;
  logic [11:0] shut;

  always_comb begin
    for (int a = 0; a < 12; a++) begin
      take[a] = accept & in_axc == 4'(a);
      shut[a] = close_now & close_axc == 4'(a);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_prev <= '0;
      restart <= '1;
      open <= '0;
      pending <= '0;
      wait_count <= '0;
    end else begin
      enable_prev <= cfg_enable;
      restart <= (restart | rise) & ~take;
      open <= (open | take) & ~shut;
      pending <= (pending | (open & (~usable | {12{smp_stop}}))) & ~shut;
      for (int a = 0; a < 12; a++) begin
        if (take[a] || shut[a]) begin
          wait_count[a] <= cfg_rate_b ? 4'd11 : 4'd7;
        end else if (waiting[a]) begin
          wait_count[a] <= wait_count[a] - 4'd1;
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_sample <= 1'b0;
      out_close <= 1'b0;
    end else begin
      out_sample <= accept;
      out_close <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    out_axc <= accept ? in_axc : close_axc;
    out_i <= in_data[31:16];
    out_q <= in_data[15:0];
    out_restart <= restart_all[in_axc];
    drop_input <= in_valid & ~accept;
  end

  assign busy = out_sample | out_close | (|open);

endmodule
