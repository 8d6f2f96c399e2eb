// Ring node, configuration registers and switch sequence of one lane.
module iqc_lane_ring (
  input  logic                                    clk_ring,
  input  logic                                    ring_rst,
  input  iqc_pkg::ring_word_t                     ring_in,
  output iqc_pkg::ring_word_t                     ring_out,
  output logic                                    clk_sel_b,
  input  logic                                    clk_smp,
  input  logic                                    smp_rst,
  output logic                                    cfg_rate_b,
  output logic [11:0]                             cfg_enable,
  output logic [11:0][3:0]                        cfg_step,
  output logic [11:0][2:0][15:0]                  cfg_coef,
  output logic [11:0][2:0]                        cfg_coef_id,
  output iqc_pkg::code_entry_t [1:0][16:0]        cfg_table,
  output logic                                    cfg_table_cur,
  output logic                                    smp_stop,
  output logic                                    smp_clear,
  input  logic                                    smp_busy,
  input  logic                                    fifo_wr_empty,
  input  logic                                    old_table_open,
  input  logic                                    drop_input,
  input  logic                                    chunk_bad,
  output logic                                    need_smp_clock
);

  localparam int AXCS = iqc_pkg::AXC_MAX;
  localparam int ENTRIES = iqc_pkg::TABLE_ENTRIES;
  localparam int MUX_WAIT = 4;        // ring cycles for the top's clock mux to move
  localparam int TABLE_SETTLE = 3;    // sample cycles for old_table_open to follow a commit

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_ENABLE = 8'h01;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_DROP_INPUT = 8'h04;
  localparam logic [7:0] ADDRESS_CHUNK_BAD = 8'h05;
  localparam logic [3:0] PAGE_STEP = 4'h1;
  localparam logic [3:0] PAGE_COEF_LO = 4'h2;
  localparam logic [3:0] PAGE_COEF_HI = 4'h3;
  localparam logic [7:0] ADDRESS_TABLE = 8'h40;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_STOP,
    SEQ_MUX,
    SEQ_RELOAD,
    SEQ_RELEASE
  } sequence_t;

  function automatic iqc_pkg::code_entry_t default_entry(int category);
    iqc_pkg::code_entry_t entry;
    case (category)
      0:       entry = '{length: 4'd2, code: 15'h0};
      1:       entry = '{length: 4'd2, code: 15'h1};
      2:       entry = '{length: 4'd3, code: 15'h4};
      3:       entry = '{length: 4'd3, code: 15'h5};
      4:       entry = '{length: 4'd3, code: 15'h6};
      16:      entry = '{length: 4'd14, code: 15'h3fff};
      default: entry = '{length: 4'(category - 1), code: 15'((1 << (category - 1)) - 2)};
    endcase
    return entry;
  endfunction

  // RING SIDE REGISTERS
  logic                                    rate_b;
  logic [AXCS-1:0]                         enable;
  logic [AXCS-1:0][3:0]                    step;
  logic [AXCS-1:0][31:0]                   coef_low;
  logic [AXCS-1:0][2:0][15:0]              coef_set;
  logic [AXCS-1:0][2:0]                    coef_id;
  iqc_pkg::code_entry_t [1:0][ENTRIES-1:0] code_table;
  logic                                    table_cur;
  logic                                    table_busy;
  logic [AXCS-1:0]                         enable_fell;
  logic [AXCS-1:0]                         enable_rose;
  logic [AXCS-1:0]                         enable_twice;    // fell and rose before the last send
  logic [15:0]                             drop_copy;
  logic [15:0]                             bad_copy;

  // RING SIDE CONTROL
  sequence_t   sequence_state;
  logic        stop_request;
  logic [1:0]  mux_count;
  logic        wake;
  logic        dirty;
  logic        update_toggle;
  logic        clear_flag;
  logic        count_request;
  logic        count_ack_seen;
  logic        count_copy;
  logic        send;
  logic        awake_ok;
  logic        middle_busy;     // the last send's middle values still stand
  logic        want;
  logic        awake_seen;
  logic        drained_seen;
  logic        loaded_seen;
  logic        ack_seen;
  logic        released_seen;
  logic        smp_reset_seen;

  // SAMPLE SIDE CONTROL
  logic        awake;
  logic        toggle_seen;
  logic        toggle_last;
  logic        copy;
  logic [11:0] enable_again;
  logic [3:0]  again_count;     // the middle value stands for one round of the interleave
  logic        stop_seen;
  logic [2:0]  stop_history;
  logic        drained;
  logic        loaded;
  logic        ack;
  logic [1:0]  table_age;
  logic        released;
  logic        request_seen;
  logic        count_ack;
  logic        snapshot;
  logic        counts_pending;
  logic [15:0] drop_count;
  logic [15:0] bad_count;
  logic [15:0] drop_next;
  logic [15:0] bad_next;
  logic [15:0] drop_hold;
  logic [15:0] bad_hold;

  // RING WORD DECODE
  logic        act;
  logic        refused;
  logic        accept_write;
  logic        config_write;
  logic [3:0]  page;
  logic [3:0]  axc;
  logic [4:0]  entry;
  logic        is_step;
  logic        is_coef_low;
  logic        is_coef_high;
  logic        is_table;
  logic        enable_write;
  logic [11:0] enable_falls;
  logic [11:0] enable_rises;
  logic        enable_third;    // a bit that fell and rose would change again
  logic        switch_busy;
  logic [31:0] read_data;

  assign page = ring_in.addr[7:4];
  assign axc = ring_in.addr[3:0];
  assign entry = ring_in.addr[4:0];
  assign is_step = (page == PAGE_STEP) && (axc < 4'(AXCS));
  assign is_coef_low = (page == PAGE_COEF_LO) && (axc < 4'(AXCS));
  assign is_coef_high = (page == PAGE_COEF_HI) && (axc < 4'(AXCS));
  assign is_table = (ring_in.addr >= ADDRESS_TABLE) && (ring_in.addr < ADDRESS_TABLE + 8'(ENTRIES));
  assign switch_busy = sequence_state != SEQ_IDLE;

  assign act = ring_in.valid && (ring_in.hop == 3'd0) && !ring_in.done;
  assign enable_third = |((enable ^ ring_in.data[AXCS-1:0]) & enable_fell & enable_rose);
  assign refused = ring_in.write &&
                   (((ring_in.addr == ADDRESS_CTRL) && switch_busy) ||
                    ((ring_in.addr == ADDRESS_ENABLE) && enable_third) ||
                    (((ring_in.addr == ADDRESS_COMMIT) || is_table) && table_busy));
  assign accept_write = act && ring_in.write && !refused;
  assign enable_write = accept_write && (ring_in.addr == ADDRESS_ENABLE);
  assign enable_falls = enable_write ? (enable & ~ring_in.data[AXCS-1:0]) : '0;
  assign enable_rises = enable_write ? (~enable & ring_in.data[AXCS-1:0]) : '0;
  assign config_write = accept_write &&
                        ((ring_in.addr == ADDRESS_ENABLE) || (ring_in.addr == ADDRESS_COMMIT) ||
                         is_step || is_coef_high || is_table);

  always_comb begin
    read_data = '0;
    case (ring_in.addr)
      ADDRESS_CTRL:       read_data[0] = rate_b;
      ADDRESS_ENABLE:     read_data[AXCS-1:0] = enable;
      ADDRESS_STATUS:     read_data[3:0] = {clk_sel_b, switch_busy, table_busy, table_cur};
      ADDRESS_DROP_INPUT: read_data[15:0] = drop_copy;
      ADDRESS_CHUNK_BAD:  read_data[15:0] = bad_copy;
      default: begin
        if (is_step) begin
          read_data[3:0] = step[axc];
        end
        if (is_coef_low) begin
          read_data = coef_low[axc];
        end
        if (is_coef_high) begin
          read_data[18:0] = {coef_id[axc], coef_set[axc][2]};
        end
        if (is_table) begin
          read_data[19:16] = code_table[!table_cur][entry].length;
          read_data[14:0] = code_table[!table_cur][entry].code;
        end
      end
    endcase
  end

  // RING NODE
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      ring_out.valid <= 1'b0;
    end else begin
      ring_out.valid <= ring_in.valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    ring_out.write <= ring_in.write;
    ring_out.hop   <= ring_in.hop - 3'd1;
    ring_out.addr  <= ring_in.addr;
    ring_out.data  <= (act && !ring_in.write) ? read_data : ring_in.data;
    ring_out.done  <= ring_in.done || (act && !refused);
  end

  // REGISTER WRITES
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      rate_b     <= 1'b0;
      enable     <= '0;
      step       <= '0;
      coef_low   <= '0;
      coef_set   <= '0;
      coef_id    <= '0;
      table_cur  <= 1'b0;
      for (int t = 0; t < 2; t++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          code_table[t][e] <= default_entry(e);
        end
      end
    end else if (accept_write) begin
      if (ring_in.addr == ADDRESS_CTRL) begin
        rate_b <= ring_in.data[0];
      end
      if (ring_in.addr == ADDRESS_ENABLE) begin
        enable <= ring_in.data[AXCS-1:0];
      end
      if (ring_in.addr == ADDRESS_COMMIT) begin
        table_cur <= !table_cur;
      end
      if (is_step) begin
        step[axc] <= ring_in.data[3:0];
      end
      if (is_coef_low) begin
        coef_low[axc] <= ring_in.data;
      end
      if (is_coef_high) begin
        coef_set[axc] <= {ring_in.data[15:0], coef_low[axc]};
        coef_id[axc]  <= ring_in.data[18:16];
      end
      if (is_table) begin
        code_table[!table_cur][entry] <= '{length: ring_in.data[19:16], code: ring_in.data[14:0]};
      end
    end
  end

  // The sample side releases a table index only once no open chunk uses the
  // other table, so the busy flag cannot clear before a commit has arrived.
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      table_busy <= 1'b1;
    end else if (accept_write && (ring_in.addr == ADDRESS_COMMIT)) begin
      table_busy <= 1'b1;
    end else if (released_seen == table_cur) begin
      table_busy <= 1'b0;
    end
  end

  // SWITCH SEQUENCE
  // A ring or sample reset restarts the sequence, which stops and drains the
  // sample side, moves the clock mux if the rate differs, and reloads.
  always_ff @(posedge clk_ring) begin
    if (ring_rst || smp_reset_seen) begin
      sequence_state <= SEQ_STOP;
      stop_request   <= 1'b1;
    end else begin
      case (sequence_state)
        SEQ_IDLE: begin
          if (accept_write && (ring_in.addr == ADDRESS_CTRL) && (ring_in.data[0] != rate_b)) begin
            sequence_state <= SEQ_STOP;
            stop_request   <= 1'b1;
          end
        end
        SEQ_STOP: begin
          if (drained_seen) begin
            sequence_state <= (clk_sel_b != rate_b) ? SEQ_MUX : SEQ_RELOAD;
          end
        end
        SEQ_MUX: begin
          if (mux_count == '0) begin
            sequence_state <= SEQ_RELOAD;
          end
        end
        SEQ_RELOAD: begin
          if (send) begin
            sequence_state <= SEQ_RELEASE;
          end
        end
        default: begin
          stop_request <= 1'b0;
          if (!drained_seen) begin
            sequence_state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_ring) begin
    if (sequence_state == SEQ_MUX) begin
      mux_count <= mux_count - 2'd1;
    end else begin
      mux_count <= 2'(MUX_WAIT - 1);
    end
  end

  // The mux flop has no ring reset, so a ring reset alone reaches the mux
  // only through the drain. The mux itself runs on A during a sample reset.
  always_ff @(posedge clk_ring) begin
    if (smp_reset_seen) begin
      clk_sel_b <= 1'b0;
    end else if (!ring_rst && (sequence_state == SEQ_STOP) && drained_seen) begin
      clk_sel_b <= rate_b;
    end
  end

  // UPDATE TRANSFER
  // The toggle flips only while the sample side is known to be awake on a
  // clock that stays on, so the sample side copies within one ring cycle
  // and the ring side registers hold still meanwhile. After a send that
  // carried marks the next send waits for the acknowledge, which the sample
  // side returns only once the middle values have ended, so no copy can
  // cut a middle value short at either rate.
  assign want = dirty || config_write || switch_busy || !loaded_seen || (ack_seen != update_toggle);
  assign awake_ok = wake && awake_seen;
  assign middle_busy = (enable_twice != '0) && (ack_seen != update_toggle);
  assign send = !ring_rst && awake_ok && !middle_busy &&
                ((sequence_state == SEQ_RELOAD) ||
                 (((sequence_state == SEQ_IDLE) || (sequence_state == SEQ_RELEASE)) &&
                  (dirty || config_write || !loaded_seen)));

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      wake <= 1'b1;
    end else if (wake) begin
      wake <= !(awake_seen && !want);
    end else begin
      wake <= want && !awake_seen;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      dirty      <= 1'b1;
      clear_flag <= 1'b0;
    end else begin
      dirty      <= (dirty || config_write) && !send;
      clear_flag <= send && (sequence_state == SEQ_RELOAD);
    end
  end

  // The toggle has no ring reset, so a ring reset never makes the two sides
  // of the handshake disagree. A sample reset clears both sides.
  always_ff @(posedge clk_ring) begin
    if (smp_reset_seen) begin
      update_toggle <= 1'b0;
    end else if (send) begin
      update_toggle <= !update_toggle;
    end
  end

  // ENABLE EVENTS
  // Writes between two sends reach the sample side in one copy. An AxC whose
  // bit fell and rose, or rose and fell, in that time is marked, and the
  // sample side holds the middle value for one round of the interleave, so
  // that the close and the restart happen in order and an AxC that was on
  // only between the two writes still gets one sample slot. A mark holds
  // one middle value only, so a write that would change a marked bit again
  // before the send is refused.
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      enable_fell  <= '0;
      enable_rose  <= '0;
      enable_twice <= '0;
    end else if (send) begin
      enable_fell  <= '0;
      enable_rose  <= '0;
      enable_twice <= (enable_fell | enable_falls) & (enable_rose | enable_rises);
    end else begin
      enable_fell  <= enable_fell | enable_falls;
      enable_rose  <= enable_rose | enable_rises;
    end
  end

  assign need_smp_clock = wake || awake_seen || dirty || stop_request || counts_pending;

  // COUNTER COPIES
  // The ring side copies the snapshot only once the acknowledge that came
  // with it has passed its synchronizer, and asks for the next one at the same
  // edge, so a pause of the sample clock only delays the copy. The request is
  // cleared only in a ring and sample reset together, which starts the loop.
  assign count_copy = (count_ack_seen == count_request);

  always_ff @(posedge clk_ring) begin
    if (ring_rst && smp_reset_seen) begin
      count_request <= 1'b0;
    end else begin
      count_request <= !count_ack_seen;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (count_copy) begin
      drop_copy <= drop_hold;
      bad_copy  <= bad_hold;
    end
  end

  // CROSSINGS TO THE RING SIDE
  iqc_sync u_awake_sync (
    .clk (clk_ring),
    .rst (ring_rst),
    .d   (awake),
    .q   (awake_seen)
  );

  iqc_sync u_drained_sync (
    .clk (clk_ring),
    .rst (ring_rst),
    .d   (drained),
    .q   (drained_seen)
  );

  iqc_sync u_loaded_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (loaded),
    .q   (loaded_seen)
  );

  iqc_sync u_ack_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_seen)
  );

  iqc_sync u_count_ack_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (count_ack),
    .q   (count_ack_seen)
  );

  iqc_sync u_released_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (released),
    .q   (released_seen)
  );

  iqc_sync u_smp_reset_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (smp_rst),
    .q   (smp_reset_seen)
  );

  // CROSSINGS TO THE SAMPLE SIDE
  iqc_sync u_wake_sync (
    .clk (clk_smp),
    .rst (smp_rst),
    .d   (wake),
    .q   (awake)
  );

  iqc_sync u_toggle_sync (
    .clk (clk_smp),
    .rst (1'b0),
    .d   (update_toggle),
    .q   (toggle_seen)
  );

  iqc_sync u_stop_sync (
    .clk (clk_smp),
    .rst (1'b0),
    .d   (stop_request),
    .q   (stop_seen)
  );

  iqc_sync u_request_sync (
    .clk (clk_smp),
    .rst (1'b0),
    .d   (count_request),
    .q   (request_seen)
  );

  // SAMPLE SIDE COPY
  assign copy = awake && (toggle_seen != toggle_last);

  always_ff @(posedge clk_smp) begin
    toggle_last  <= toggle_seen;
    stop_history <= {stop_history[1:0], smp_stop};
    drained      <= stop_seen && smp_stop && (&stop_history) && !smp_busy && fifo_wr_empty;
  end

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      loaded     <= 1'b0;
      ack        <= 1'b0;
      smp_stop   <= 1'b1;
      smp_clear  <= 1'b0;
      cfg_enable <= '0;
      cfg_rate_b <= 1'b0;
      enable_again <= '0;
      again_count  <= '0;
    end else begin
      loaded    <= loaded || copy;
      smp_stop  <= stop_seen || !(loaded || copy);
      smp_clear <= copy && clear_flag;
      if (copy) begin
        if (enable_twice == '0) begin
          ack <= toggle_seen;
        end
        cfg_enable   <= enable ^ enable_twice;
        cfg_rate_b   <= clk_sel_b;
        enable_again <= enable_twice;
        again_count  <= clk_sel_b ? 4'(AXCS - 1) : 4'(iqc_pkg::AXC_RATE_A - 1);
      end else if (again_count != '0) begin
        again_count  <= again_count - 4'd1;
      end else begin
        cfg_enable   <= cfg_enable ^ enable_again;
        enable_again <= '0;
        if (enable_again != '0) begin
          ack <= toggle_last;
        end
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (copy) begin
      cfg_step      <= step;
      cfg_coef      <= coef_set;
      cfg_coef_id   <= coef_id;
      cfg_table     <= code_table;
      cfg_table_cur <= table_cur;
    end
  end

  // TABLE RELEASE
  // Nothing is open right after a sample reset, so the first copy releases
  // its table at once. Later commits wait for old_table_open to follow.
  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      table_age <= '0;
    end else if (copy && (table_cur != cfg_table_cur)) begin
      table_age <= '0;
    end else if (table_age != 2'(TABLE_SETTLE)) begin
      table_age <= table_age + 2'd1;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (copy && !loaded) begin
      released <= table_cur;
    end else if ((table_age == 2'(TABLE_SETTLE)) && !old_table_open) begin
      released <= cfg_table_cur;
    end
  end

  // SAMPLE SIDE COUNTERS
  assign drop_next = smp_rst ? '0 : drop_count + 16'(drop_input);
  assign bad_next = smp_rst ? '0 : bad_count + 16'(chunk_bad);
  assign snapshot = request_seen != count_ack;

  // The acknowledge flips at the same edge as the snapshot is taken.
  always_ff @(posedge clk_smp) begin
    drop_count <= drop_next;
    bad_count  <= bad_next;
    count_ack  <= request_seen;
    if (snapshot) begin
      drop_hold <= drop_next;
      bad_hold  <= bad_next;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      counts_pending <= 1'b1;
    end else begin
      counts_pending <= !snapshot && (counts_pending || drop_input || chunk_bad);
    end
  end

endmodule
