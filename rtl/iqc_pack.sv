// Bit packer and chunk closer of the lane, writing 64-bit words to the lane FIFO.
module iqc_pack (
  input  logic        clk,
  input  logic        rst,
  input  logic        seq_rst,           // sample-side reset only, so sequences survive a switch

  input  logic        in_sample,
  input  logic        in_close,
  input  logic [3:0]  in_axc,
  input  logic [61:0] in_field,
  input  logic [5:0]  in_length,
  input  logic        in_restart,
  input  logic        in_abort,          // the slot met a lane FIFO restart upstream
  input  logic [3:0]  in_step,
  input  logic        in_table,
  input  logic [2:0]  in_coef_id,

  input  logic        cfg_rate_b,
  input  logic        cfg_table_cur,
  input  logic        pipe_busy,
  input  logic        pipe_old_table,

  output logic        end_next,          // the AxC's next sample closes its chunk
  output logic [3:0]  end_axc,

  output logic        wr_valid,
  output iqc_pkg::fifo_entry_t wr_entry,
  input  logic        wr_full,
  input  logic        wr_restarting,

  output logic        chunk_bad,
  output logic        old_table_open,
  output logic        smp_busy
);

  // With more bits used than this, fewer than two worst-case samples fit and the next sample is the last.
  localparam int CLOSE_USED = iqc_pkg::CHUNK_WORDS * 64 - 124;

  // PER-AXC CHUNK STATE
  typedef struct packed {
    logic        open;
    logic        close_next;
    logic        bad;
    logic        first;        // 32 samples, urgent; while closed, the next chunk is one
    logic        table_sel;
    logic [4:0]  index;        // words written
    logic [5:0]  fill;         // bits held in partial
    logic [62:0] partial;      // left-aligned
    logic [7:0]  samples;
    logic [15:0] number;       // next sample number
  } chunk_t;

  chunk_t      chunk [12];
  logic [1:0]  seq [12];

  // STAGE 0: STATE READ
  logic        sample1;
  logic        close1;
  logic [3:0]  axc1;
  logic [61:0] field1;
  logic [5:0]  length1;
  logic        restart1;
  logic        abort1;
  logic [3:0]  step1;
  logic        table1;
  logic [2:0]  coef_id1;
  chunk_t      cur;
  logic [1:0]  seq1;
  logic        axc_valid;    // 12 to 15 only after power-up, and read as zero
  logic [11:0] lost_bad;

  assign axc_valid = in_axc < 4'd12;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample1 <= 1'b0;
      close1 <= 1'b0;
      abort1 <= 1'b0;
    end else begin
      sample1 <= in_sample;
      close1 <= in_close;
      abort1 <= in_abort | wr_restarting;
    end
  end

  // A close slot carries no bits, so its field is cleared ahead of the merge. A bad mark set at
  // the edge that reads the state is copied into cur too, or the write-back would clear it.
  always_ff @(posedge clk) begin
    axc1 <= in_axc;
    field1 <= in_sample ? in_field : 62'd0;
    length1 <= in_length;
    restart1 <= in_restart;
    step1 <= in_step;
    table1 <= in_table;
    coef_id1 <= in_coef_id;
    cur <= axc_valid ? chunk[in_axc] : '0;
    cur.bad <= axc_valid & (chunk[in_axc].bad | lost_bad[in_axc]);
    seq1 <= axc_valid ? seq[in_axc] : 2'd0;
  end

  // STAGE 1: MERGE
  // A slot that met a FIFO restart anywhere from the predictor on is dropped. It writes no
  // entry and opens no chunk, but it still counts its sample number and keeps a pending
  // first chunk for the AxC.
  logic         live;
  logic         keep;
  logic         start;
  logic         first_now;
  logic [15:0]  number_base;
  logic [6:0]   total;
  logic         overflow;
  logic [62:0]  partial_mask;
  logic [127:0] merged;
  logic [11:0]  used;
  logic [7:0]   samples_after;
  logic [7:0]   limit_before;
  logic         last;
  logic         slot_close;
  logic         closing;
  logic         close_next_new;
  logic         write_state;
  iqc_pkg::fifo_entry_t entry;
  logic         entry_valid;

  assign live = ~(abort1 | wr_restarting);
  assign start = sample1 & live & ~cur.open;
  assign first_now = cur.open ? cur.first : (cur.first | restart1);
  assign number_base = restart1 ? 16'd0 : cur.number;
  assign total = 7'(cur.fill) + 7'(length1);
  assign overflow = total[6];
  assign partial_mask = ~(63'h7fff_ffff_ffff_ffff >> cur.fill);
  assign merged = {cur.partial & partial_mask, 65'd0} | ({field1, 66'd0} >> cur.fill);
  assign used = {1'b0, cur.index, 6'd0} + 12'(total);
  assign samples_after = cur.samples + 8'd1;
  assign limit_before = first_now ? 8'd31 : (cfg_rate_b ? 8'd95 : 8'd191);

  assign last = sample1 & live & cur.open & cur.close_next;
  assign slot_close = close1 & live & cur.open;
  assign closing = last | slot_close;
  assign keep = live & ~closing;
  assign close_next_new = sample1 & live & ~last & ((used > 12'(CLOSE_USED)) | (samples_after == limit_before));
  assign write_state = sample1 | slot_close;

  always_comb begin
    entry.axc = axc1;
    entry.seq = seq1;
    entry.index = cur.index;
    entry.words = 2'd1;
    entry.word0 = merged[127:64];
    entry.word1 = merged[63:0];
    entry.close = closing;
    entry.bad = cur.bad;
    entry.urgent = slot_close | first_now;
    entry.samples = samples_after;
    entry.step = step1;
    entry.table_sel = table1;
    entry.coef_id = coef_id1;
    entry.first = number_base + 16'd1 - 16'(samples_after);
    if (slot_close) begin
      entry.words = {1'b0, cur.fill != 6'd0};
      entry.samples = cur.samples;
      entry.first = cur.number - 16'(cur.samples);
    end else if (last && total > 7'd64) begin
      entry.words = 2'd2;
    end
  end

  assign entry_valid = slot_close | (sample1 & live & (last | overflow));

  // STATE WRITE
  // Flags and counts are reset and cleared at a close. The partial word is not, because the
  // merge masks it by the fill count. Every cycle of a FIFO restart aborts each open chunk, and
  // the first flag stays, so an aborted first chunk is followed by another.
  logic        lost;

  assign lost = wr_valid & wr_full & ~wr_restarting;

  always_comb begin
    for (int a = 0; a < 12; a++) begin
      lost_bad[a] = lost & ~wr_entry.close & wr_entry.axc == 4'(a);
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 12; a++) begin
      if (rst) begin
        chunk[a].open <= 1'b0;
        chunk[a].close_next <= 1'b0;
        chunk[a].bad <= 1'b0;
        chunk[a].first <= 1'b0;
        chunk[a].index <= 5'd0;
        chunk[a].fill <= 6'd0;
        chunk[a].samples <= 8'd0;
      end else begin
        if (write_state && axc1 == 4'(a)) begin
          chunk[a].open <= keep;
          chunk[a].close_next <= close_next_new;
          chunk[a].bad <= keep & cur.bad;
          chunk[a].first <= ~closing & first_now;
          chunk[a].index <= keep ? cur.index + 5'(overflow) : 5'd0;
          chunk[a].fill <= keep ? (overflow ? 6'(total - 7'd64) : total[5:0]) : 6'd0;
          chunk[a].samples <= keep ? samples_after : 8'd0;
        end
        if (wr_restarting) begin
          chunk[a].open <= 1'b0;
          chunk[a].close_next <= 1'b0;
          chunk[a].bad <= 1'b0;
          chunk[a].index <= 5'd0;
          chunk[a].fill <= 6'd0;
          chunk[a].samples <= 8'd0;
        end else if (lost_bad[a]) begin
          chunk[a].bad <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 12; a++) begin
      if (write_state && axc1 == 4'(a)) begin
        chunk[a].table_sel <= start ? table1 : cur.table_sel;
        chunk[a].partial <= overflow ? merged[63:1] : merged[127:65];
        chunk[a].number <= sample1 ? number_base + 16'd1 : cur.number;
      end
    end
  end

  // An aborted chunk takes its sequence number with it.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 12; a++) begin
      if (seq_rst) begin
        seq[a] <= 2'd0;
      end else if (wr_restarting && chunk[a].open) begin
        seq[a] <= seq[a] + 2'd1;
      end else if (write_state && closing && axc1 == 4'(a)) begin
        seq[a] <= seq1 + 2'd1;
      end
    end
  end

  // FIFO WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_entry <= entry;
  end

  // NOTICES
  logic [11:0] open;
  logic [11:0] old_open;

  always_comb begin
    for (int a = 0; a < 12; a++) begin
      open[a] = chunk[a].open;
      old_open[a] = chunk[a].open & (chunk[a].table_sel != cfg_table_cur);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_next <= 1'b0;
      chunk_bad <= 1'b0;
      old_table_open <= 1'b0;
      smp_busy <= 1'b0;
    end else begin
      end_next <= close_next_new;
      chunk_bad <= lost & ~wr_entry.bad;
      old_table_open <= pipe_old_table | (|old_open);
      smp_busy <= pipe_busy | sample1 | close1 | wr_valid | end_next | (|open);
    end
  end

  always_ff @(posedge clk) begin
    end_axc <= axc1;
  end

endmodule
