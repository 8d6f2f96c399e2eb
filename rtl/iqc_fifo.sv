// Two-clock FIFO from the lane's sample side to the core clock.
module iqc_fifo #(
  parameter int DEPTH = 8
) (
  input  logic                 clk_smp,
  input  logic                 smp_rst,
  input  logic                 wr_valid,
  input  iqc_pkg::fifo_entry_t wr_entry,
  output logic                 wr_full,
  output logic                 wr_empty,
  output logic                 wr_restarting,
  output logic                 need_smp_clock,
  input  logic                 clk_core,
  input  logic                 core_rst,
  output logic                 fifo_valid,
  output iqc_pkg::fifo_entry_t fifo_entry,
  input  logic                 fifo_pop,
  output logic                 fifo_restart,
  output logic                 need_core_clock
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  // The read side leads every restart. The write side asks for one after its
  // own reset and answers with its acknowledge, so each side clears its
  // pointer only while the other side ignores it.
  typedef enum logic [1:0] {
    WR_RUN     = 2'b00,
    WR_REQUEST = 2'b01,
    WR_ACK     = 2'b10
  } wr_state_t;

  typedef enum logic [1:0] {
    RD_RUN   = 2'b00,
    RD_FLUSH = 2'b01,
    RD_CLEAR = 2'b11,
    RD_WAIT  = 2'b10
  } rd_state_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  iqc_pkg::fifo_entry_t storage [DEPTH];

  wr_state_t wr_state;
  wr_state_t wr_state_next;
  pointer_t  wr_binary;
  pointer_t  wr_binary_next;
  pointer_t  wr_gray;
  pointer_t  wr_gray_seen;          // write pointer on the read side
  logic      wr_accept;
  logic      wr_restarting_next;
  logic      wr_full_next;
  logic      wr_empty_next;
  logic      flush_seen;

  rd_state_t rd_state;
  rd_state_t rd_state_next;
  pointer_t  rd_binary;
  pointer_t  rd_binary_next;
  pointer_t  rd_gray;
  pointer_t  rd_gray_seen;          // read pointer on the write side
  logic      rd_empty;
  logic      rd_load;
  logic      rd_pending;
  logic      request_seen;
  logic      ack_seen;

  // CROSSINGS
  // The flush flag takes one stage more than the read pointer, so the write
  // side sees the cleared pointer no later than the flag's fall.
  iqc_sync #(
    .STAGES (3)
  ) u_flush_sync (
    .clk (clk_smp),
    .rst (smp_rst),
    .d   (rd_state[0]),
    .q   (flush_seen)
  );

  iqc_sync u_request_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (wr_state[0]),
    .q   (request_seen)
  );

  iqc_sync u_ack_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (wr_state[1]),
    .q   (ack_seen)
  );

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_pointer_sync
    iqc_sync u_wr_gray_sync (
      .clk (clk_core),
      .rst (1'b0),
      .d   (wr_gray[i]),
      .q   (wr_gray_seen[i])
    );

    iqc_sync u_rd_gray_sync (
      .clk (clk_smp),
      .rst (1'b0),
      .d   (rd_gray[i]),
      .q   (rd_gray_seen[i])
    );
  end

  // WRITE STATE
  always_comb begin
    wr_state_next = wr_state;
    case (wr_state)
      WR_RUN, WR_REQUEST: begin
        if (flush_seen) begin
          wr_state_next = WR_ACK;
        end
      end
      WR_ACK: begin
        if (!flush_seen) begin
          wr_state_next = WR_RUN;
        end
      end
      default: begin
        wr_state_next = WR_REQUEST;
      end
    endcase
    if (smp_rst) begin
      wr_state_next = WR_REQUEST;
    end
  end

  always_ff @(posedge clk_smp) begin
    wr_state <= wr_state_next;
  end

  // WRITE POINTER
  assign wr_accept = (wr_state == WR_RUN) && wr_valid && !wr_full;
  assign wr_binary_next = wr_binary + POINTER_BITS'(wr_accept);

  always_ff @(posedge clk_smp) begin
    if (wr_state == WR_ACK) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_accept) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= to_gray(wr_binary_next);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (wr_accept) begin
      storage[wr_binary[ADDRESS_BITS-1:0]] <= wr_entry;
    end
  end

  // WRITE FLAGS
  // Full and empty compare the next pointer with the synchronized read
  // pointer, so both are flops that the packer can use in the same cycle.
  // wr_restarting covers every cycle in which a write is refused for the
  // restart, the first cycle in the run state included, and full is set
  // with it.
  assign wr_restarting_next = (wr_state != WR_RUN) || (wr_state_next != WR_RUN);
  assign wr_full_next = to_gray(wr_binary_next) ==
                        {~rd_gray_seen[POINTER_BITS-1 -: 2], rd_gray_seen[POINTER_BITS-3:0]};

  always_comb begin
    case (wr_state_next)
      WR_RUN:  wr_empty_next = to_gray(wr_binary_next) == rd_gray_seen;
      WR_ACK:  wr_empty_next = 1'b1;
      default: wr_empty_next = wr_empty;
    endcase
  end

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      wr_full       <= 1'b1;
      wr_empty      <= 1'b1;
      wr_restarting <= 1'b1;
    end else begin
      wr_full       <= wr_restarting_next || wr_full_next;
      wr_empty      <= wr_empty_next;
      wr_restarting <= wr_restarting_next;
    end
  end

  // READ STATE
  always_comb begin
    rd_state_next = rd_state;
    case (rd_state)
      RD_RUN: begin
        if (request_seen) begin
          rd_state_next = RD_FLUSH;
        end
      end
      RD_FLUSH: begin
        if (ack_seen) begin
          rd_state_next = RD_CLEAR;
        end
      end
      RD_CLEAR: begin
        rd_state_next = RD_WAIT;
      end
      default: begin
        if (!ack_seen) begin
          rd_state_next = RD_RUN;
        end
      end
    endcase
    if (core_rst) begin
      rd_state_next = RD_FLUSH;
    end
  end

  always_ff @(posedge clk_core) begin
    rd_state <= rd_state_next;
  end

  // READ POINTER
  assign rd_empty = rd_gray == wr_gray_seen;
  assign rd_load = (rd_state == RD_RUN) && (rd_state_next == RD_RUN) && !rd_empty &&
                   (!fifo_valid || fifo_pop);
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge clk_core) begin
    if (rd_state_next == RD_CLEAR) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_load) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= to_gray(rd_binary_next);
    end
  end

  // READ OUTPUT
  always_ff @(posedge clk_core) begin
    if (rd_state_next != RD_RUN) begin
      fifo_valid <= 1'b0;
    end else if (rd_load) begin
      fifo_valid <= 1'b1;
    end else if (fifo_pop) begin
      fifo_valid <= 1'b0;
    end
  end

  // The flags are cleared by the reset so that they are never unknown at the
  // port, even before the first entry; the rest of the entry needs no reset.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fifo_entry.close  <= 1'b0;
      fifo_entry.bad    <= 1'b0;
      fifo_entry.urgent <= 1'b0;
    end else if (rd_load) begin
      fifo_entry <= storage[rd_binary[ADDRESS_BITS-1:0]];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fifo_restart <= 1'b0;
      rd_pending   <= 1'b0;
    end else begin
      fifo_restart <= (rd_state == RD_WAIT) && (rd_state_next == RD_RUN);
      rd_pending   <= (rd_state == RD_RUN) && (!rd_empty || fifo_valid);
    end
  end

  // CLOCK REQUESTS
  assign need_smp_clock = (wr_state != WR_RUN) || (rd_state != RD_RUN);
  assign need_core_clock = need_smp_clock || !wr_empty || rd_pending;

  // POINTER CHECKS
  // Each Gray pointer moves by at most one bit a cycle of its own clock, and
  // its synchronized copy never puts the two pointers more than DEPTH apart.
  // The copy itself can move by several places where its clock was gated.
  function automatic pointer_t to_binary(pointer_t gray);
    pointer_t value;
    for (int i = POINTER_BITS - 1; i >= 0; i--) begin
      value[i] = gray[i] ^ ((i == POINTER_BITS - 1) ? 1'b0 : value[i+1]);
    end
    return value;
  endfunction

  // The checks start once each side's reset has been high for two cycles in
  // a row, because nothing is defined before the first reset, and a
  // synchronizer from a random state can show a one-cycle pulse. The flags
  // feed nothing else, so synthesis removes them.
  logic smp_reset_last = 1'b0;
  logic smp_reset_seen = 1'b0;
  logic core_reset_last = 1'b0;
  logic core_reset_seen = 1'b0;
  logic checked;

  always_ff @(posedge clk_smp) begin
    smp_reset_last <= smp_rst;
    if (smp_rst && smp_reset_last) begin
      smp_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    core_reset_last <= core_rst;
    if (core_rst && core_reset_last) begin
      core_reset_seen <= 1'b1;
    end
  end

  assign checked = smp_reset_seen && core_reset_seen;

  wr_gray_step : assert property (@(posedge clk_smp) disable iff (!checked)
    (wr_state == WR_RUN) && ($past(wr_state) == WR_RUN) |->
      $countones(wr_gray ^ $past(wr_gray)) <= 1);

  rd_gray_step : assert property (@(posedge clk_core) disable iff (!checked)
    (rd_state == RD_RUN) && ($past(rd_state) == RD_RUN) |->
      $countones(rd_gray ^ $past(rd_gray)) <= 1);

  wr_gray_seen_range : assert property (@(posedge clk_core) disable iff (!checked)
    (rd_state == RD_RUN) && ($past(rd_state) == RD_RUN) |->
      pointer_t'(to_binary(wr_gray_seen) - rd_binary) <= POINTER_BITS'(DEPTH));

  rd_gray_seen_range : assert property (@(posedge clk_smp) disable iff (!checked)
    (wr_state == WR_RUN) && ($past(wr_state) == WR_RUN) |->
      pointer_t'(wr_binary - to_binary(rd_gray_seen)) <= POINTER_BITS'(DEPTH));

endmodule
