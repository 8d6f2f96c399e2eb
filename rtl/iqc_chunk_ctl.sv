// Half-buffer state, open chunks, drop rules and chunk headers.
module iqc_chunk_ctl (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [3:0]                      fifo_valid,
  input  logic [3:0]                      fifo_pop,
  input  iqc_pkg::fifo_entry_t [3:0]      fifo_entry,
  input  logic [3:0]                      fifo_restart,

  output logic [3:0]                      entry_store,
  output logic [3:0]                      entry_ready,
  output logic [3:0]                      entry_half,

  input  logic [3:0]                      landed,
  input  logic [3:0][3:0]                 landed_axc,
  input  logic [3:0]                      landed_half,

  output logic [3:0][11:0][1:0]           chunk_ready,
  output logic [3:0][11:0][1:0]           chunk_urgent,
  output logic [3:0][11:0]                older_half,
  output logic [3:0][11:0][5:0]           open_words,

  input  logic                            chunk_take,
  input  logic                            chunk_free,
  input  logic [1:0]                      chunk_lane,
  input  logic [3:0]                      chunk_axc,
  input  logic                            chunk_half,

  output logic [7:0]                      hdr_seq_id,
  output logic [7:0]                      hdr_samples,
  output logic [3:0]                      hdr_step,
  output logic                            hdr_table,
  output logic [2:0]                      hdr_coef_id,
  output logic [15:0]                     hdr_first,
  output logic [5:0]                      hdr_words,

  output logic [3:0][15:0]                drop_nobuf,
  output logic [3:0][15:0]                drop_bad,

  input  logic                            xbar_busy,
  input  logic                            framer_busy,
  output logic                            busy
);

  localparam logic [1:0] AXC_IDLE = 2'd0;
  localparam logic [1:0] AXC_OPEN = 2'd1;
  localparam logic [1:0] AXC_DROP = 2'd2;   // dropped for want of a half-buffer

  localparam logic [1:0] HALF_FREE  = 2'd0;
  localparam logic [1:0] HALF_FILL  = 2'd1;
  localparam logic [1:0] HALF_READY = 2'd2;
  localparam logic [1:0] HALF_READ  = 2'd3;

  // OPEN CHUNK PER AXC
  logic [3:0][11:0][1:0] axc_state;
  logic [3:0][11:0][1:0] axc_seq;
  logic [3:0][11:0]      next_half;     // half of the AxC's next chunk
  logic [3:0][11:0][5:0] word_count;
  logic [3:0][11:0]      axc_bad;
  logic [3:0][11:0][7:0] seq_count;

  // HALF-BUFFERS
  logic [3:0][11:0][1:0][1:0]  half_state;
  logic [3:0][11:0][1:0][7:0]  half_seq_id;
  logic [3:0][11:0][1:0]       half_urgent;
  logic [3:0][11:0][1:0][7:0]  half_samples;
  logic [3:0][11:0][1:0][3:0]  half_step;
  logic [3:0][11:0][1:0]       half_table;
  logic [3:0][11:0][1:0][2:0]  half_coef_id;
  logic [3:0][11:0][1:0][15:0] half_first;
  logic [3:0][11:0][1:0][5:0]  half_words;

  // LANE INPUT REGISTERS
  // The FIFO outputs come from the far side of the lanes, so a taken entry
  // and a restart are registered here and classified one cycle later.
  logic [3:0]                 take_valid;
  logic [3:0]                 take_restart;
  iqc_pkg::fifo_entry_t [3:0] take;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= '0;
      take_restart <= '0;
    end else begin
      take_valid <= fifo_valid & fifo_pop;
      take_restart <= fifo_restart;
    end
  end

  always_ff @(posedge clk) begin
    take <= fifo_entry;
  end

  // ENTRY DECISION
  // Every taken entry is classified in the cycle after its pop, one entry a
  // cycle per lane. An open chunk always sits in the AxC's next half, which
  // only advances when a chunk is kept, so that a dropped chunk hands its
  // half to the next one.
  logic [3:0]       taken;
  logic [3:0][11:0] axc_hit;
  logic [3:0][3:0]  entry_axc;
  logic [3:0]       opens;
  logic [3:0]       open_ok;
  logic [3:0]       nobuf;
  logic [3:0]       old_drop;
  logic [3:0]       close_keep;
  logic [3:0]       close_drop;
  logic [3:0]       to_idle;
  logic [3:0]       to_drop;
  logic [3:0][5:0]  count_next;
  logic [3:0]       bad_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] axc;
      logic [1:0] state;
      logic       same;
      logic       in_chunk;
      logic       range_bad;
      logic [5:0] span;
      logic       half;

      // AxC numbers above 11 never come from a lane, and are dropped unread
      taken[lane] = take_valid[lane] & (take[lane].axc < 4'd12);
      axc = take[lane].axc < 4'd12 ? take[lane].axc : 4'd0;
      entry_axc[lane] = axc;
      axc_hit[lane] = '0;
      axc_hit[lane][axc] = taken[lane];
      state = axc_state[lane][axc];
      half = next_half[lane][axc];

      same = state != AXC_IDLE && axc_seq[lane][axc] == take[lane].seq;
      opens[lane] = taken[lane] & !same;
      old_drop[lane] = opens[lane] & (state == AXC_OPEN);
      open_ok[lane] = opens[lane] & (old_drop[lane] | half_state[lane][axc][half] == HALF_FREE);
      nobuf[lane] = opens[lane] & !open_ok[lane];
      in_chunk = same ? state == AXC_OPEN : open_ok[lane];

      span = 6'(take[lane].index) + 6'(take[lane].words);
      range_bad = span > 6'd32;
      count_next[lane] = (same ? word_count[lane][axc] : 6'd0) + 6'(take[lane].words);
      bad_next[lane] = (same & axc_bad[lane][axc]) | range_bad;

      close_keep[lane] = taken[lane] & in_chunk & take[lane].close & !bad_next[lane]
                         & !take[lane].bad & (count_next[lane] == span);
      close_drop[lane] = taken[lane] & in_chunk & take[lane].close & !close_keep[lane];
      to_idle[lane] = taken[lane] & take[lane].close;
      to_drop[lane] = nobuf[lane] & !take[lane].close;

      entry_store[lane] = close_keep[lane]
                          | (taken[lane] & in_chunk & !take[lane].close & !range_bad
                             & take[lane].words != 2'd0);
      entry_ready[lane] = close_keep[lane];
      entry_half[lane] = half;
    end
  end

  // A lane FIFO restarts empty, so no entry is taken in a restart cycle.
  // The check starts once rst has been high for two cycles in a row and has
  // fallen, because neither rst nor the lanes are defined before the first
  // reset, and a synchronizer from a random state can show a one-cycle pulse.
  // The flags feed nothing else, so synthesis removes them.
  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= rst;
    if (rst && reset_last) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst) begin
      assert ((fifo_restart & fifo_valid) == '0);
      assert ((take_restart & take_valid) == '0);
    end
  end

  // AXC STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      axc_state <= '0;
      next_half <= '0;
      seq_count <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int axc = 0; axc < 12; axc++) begin
          if (take_restart[lane]) begin
            axc_state[lane][axc] <= AXC_IDLE;
          end
          if (axc_hit[lane][axc]) begin
            if (to_idle[lane]) begin
              axc_state[lane][axc] <= AXC_IDLE;
            end else if (to_drop[lane]) begin
              axc_state[lane][axc] <= AXC_DROP;
            end else if (opens[lane]) begin
              axc_state[lane][axc] <= AXC_OPEN;
            end
            if (close_keep[lane]) begin
              next_half[lane][axc] <= !next_half[lane][axc];
            end
            if (opens[lane]) begin
              seq_count[lane][axc] <= seq_count[lane][axc] + 8'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int axc = 0; axc < 12; axc++) begin
        if (axc_hit[lane][axc]) begin
          axc_seq[lane][axc] <= take[lane].seq;
          word_count[lane][axc] <= count_next[lane];
          axc_bad[lane][axc] <= bad_next[lane];
        end
      end
    end
  end

  // HALF-BUFFER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      half_state <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int axc = 0; axc < 12; axc++) begin
          for (int h = 0; h < 2; h++) begin
            logic mine;
            logic named;

            mine = axc_hit[lane][axc] && next_half[lane][axc] == 1'(h);
            named = chunk_lane == 2'(lane) && chunk_axc == 4'(axc) && chunk_half == 1'(h);
            if (landed[lane] && landed_axc[lane] == 4'(axc) && landed_half[lane] == 1'(h)) begin
              half_state[lane][axc][h] <= HALF_READY;
            end
            if (chunk_take && named) begin
              half_state[lane][axc][h] <= HALF_READ;
            end
            if (chunk_free && named) begin
              half_state[lane][axc][h] <= HALF_FREE;
            end
            if (take_restart[lane] && axc_state[lane][axc] == AXC_OPEN
                && next_half[lane][axc] == 1'(h)) begin
              half_state[lane][axc][h] <= HALF_FREE;
            end
            if (mine && open_ok[lane]) begin
              half_state[lane][axc][h] <= HALF_FILL;
            end
            if (mine && close_drop[lane]) begin
              half_state[lane][axc][h] <= HALF_FREE;
            end
          end
        end
      end
    end
  end

  // CHUNK HEADERS
  // No other chunk of the AxC can open between a chunk's open and its close,
  // so its SEQ_ID is one less than the AxC's count at the close.
  logic [3:0][7:0] opened_seq_id;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      opened_seq_id[lane] = seq_count[lane][entry_axc[lane]] - 8'(!opens[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int axc = 0; axc < 12; axc++) begin
        for (int h = 0; h < 2; h++) begin
          if (axc_hit[lane][axc] && next_half[lane][axc] == 1'(h)) begin
            if (close_keep[lane]) begin
              half_seq_id[lane][axc][h] <= opened_seq_id[lane];
              half_urgent[lane][axc][h] <= take[lane].urgent;
              half_samples[lane][axc][h] <= take[lane].samples;
              half_step[lane][axc][h] <= take[lane].step;
              half_table[lane][axc][h] <= take[lane].table_sel;
              half_coef_id[lane][axc][h] <= take[lane].coef_id;
              half_first[lane][axc][h] <= take[lane].first;
              half_words[lane][axc][h] <= count_next[lane];
            end
          end
        end
      end
    end
  end

  // FRAMER VIEW
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int axc = 0; axc < 12; axc++) begin
        for (int h = 0; h < 2; h++) begin
          chunk_ready[lane][axc][h] = half_state[lane][axc][h] == HALF_READY;
        end
        open_words[lane][axc] = axc_state[lane][axc] == AXC_OPEN ? word_count[lane][axc] : 6'd0;
      end
    end
  end

  assign chunk_urgent = half_urgent;
  assign older_half = next_half;

  // HEADER READ
  // The read takes two cycles, the AxC and half within every lane first and
  // then the lane, because the select comes from the framer and fans out to
  // every half. The framer uses the header from the fourth cycle after the
  // take. It never names an AxC above 11; the clamp keeps the read defined.
  logic [3:0]      read_axc;
  logic            read_half;
  logic [1:0]      read_lane;
  logic [3:0][7:0] lane_seq_id;
  logic [3:0][7:0] lane_samples;
  logic [3:0][3:0] lane_step;
  logic [3:0]      lane_table;
  logic [3:0][2:0] lane_coef_id;
  logic [3:0][15:0] lane_first;
  logic [3:0][5:0] lane_words;

  always_ff @(posedge clk) begin
    read_axc <= chunk_axc < 4'd12 ? chunk_axc : 4'd0;
    read_half <= chunk_half;
    read_lane <= chunk_lane;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_seq_id[lane]  <= half_seq_id[lane][read_axc][read_half];
      lane_samples[lane] <= half_samples[lane][read_axc][read_half];
      lane_step[lane]    <= half_step[lane][read_axc][read_half];
      lane_table[lane]   <= half_table[lane][read_axc][read_half];
      lane_coef_id[lane] <= half_coef_id[lane][read_axc][read_half];
      lane_first[lane]   <= half_first[lane][read_axc][read_half];
      lane_words[lane]   <= half_words[lane][read_axc][read_half];
    end
  end

  always_ff @(posedge clk) begin
    hdr_seq_id  <= lane_seq_id[read_lane];
    hdr_samples <= lane_samples[read_lane];
    hdr_step    <= lane_step[read_lane];
    hdr_table   <= lane_table[read_lane];
    hdr_coef_id <= lane_coef_id[read_lane];
    hdr_first   <= lane_first[read_lane];
    hdr_words   <= lane_words[read_lane];
  end

  // DROP COUNTERS
  // The counters add the drops of the previous cycle, so that the adders
  // start from registers and not from the entry decision.
  logic [3:0][3:0] aborted;
  logic [3:0]      old_drop_q;
  logic [3:0]      close_drop_q;
  logic [3:0]      nobuf_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      aborted <= '0;
      old_drop_q <= '0;
      close_drop_q <= '0;
      nobuf_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [3:0] open_count;

        open_count = '0;
        if (take_restart[lane]) begin
          for (int axc = 0; axc < 12; axc++) begin
            open_count = open_count + 4'(axc_state[lane][axc] == AXC_OPEN);
          end
        end
        aborted[lane] <= open_count;
      end
      old_drop_q <= old_drop;
      close_drop_q <= close_drop;
      nobuf_q <= nobuf;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_nobuf <= '0;
      drop_bad <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        drop_bad[lane] <= drop_bad[lane] + 16'(aborted[lane]) + 16'(old_drop_q[lane])
                          + 16'(close_drop_q[lane]);
        drop_nobuf[lane] <= drop_nobuf[lane] + 16'(nobuf_q[lane]);
      end
    end
  end

  // CLOCK REQUEST
  // busy falls one cycle after the last lane entry, registered entry or
  // restart, open chunk, used half and message are gone. A registered entry
  // or restart keeps it high for the cycle after, in which its drops are
  // counted. It cannot see a new entry while the clock is stopped, and
  // fifo_pop may then be high, so the gate must also open for any lane's
  // fifo_valid or fifo_restart.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= (|fifo_valid) | (|fifo_restart) | (|take_valid) | (|take_restart)
              | (|axc_state) | (|half_state) | xbar_busy | framer_busy;
    end
  end

endmodule
