// Closed-loop linear predictor and quantizer of the lane's AxCs.
module iqc_pred #(
  parameter int ORDER = 2
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   in_sample,
  input  logic                   in_close,
  input  logic [3:0]             in_axc,
  input  logic [15:0]            in_i,
  input  logic [15:0]            in_q,
  input  logic                   in_restart,
  input  logic                   restarting,    // lane FIFO write side restarting

  input  logic [11:0][3:0]       cfg_step,
  input  logic [11:0][2:0][15:0] cfg_coef,
  input  logic [11:0][2:0]       cfg_coef_id,
  input  logic                   cfg_table_cur,

  input  logic                   end_next,      // the AxC's next sample closes its chunk
  input  logic [3:0]             end_axc,

  output logic                   out_sample,
  output logic                   out_close,
  output logic [3:0]             out_axc,
  output logic [15:0]            out_qi,
  output logic [15:0]            out_qq,
  output logic                   out_restart,
  output logic                   out_abort,     // the slot met a lane FIFO restart
  output logic [3:0]             out_step,
  output logic                   out_table,
  output logic [2:0]             out_coef_id,

  output logic                   old_table,     // a started chunk uses the table that is not current
  output logic                   busy
);

  // SLOT TAGS
  typedef struct packed {
    logic [3:0] axc;
    logic       restart;
    logic       first;
    logic [3:0] step;
    logic       table_sel;
    logic [2:0] coef_id;
  } tag_t;

  function automatic logic signed [15:0] sat16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sh7fff;
    end else if (value < -34'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // PER-AXC STATE
  logic [11:0]        fresh;                  // next sample starts a chunk
  logic [11:0]        end_pending;
  logic signed [15:0] hist_i [12][ORDER];
  logic signed [15:0] hist_q [12][ORDER];
  logic signed [15:0] chunk_coef [12][ORDER];
  logic [11:0][3:0]   chunk_step;
  logic [11:0][2:0]   chunk_coef_id;
  logic [11:0]        chunk_table;

  // PIPELINE REGISTERS
  logic [7:1]         sample;                 // slot kind per stage
  logic [7:1]         close;
  logic [7:1]         abort;
  tag_t               tag1, tag2, tag3, tag4, tag5, tag6;
  logic [3:0]         axc7;
  logic               first7;
  logic signed [15:0] h1_i [ORDER];
  logic signed [15:0] h1_q [ORDER];
  logic signed [15:0] c1 [ORDER];
  logic signed [15:0] x1_i, x1_q, x2_i, x2_q, x3_i, x3_q, x4_i, x4_q;
  logic signed [23:0] mh2_i [ORDER];
  logic signed [23:0] mh2_q [ORDER];
  logic signed [23:0] ml2_i [ORDER];
  logic signed [23:0] ml2_q [ORDER];
  logic signed [31:0] prod3_i [ORDER];
  logic signed [31:0] prod3_q [ORDER];
  logic signed [15:0] p4_i, p4_q, p5_i, p5_q, p6_i, p6_q;
  logic signed [17:0] biased5_i, biased5_q;
  logic signed [15:0] q6_i, q6_q;
  logic signed [31:0] sum7_i, sum7_q;
  logic signed [15:0] xr7_i, xr7_q;

  // STAGE 0: HISTORY READ
  // AxC numbers 12 to 15 come only from the power-up state of the input stage. They read
  // zero rather than past the end of the per-AxC state.
  logic first0;
  logic axc_valid;

  assign axc_valid = in_axc < 4'd12;
  assign first0 = in_sample & (axc_valid ? fresh[in_axc] : 1'b0);

  always_ff @(posedge clk) begin
    tag1.axc <= in_axc;
    tag1.restart <= in_restart;
    tag1.first <= first0;
    tag1.step <= axc_valid ? chunk_step[in_axc] : 4'd0;
    tag1.table_sel <= axc_valid ? chunk_table[in_axc] : 1'b0;
    tag1.coef_id <= axc_valid ? chunk_coef_id[in_axc] : 3'd0;
    x1_i <= in_i;
    x1_q <= in_q;
    for (int k = 0; k < ORDER; k++) begin
      h1_i[k] <= first0 ? 16'sd0 : (axc_valid ? hist_i[in_axc][k] : 16'sd0);
      h1_q[k] <= first0 ? 16'sd0 : (axc_valid ? hist_q[in_axc][k] : 16'sd0);
      c1[k] <= axc_valid ? chunk_coef[in_axc][k] : 16'sd0;
    end
  end

  // STAGE 1: PARTIAL PRODUCTS
  // Each 16x16 product is split on the history's low byte so that either half fits a cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < ORDER; k++) begin
      mh2_i[k] <= c1[k] * $signed(h1_i[k][15:8]);
      mh2_q[k] <= c1[k] * $signed(h1_q[k][15:8]);
      ml2_i[k] <= c1[k] * $signed({1'b0, h1_i[k][7:0]});
      ml2_q[k] <= c1[k] * $signed({1'b0, h1_q[k][7:0]});
    end
    x2_i <= x1_i;
    x2_q <= x1_q;
  end

  // STAGE 2: PRODUCTS
  always_ff @(posedge clk) begin
    for (int k = 0; k < ORDER; k++) begin
      prod3_i[k] <= (32'(mh2_i[k]) <<< 8) + 32'(ml2_i[k]);
      prod3_q[k] <= (32'(mh2_q[k]) <<< 8) + 32'(ml2_q[k]);
    end
    x3_i <= x2_i;
    x3_q <= x2_q;
  end

  // STAGE 3: PREDICTION
  logic signed [33:0] sum3_i, sum3_q;

  always_comb begin
    sum3_i = 34'sd8192;
    sum3_q = 34'sd8192;
    for (int k = 0; k < ORDER; k++) begin
      sum3_i = sum3_i + 34'(prod3_i[k]);
      sum3_q = sum3_q + 34'(prod3_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    p4_i <= sat16(sum3_i >>> 14);
    p4_q <= sat16(sum3_q >>> 14);
    x4_i <= x3_i;
    x4_q <= x3_q;
  end

  // STAGE 4: RESIDUAL
  // The quantizer's rounding is added here, where the stage has room for a third operand.
  logic signed [17:0] round4;

  assign round4 = (tag4.step == 4'd0) ? 18'sd0 : (18'sd1 <<< (tag4.step - 4'd1));

  always_ff @(posedge clk) begin
    biased5_i <= 18'(x4_i) - 18'(p4_i) + round4;
    biased5_q <= 18'(x4_q) - 18'(p4_q) + round4;
    p5_i <= p4_i;
    p5_q <= p4_q;
  end

  // STAGE 5: QUANTIZE
  logic signed [17:0] scaled5_i, scaled5_q;

  assign scaled5_i = biased5_i >>> tag5.step;
  assign scaled5_q = biased5_q >>> tag5.step;

  always_ff @(posedge clk) begin
    q6_i <= sat16(34'(scaled5_i));
    q6_q <= sat16(34'(scaled5_q));
    p6_i <= p5_i;
    p6_q <= p5_q;
  end

  // STAGE 6: RECONSTRUCT
  // The sum is saturated in the writeback stage, which has the slack for it.
  always_ff @(posedge clk) begin
    sum7_i <= 32'(p6_i) + (32'(q6_i) <<< tag6.step);
    sum7_q <= 32'(p6_q) + (32'(q6_q) <<< tag6.step);
  end

  // SLOT PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      sample <= '0;
      close <= '0;
      abort <= '0;
    end else begin
      sample <= {sample[6:1], in_sample};
      close <= {close[6:1], in_close};
      abort <= {abort[6:1], 1'b0} | {7{restarting}};
    end
  end

  always_ff @(posedge clk) begin
    tag2 <= tag1;
    tag3 <= tag2;
    tag4 <= tag3;
    tag5 <= tag4;
    tag6 <= tag5;
    axc7 <= tag6.axc;
    first7 <= tag6.first;
  end

  // STAGE 7: WRITEBACK
  assign xr7_i = sat16(34'(sum7_i));
  assign xr7_q = sat16(34'(sum7_q));

  // A chunk's last sample or a close slot marks the AxC fresh, so the next read sees zeros.
  // The packer's end notice for sample n lands before sample n+1 reaches this stage.
  // A FIFO restart marks every AxC fresh, and so does a slot that met it on its way here,
  // because the packer drops that slot and aborts the AxC's chunk.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 12; a++) begin
      if (rst || restarting) begin
        fresh[a] <= 1'b1;
        end_pending[a] <= 1'b0;
      end else if ((sample[7] | close[7]) && axc7 == 4'(a)) begin
        fresh[a] <= close[7] | end_pending[a] | abort[7];
        end_pending[a] <= 1'b0;
      end else begin
        if (in_sample && in_axc == 4'(a)) begin
          fresh[a] <= 1'b0;
        end
        if (end_next && end_axc == 4'(a)) begin
          end_pending[a] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 12; a++) begin
      if (sample[7] && axc7 == 4'(a)) begin
        hist_i[a][0] <= xr7_i;
        hist_q[a][0] <= xr7_q;
        for (int k = 1; k < ORDER; k++) begin
          hist_i[a][k] <= first7 ? 16'sd0 : hist_i[a][k-1];
          hist_q[a][k] <= first7 ? 16'sd0 : hist_q[a][k-1];
        end
      end
    end
  end

  // CHUNK SETTINGS
  // Settings follow the configuration while the AxC is fresh, including the cycle in which the
  // writeback marks it fresh, and freeze in the cycle its chunk starts.
  logic [11:0] track;

  always_comb begin
    for (int a = 0; a < 12; a++) begin
      track[a] = (fresh[a] | ((close[7] | end_pending[a]) & (sample[7] | close[7]) & axc7 == 4'(a)))
               & ~(in_sample & in_axc == 4'(a));
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 12; a++) begin
      if (track[a]) begin
        for (int k = 0; k < ORDER; k++) begin
          chunk_coef[a][k] <= cfg_coef[a][k];
        end
        chunk_step[a] <= cfg_step[a];
        chunk_coef_id[a] <= cfg_coef_id[a];
        chunk_table[a] <= cfg_table_cur;
      end
    end
  end

  // OUTPUTS
  assign out_sample = sample[6];
  assign out_close = close[6];
  assign out_axc = tag6.axc;
  assign out_qi = q6_i;
  assign out_qq = q6_q;
  assign out_restart = tag6.restart;
  assign out_abort = abort[6];
  assign out_step = tag6.step;
  assign out_table = tag6.table_sel;
  assign out_coef_id = tag6.coef_id;

  assign old_table = |(~fresh & (chunk_table ^ {12{cfg_table_cur}}));

  assign busy = |{sample, close};

endmodule
