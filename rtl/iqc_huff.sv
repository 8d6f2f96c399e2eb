// Category code and raw bits of each quantized sample, packed into one field.
module iqc_huff (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_sample,
  input  logic                    in_close,
  input  logic [3:0]              in_axc,
  input  logic [15:0]             in_qi,
  input  logic [15:0]             in_qq,
  input  logic                    in_restart,
  input  logic                    in_abort,
  input  logic                    restarting,
  input  logic [3:0]              in_step,
  input  logic                    in_table,
  input  logic [2:0]              in_coef_id,

  input  iqc_pkg::code_entry_t [1:0][16:0] cfg_table,

  output logic                    out_sample,
  output logic                    out_close,
  output logic [3:0]              out_axc,
  output logic [61:0]             out_field,    // left-aligned, zero below the length
  output logic [5:0]              out_length,
  output logic                    out_restart,
  output logic                    out_abort,
  output logic [3:0]              out_step,
  output logic                    out_table,
  output logic [2:0]              out_coef_id,

  output logic                    busy
);

  // SLOT TAGS
  typedef struct packed {
    logic [3:0] axc;
    logic       restart;
    logic [3:0] step;
    logic       table_sel;
    logic [2:0] coef_id;
  } tag_t;

  function automatic logic [4:0] category(input logic [15:0] magnitude);
    logic [4:0] bits;
    bits = 5'd0;
    for (int b = 0; b < 16; b++) begin
      if (magnitude[b]) begin
        bits = 5'(b + 1);
      end
    end
    return bits;
  endfunction

  logic [3:1] sample;
  logic [3:1] close;
  logic [3:1] abort;            // slot met a lane FIFO restart
  tag_t       tag1, tag2, tag3;

  // STAGE 0: CATEGORY AND RAW BITS
  // The raw bits of a negative value are those of q - 1, the complement of its magnitude.
  logic [15:0] magnitude0_i, magnitude0_q;
  logic [4:0]  cat0_i, cat0_q;
  logic [15:0] mask0_i, mask0_q;
  logic [4:0]  cat1_i, cat1_q;
  logic [15:0] raw1_i, raw1_q;

  assign magnitude0_i = in_qi[15] ? 16'(-in_qi) : in_qi;
  assign magnitude0_q = in_qq[15] ? 16'(-in_qq) : in_qq;
  assign cat0_i = category(magnitude0_i);
  assign cat0_q = category(magnitude0_q);
  assign mask0_i = 16'((17'd1 << cat0_i) - 17'd1);
  assign mask0_q = 16'((17'd1 << cat0_q) - 17'd1);

  always_ff @(posedge clk) begin
    cat1_i <= cat0_i;
    cat1_q <= cat0_q;
    raw1_i <= (in_qi[15] ? ~magnitude0_i : magnitude0_i) & mask0_i;
    raw1_q <= (in_qq[15] ? ~magnitude0_q : magnitude0_q) & mask0_q;
  end

  // STAGE 1: TABLE LOOKUP
  iqc_pkg::code_entry_t entry1_i, entry1_q;
  logic [30:0] seg2_i, seg2_q;      // code then raw bits, right-aligned
  logic [4:0]  seglen2_i, seglen2_q;

  // Categories above 16 exist only in the power-up state of cat1, and read an empty entry.
  assign entry1_i = (cat1_i <= 5'd16) ? cfg_table[tag1.table_sel][cat1_i] : '0;
  assign entry1_q = (cat1_q <= 5'd16) ? cfg_table[tag1.table_sel][cat1_q] : '0;

  always_ff @(posedge clk) begin
    seg2_i <= (31'(entry1_i.code) << cat1_i) | 31'(raw1_i);
    seg2_q <= (31'(entry1_q.code) << cat1_q) | 31'(raw1_q);
    seglen2_i <= 5'(entry1_i.length) + cat1_i;
    seglen2_q <= 5'(entry1_q.length) + cat1_q;
  end

  // STAGE 2: FIELD
  // Both segments are left-aligned before the merge, so code bits above an entry's length drop
  // out instead of reaching the fields in front of them.
  logic [5:0]  length2;
  logic [61:0] left2_i, left2_q;
  logic [61:0] field2;

  assign length2 = 6'(seglen2_i) + 6'(seglen2_q);
  assign left2_i = {seg2_i, 31'd0} << (5'd31 - seglen2_i);
  assign left2_q = {seg2_q, 31'd0} << (5'd31 - seglen2_q);
  assign field2 = left2_i | (left2_q >> seglen2_i);

  always_ff @(posedge clk) begin
    out_field <= field2;
    out_length <= length2;
  end

  // SLOT PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      sample <= '0;
      close <= '0;
      abort <= '0;
    end else begin
      sample <= {sample[2:1], in_sample};
      close <= {close[2:1], in_close};
      abort <= {abort[2:1], in_abort} | {3{restarting}};
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= '{axc: in_axc, restart: in_restart, step: in_step, table_sel: in_table, coef_id: in_coef_id};
    tag2 <= tag1;
    tag3 <= tag2;
  end

  // OUTPUTS
  assign out_sample = sample[3];
  assign out_close = close[3];
  assign out_axc = tag3.axc;
  assign out_restart = tag3.restart;
  assign out_abort = abort[3];
  assign out_step = tag3.step;
  assign out_table = tag3.table_sel;
  assign out_coef_id = tag3.coef_id;

  assign busy = |{sample, close};

endmodule
