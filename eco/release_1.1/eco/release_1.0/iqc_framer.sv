// Picks ready chunks and writes them to the egress queue as messages.
module iqc_framer (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [3:0][11:0][1:0]           chunk_ready,
  input  logic [3:0][11:0][1:0]           chunk_urgent,
  input  logic [3:0][11:0]                older_half,
  input  logic [3:0][11:0][5:0]           open_words,

  output logic                            chunk_take,
  output logic                            chunk_free,
  output logic [1:0]                      chunk_lane,
  output logic [3:0]                      chunk_axc,
  output logic                            chunk_half,

  input  logic [7:0]                      hdr_seq_id,
  input  logic [7:0]                      hdr_samples,
  input  logic [3:0]                      hdr_step,
  input  logic                            hdr_table,
  input  logic [2:0]                      hdr_coef_id,
  input  logic [15:0]                     hdr_first,
  input  logic [5:0]                      hdr_words,

  output logic                            read_valid,
  output logic [1:0]                      read_set,
  output logic [7:0]                      read_row,
  input  logic [11:0][63:0]               bank_rdata,

  output logic                            q_wr_valid,
  output logic [255:0]                    q_wr_data,
  output logic                            q_wr_last,
  input  logic                            q_wr_room,
  input  logic                            q_wr_restart,

  input  logic [47:0]                     mac_dst,
  input  logic [47:0]                     mac_src,
  input  logic [9:0]                      pcid_base,

  output logic [31:0]                     msg_count,
  output logic [15:0]                     drop_queue,
  output logic                            busy
);

  // A candidate's score is {valid, urgent, open words}; the lower lane and
  // AxC wins a tie.
  typedef struct packed {
    logic [7:0] score;
    logic [1:0] lane;
    logic [3:0] axc;
    logic       half;
  } pick_t;

  function automatic pick_t better(pick_t low, pick_t high);
    return (low.score >= high.score) ? low : high;
  endfunction

  // SELECTION, STAGE 0: 48 CANDIDATES
  // The candidates are registered first, because the chunk state arrives
  // from across the die.
  pick_t [47:0] candidate;
  pick_t [11:0] pick1;
  pick_t [2:0]  pick2;
  pick_t        pick3;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int axc = 0; axc < 12; axc++) begin
        logic [1:0] ready;
        logic       half;
        logic       urgent;

        ready = chunk_ready[lane][axc];
        half = ready[older_half[lane][axc]] ? older_half[lane][axc] : !older_half[lane][axc];
        urgent = |(ready & chunk_urgent[lane][axc]);
        candidate[12 * lane + axc].score <= (ready != 2'b00) ? {1'b1, urgent, open_words[lane][axc]}
                                                              : 8'd0;
        candidate[12 * lane + axc].lane <= 2'(lane);
        candidate[12 * lane + axc].axc <= 4'(axc);
        candidate[12 * lane + axc].half <= half;
      end
    end
  end

  // SELECTION, STAGES 1 TO 3
  always_ff @(posedge clk) begin
    for (int group = 0; group < 12; group++) begin
      pick1[group] <= better(better(candidate[4 * group], candidate[4 * group + 1]),
                             better(candidate[4 * group + 2], candidate[4 * group + 3]));
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 3; group++) begin
      pick2[group] <= better(better(pick1[4 * group], pick1[4 * group + 1]),
                             better(pick1[4 * group + 2], pick1[4 * group + 3]));
    end
    pick3 <= better(better(pick2[0], pick2[1]), pick2[2]);
  end

  // MESSAGE SEQUENCE
  // Cycle 0 takes the chunk, cycles 1 to 8 read its rows, and rows 0 to 8
  // of the message leave in cycles 5 to 13. A message starts at least 14
  // cycles after the last, so the four-stage selection never offers a
  // chunk that was already taken.
  logic       active;
  logic [3:0] cycle;
  logic       start;
  logic       abandon;

  assign start = !active & pick3.score[7] & q_wr_room;
  assign abandon = active & q_wr_restart & (cycle >= 4'd5);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      cycle <= '0;
      chunk_take <= 1'b0;
      chunk_free <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      chunk_take <= start;
      chunk_free <= active & ((cycle == 4'd7) | (abandon & (cycle < 4'd7)));
      read_valid <= active & !abandon & (cycle <= 4'd7);
      if (start) begin
        active <= 1'b1;
        cycle <= '0;
      end else if (active) begin
        cycle <= cycle + 4'd1;
        if (abandon || cycle == 4'd13) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      chunk_lane <= pick3.lane;
      chunk_axc <= pick3.axc;
      chunk_half <= pick3.half;
      read_set <= 2'((32'(pick3.axc) + 32'(pick3.lane)) % 3);
    end
    read_row <= {chunk_lane, 2'(32'(chunk_axc) / 3), chunk_half, cycle[2:0]};
  end

  // ROW CAPTURE
  // The macro output is registered right after the set mux, because its
  // clock-to-output leaves little of the cycle.
  logic [3:0][63:0] row_words;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      case (read_set)
        2'd1:    row_words[k] <= bank_rdata[4 + k];
        2'd2:    row_words[k] <= bank_rdata[8 + k];
        default: row_words[k] <= bank_rdata[k];
      endcase
    end
  end

  // MESSAGE ROWS
  // Chunk row r is in row_words in cycle r + 4. Message row r takes bytes
  // 6 to 31 of chunk row r - 1 (or the header) and bytes 0 to 5 of row r.
  logic [7:0]       header [26];
  logic [7:0]       row_byte [32];
  logic [25:0][7:0] tail;
  logic [2:0]       data_row;

  assign data_row = 3'(cycle - 4'd4);

  always_comb begin
    header[0]  = mac_dst[47:40];
    header[1]  = mac_dst[39:32];
    header[2]  = mac_dst[31:24];
    header[3]  = mac_dst[23:16];
    header[4]  = mac_dst[15:8];
    header[5]  = mac_dst[7:0];
    header[6]  = mac_src[47:40];
    header[7]  = mac_src[39:32];
    header[8]  = mac_src[31:24];
    header[9]  = mac_src[23:16];
    header[10] = mac_src[15:8];
    header[11] = mac_src[7:0];
    header[12] = 8'hae;
    header[13] = 8'hfe;
    header[14] = 8'h10;
    header[15] = 8'h00;
    header[16] = 8'h01;             // payload size 264
    header[17] = 8'h08;
    header[18] = pcid_base[9:2];
    header[19] = {pcid_base[1:0], chunk_lane, chunk_axc};
    header[20] = hdr_seq_id;
    header[21] = 8'h80;
    header[22] = hdr_samples;
    header[23] = {hdr_step, hdr_table, hdr_coef_id};
    header[24] = hdr_first[15:8];
    header[25] = hdr_first[7:0];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic keep;

      keep = {1'b0, data_row, 2'(k)} < hdr_words;
      for (int i = 0; i < 8; i++) begin
        row_byte[8 * k + i] = keep ? row_words[k][63 - 8 * i -: 8] : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 26; p++) begin
      tail[p] <= row_byte[p + 6];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 26; p++) begin
      q_wr_data[8 * p +: 8] <= (cycle == 4'd4) ? header[p] : tail[p];
    end
    for (int p = 26; p < 32; p++) begin
      q_wr_data[8 * p +: 8] <= (cycle == 4'd12) ? 8'd0 : row_byte[p - 26];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_wr_valid <= 1'b0;
      q_wr_last <= 1'b0;
    end else begin
      q_wr_valid <= active & !abandon & (cycle >= 4'd4) & (cycle <= 4'd12);
      q_wr_last <= active & !abandon & (cycle == 4'd12);
    end
  end

  // COUNTERS
  // A row presented in the cycle of a queue restart counts as lost. The
  // counters add the events of the previous cycle.
  logic sent;
  logic abandoned;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
      abandoned <= 1'b0;
      msg_count <= '0;
      drop_queue <= '0;
    end else begin
      sent <= q_wr_last & !q_wr_restart;
      abandoned <= abandon;
      msg_count <= msg_count + 32'(sent);
      drop_queue <= drop_queue + 16'(abandoned);
    end
  end

  assign busy = active;

endmodule
