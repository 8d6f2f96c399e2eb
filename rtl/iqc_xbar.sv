// Lane FIFO reads and bank writes of the chunk buffers.
module iqc_xbar (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [3:0]                      fifo_valid,
  output logic [3:0]                      fifo_pop,
  input  iqc_pkg::fifo_entry_t [3:0]      fifo_entry,

  input  logic [3:0]                      entry_store,   // taken head goes to the banks
  input  logic [3:0]                      entry_ready,   // taken head closes a kept chunk
  input  logic [3:0]                      entry_half,

  output logic [3:0]                      landed,        // a kept chunk's last write is done
  output logic [3:0][3:0]                 landed_axc,
  output logic [3:0]                      landed_half,

  input  logic                            read_valid,
  input  logic [1:0]                      read_set,
  input  logic [7:0]                      read_row,

  output logic [11:0]                     bank_access,
  output logic [11:0]                     bank_write,
  output logic [11:0][7:0]                bank_addr,
  output logic [11:0][63:0]               bank_wdata,

  output logic                            busy
);

  localparam int QUEUE_DEPTH = 8;    // words per lane and bank parity
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // An entry's two words always go to one even and one odd bank.
  typedef struct packed {
    logic [1:0]  set;
    logic [3:0]  want;          // banks of word0 and word1 within the set
    logic [7:0]  row_even;
    logic [7:0]  row_odd;
    logic [63:0] word_even;
    logic [63:0] word_odd;
    logic        ready;
    logic [3:0]  axc;
    logic        half;
  } slot_t;

  // QUEUED WORD
  // The lane's own bits of the row come from the queue's lane, and the
  // bank's parity from the queue, so upper completes the bank position.
  typedef struct packed {
    logic [1:0]  set;
    logic        upper;
    logic [5:0]  row;
    logic [63:0] word;
  } word_t;

  // LANE INPUT REGISTERS
  // The entry is registered before it is used, as in the chunk controller,
  // which classifies it in the same cycle.
  logic [3:0]                 take_valid;
  iqc_pkg::fifo_entry_t [3:0] take;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= '0;
    end else begin
      take_valid <= fifo_valid & fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    take <= fifo_entry;
  end

  // SLOT OF THE TAKEN ENTRY
  // Odd lanes write word w to bank (w + 2) mod 4 of the set, so that lanes
  // whose word indices move in step want two banks instead of one. The
  // offset is even, so an entry's words keep one even and one odd bank.
  slot_t [3:0] incoming;
  logic  [3:0] capture;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] axc;
      logic [4:0] index;
      logic [1:0] words;
      logic [1:0] set;
      logic [1:0] group;
      logic [2:0] next_quad;
      logic [1:0] first_bank;
      logic [1:0] second_bank;
      logic       odd_first;

      axc = take[lane].axc;
      index = take[lane].index;
      words = take[lane].words;
      set = 2'((32'(axc) + 32'(lane)) % 3);
      group = 2'(32'(axc) / 3);
      next_quad = index[4:2] + 3'(index[1:0] == 2'd3);
      first_bank = index[1:0] + 2'(2 * (lane % 2));
      second_bank = first_bank + 2'd1;
      odd_first = index[0];

      incoming[lane].set = set;
      incoming[lane].want = ((words != 2'd0) ? (4'b0001 << first_bank) : 4'b0000)
                          | ((words == 2'd2) ? (4'b0001 << second_bank) : 4'b0000);
      incoming[lane].row_even = {2'(lane), group, entry_half[lane], next_quad};
      incoming[lane].row_odd = {2'(lane), group, entry_half[lane], index[4:2]};
      incoming[lane].word_even = odd_first ? take[lane].word1 : take[lane].word0;
      incoming[lane].word_odd = odd_first ? take[lane].word0 : take[lane].word1;
      incoming[lane].ready = entry_ready[lane];
      incoming[lane].axc = axc;
      incoming[lane].half = entry_half[lane];
    end
  end

  assign capture = take_valid & entry_store;

  // LANE SLOTS
  // Three slots per lane hold entries in lane order. The head moves on to
  // the bank queues once the queues of its words have room. The pop is
  // registered and the entry is registered once more before it lands, so a
  // pop is raised only while the slots have room for the entry in flight and
  // for the one popped now.
  slot_t [3:0] head;
  slot_t [3:0] second;
  slot_t [3:0] third;
  logic  [3:0] head_valid;
  logic  [3:0] second_valid;
  logic  [3:0] third_valid;
  logic  [3:0] moved;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (moved[lane]) begin
        head[lane] <= second_valid[lane] ? second[lane] : incoming[lane];
        second[lane] <= third_valid[lane] ? third[lane] : incoming[lane];
      end else begin
        if (!head_valid[lane]) begin
          head[lane] <= incoming[lane];
        end
        if (!second_valid[lane]) begin
          second[lane] <= incoming[lane];
        end
      end
      if (moved[lane] || !third_valid[lane]) begin
        third[lane] <= incoming[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= '0;
      second_valid <= '0;
      third_valid  <= '0;
      fifo_pop     <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        logic head_next;
        logic second_next;
        logic third_next;

        if (moved[lane]) begin
          head_next = second_valid[lane] | capture[lane];
          second_next = third_valid[lane] | (second_valid[lane] & capture[lane]);
          third_next = third_valid[lane] & capture[lane];
        end else begin
          head_next = head_valid[lane] | capture[lane];
          second_next = second_valid[lane] | (head_valid[lane] & capture[lane]);
          third_next = third_valid[lane] | (second_valid[lane] & capture[lane]);
        end
        head_valid[lane] <= head_next;
        second_valid[lane] <= second_next;
        third_valid[lane] <= third_next;
        fifo_pop[lane] <= !(third_next | (second_next & fifo_pop[lane]));
      end
    end
  end

  // The pop counts every raised pop as an entry, so a capture always finds
  // a free slot. The check starts once rst has been high for two cycles in a
  // row, because nothing is defined before the first reset. The flags feed
  // nothing else, so synthesis removes them.
  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= rst;
    if (rst && reset_last) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert (!(capture[lane] && third_valid[lane] && !moved[lane]));
      end
    end
  end

  // BANK QUEUES
  // Each lane has two queues, one for the even bank positions of every set
  // and one for the odd, so an entry's two words go to different queues. A
  // queue has one output per set, which offers the lane's oldest word of
  // that set to the bank it is for. A word held by a framer read or by other
  // lanes therefore holds only later words of its own set, and two writes of
  // one lane to one bank word keep their order. Slots are written in place
  // and never move, and an age order per queue tells which word is older.
  word_t [3:0][1:0][QUEUE_DEPTH-1:0]                  queue;
  logic  [3:0][1:0][QUEUE_DEPTH-1:0]                  filled;
  logic  [3:0][1:0][QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;     // [i][j] with i < j: slot i older than j
  logic  [3:0][1:0][2:0][QUEUE_DEPTH-1:0]             oldest;    // lane's next word of each set
  word_t [3:0][1:0][2:0]                              offer;
  logic  [3:0][11:0][COUNT_BITS-1:0]                  waiting;   // lane's words for each bank
  logic  [3:0][11:0][COUNT_BITS-1:0]                  waiting_next;
  logic  [3:0][1:0]                                   push;
  logic  [3:0][1:0][QUEUE_DEPTH-1:0]                  push_slot;
  word_t [3:0][1:0]                                   push_word;
  logic  [3:0][11:0]                                  pop;
  logic  [3:0]                                        fence_free;

  // Lowest free slot of each queue, and the head's words
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic room;

      room = 1'b1;
      for (int parity = 0; parity < 2; parity++) begin
        logic found;

        push_slot[lane][parity] = '0;
        found = 1'b0;
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
          if (!found && !filled[lane][parity][slot]) begin
            push_slot[lane][parity][slot] = 1'b1;
            found = 1'b1;
          end
        end
        if ((head[lane].want[parity] || head[lane].want[parity + 2]) && !found) begin
          room = 1'b0;
        end
      end
      moved[lane] = head_valid[lane] & room & (fence_free[lane] | !head[lane].ready);

      for (int parity = 0; parity < 2; parity++) begin
        push[lane][parity] = moved[lane] & (head[lane].want[parity] | head[lane].want[parity + 2]);
        push_word[lane][parity].set = head[lane].set;
        push_word[lane][parity].upper = head[lane].want[parity + 2];
        if (parity == 0) begin
          push_word[lane][parity].row = head[lane].row_even[5:0];
          push_word[lane][parity].word = head[lane].word_even;
        end else begin
          push_word[lane][parity].row = head[lane].row_odd[5:0];
          push_word[lane][parity].word = head[lane].word_odd;
        end
      end

      for (int bank = 0; bank < 12; bank++) begin
        logic pushed;

        pushed = push[lane][bank % 2] && push_word[lane][bank % 2].set == 2'(bank / 4)
                 && push_word[lane][bank % 2].upper == 1'((bank % 4) / 2);
        waiting_next[lane][bank] = waiting[lane][bank] + COUNT_BITS'(pushed)
                                   - COUNT_BITS'(pop[lane][bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
          if (push[lane][parity] && push_slot[lane][parity][slot]) begin
            queue[lane][parity][slot] <= push_word[lane][parity];
          end
        end
      end
    end
  end

  // AGE ORDER
  // Only the pairs above the diagonal are kept, since one slot of a pair is
  // older than the other. A pushed word is younger than every word queued.
  function automatic logic is_older(input logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] order,
                                    input int first, input int second);
    return (first < second) ? order[first][second] : !order[second][first];
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
          if (push[lane][parity] && push_slot[lane][parity][slot]) begin
            for (int other = 0; other < QUEUE_DEPTH; other++) begin
              if (other < slot) begin
                older[lane][parity][other][slot] <= 1'b1;
              end else if (other > slot) begin
                older[lane][parity][slot][other] <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // OLDEST WORD OF EACH SET
  // The select for the next cycle is registered. An output that writes now
  // moves on to its second oldest word, and an output without words takes
  // the word pushed now.
  always_ff @(posedge clk) begin
    if (rst) begin
      filled  <= '0;
      waiting <= '0;
      oldest  <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int parity = 0; parity < 2; parity++) begin
          logic [QUEUE_DEPTH-1:0] taken;

          taken = '0;
          for (int set = 0; set < 3; set++) begin
            if (pop[lane][4 * set + parity] || pop[lane][4 * set + parity + 2]) begin
              taken = taken | oldest[lane][parity][set];
            end
          end
          filled[lane][parity] <= (filled[lane][parity] & ~taken)
                                  | (push[lane][parity] ? push_slot[lane][parity] : '0);

          for (int set = 0; set < 3; set++) begin
            logic [QUEUE_DEPTH-1:0] rest;
            logic [QUEUE_DEPTH-1:0] second;
            logic [QUEUE_DEPTH-1:0] base;
            logic                   popped;

            for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
              rest[slot] = filled[lane][parity][slot] && !oldest[lane][parity][set][slot]
                           && queue[lane][parity][slot].set == 2'(set);
            end
            for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
              logic beaten;

              beaten = 1'b0;
              for (int other = 0; other < QUEUE_DEPTH; other++) begin
                if (other != slot && rest[other] && is_older(older[lane][parity], other, slot)) begin
                  beaten = 1'b1;
                end
              end
              second[slot] = rest[slot] & !beaten;
            end
            popped = pop[lane][4 * set + parity] || pop[lane][4 * set + parity + 2];
            base = popped ? second : oldest[lane][parity][set];
            oldest[lane][parity][set] <= (base == '0 && push[lane][parity]
                                          && push_word[lane][parity].set == 2'(set))
                                         ? push_slot[lane][parity] : base;
          end
        end
        for (int bank = 0; bank < 12; bank++) begin
          waiting[lane][bank] <= waiting_next[lane][bank];
        end
      end
    end
  end

  // Word offered by each output
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int set = 0; set < 3; set++) begin
          offer[lane][parity][set] = '0;
          for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
            if (oldest[lane][parity][set][slot]) begin
              offer[lane][parity][set] = offer[lane][parity][set] | queue[lane][parity][slot];
            end
          end
        end
      end
    end
  end

  // BANK ARBITRATION
  // A framer read blocks the whole set. Each bank serves the lanes that
  // offer it a word round robin, starting after the lane it served last.
  logic [11:0]      blocked;
  logic [11:0][3:0] request;
  logic [11:0][3:0] grant;
  logic [11:0][1:0] last_lane;

  always_comb begin
    blocked = read_valid ? (12'h00f << (4 * read_set)) : 12'h000;
    for (int bank = 0; bank < 12; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        request[bank][lane] = !blocked[bank] && oldest[lane][bank % 2][bank / 4] != '0
                              && offer[lane][bank % 2][bank / 4].upper == 1'((bank % 4) / 2);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 12; bank++) begin
      logic found;

      grant[bank] = '0;
      found = 1'b0;
      for (int step = 1; step <= 4; step++) begin
        logic [1:0] lane;

        lane = last_lane[bank] + 2'(step);
        if (!found && request[bank][lane]) begin
          grant[bank][lane] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 12; bank++) begin
        pop[lane][bank] = grant[bank][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane <= '0;
    end else begin
      for (int bank = 0; bank < 12; bank++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (grant[bank][lane]) begin
            last_lane[bank] <= 2'(lane);
          end
        end
      end
    end
  end

  // BANK REQUESTS
  always_comb begin
    for (int bank = 0; bank < 12; bank++) begin
      logic [7:0]  addr;
      logic [63:0] data;

      addr = '0;
      data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        logic [5:0]  row;
        logic [63:0] word;

        row = offer[lane][bank % 2][bank / 4].row;
        word = offer[lane][bank % 2][bank / 4].word;
        if (grant[bank][lane]) begin
          addr = addr | {2'(lane), row};
          data = data | word;
        end
      end
      bank_access[bank] = blocked[bank] | (grant[bank] != '0);
      bank_write[bank] = grant[bank] != '0;
      bank_addr[bank] = blocked[bank] ? read_row : addr;
      bank_wdata[bank] = data;
    end
  end

  // LANDED CHUNKS
  // A kept chunk's closing entry leaves a fence for its AxC that counts,
  // for each bank of the AxC's set, the lane's words for that bank up to and
  // including its own. The chunk's earlier words are among them, and each
  // bank takes a lane's words in order, so the chunk has landed once every
  // count has reached zero. Fences land in any order, one a cycle per lane,
  // lowest AxC first. A closing entry waits in the head slot while its AxC's
  // fence is still set.
  logic [3:0][11:0]                      fence_set;
  logic [3:0][11:0]                      fence_half;
  logic [3:0][11:0][3:0][COUNT_BITS-1:0] fence_ahead;
  logic [3:0][11:0]                      fence_done;
  logic [3:0][11:0]                      land;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic found;

      fence_free[lane] = 1'b1;
      land[lane] = '0;
      found = 1'b0;
      landed_axc[lane] = '0;
      landed_half[lane] = 1'b0;
      for (int axc = 0; axc < 12; axc++) begin
        if (fence_set[lane][axc] && head[lane].axc == 4'(axc)) begin
          fence_free[lane] = 1'b0;
        end
        fence_done[lane][axc] = fence_set[lane][axc] && fence_ahead[lane][axc] == '0;
        if (!found && fence_done[lane][axc]) begin
          land[lane][axc] = 1'b1;
          landed_axc[lane] = 4'(axc);
          landed_half[lane] = fence_half[lane][axc];
          found = 1'b1;
        end
      end
      landed[lane] = found;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int axc = 0; axc < 12; axc++) begin
        int set;

        set = (axc + lane) % 3;
        if (moved[lane] && head[lane].ready && head[lane].axc == 4'(axc)) begin
          fence_half[lane][axc] <= head[lane].half;
          for (int position = 0; position < 4; position++) begin
            fence_ahead[lane][axc][position] <= waiting_next[lane][4 * set + position];
          end
        end else begin
          for (int position = 0; position < 4; position++) begin
            if (pop[lane][4 * set + position] && fence_ahead[lane][axc][position] != '0) begin
              fence_ahead[lane][axc][position] <= fence_ahead[lane][axc][position] - 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_set <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int axc = 0; axc < 12; axc++) begin
          if (moved[lane] && head[lane].ready && head[lane].axc == 4'(axc)) begin
            fence_set[lane][axc] <= 1'b1;
          end else if (land[lane][axc]) begin
            fence_set[lane][axc] <= 1'b0;
          end
        end
      end
    end
  end

  // A framer read must find no word of its rows still queued, since the
  // chunk has landed before the framer can take it. The selects must always
  // name the oldest word of their set.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int parity = 0; parity < 2; parity++) begin
          for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
            assert (!(read_valid && filled[lane][parity][slot]
                      && queue[lane][parity][slot].set == read_set
                      && {2'(lane), queue[lane][parity][slot].row} == read_row));
          end
          for (int set = 0; set < 3; set++) begin
            logic [QUEUE_DEPTH-1:0] match;
            logic [QUEUE_DEPTH-1:0] first;

            for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
              match[slot] = filled[lane][parity][slot] && queue[lane][parity][slot].set == 2'(set);
            end
            for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
              first[slot] = match[slot];
              for (int other = 0; other < QUEUE_DEPTH; other++) begin
                if (other != slot && match[other] && is_older(older[lane][parity], other, slot)) begin
                  first[slot] = 1'b0;
                end
              end
            end
            assert (oldest[lane][parity][set] == first);
          end
        end
        for (int bank = 0; bank < 12; bank++) begin
          logic [QUEUE_DEPTH-1:0] match;

          for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
            match[slot] = filled[lane][bank % 2][slot]
                          && queue[lane][bank % 2][slot].set == 2'(bank / 4)
                          && queue[lane][bank % 2][slot].upper == 1'((bank % 4) / 2);
          end
          assert (32'(waiting[lane][bank]) == $countones(match));
        end
      end
    end
  end

  assign busy = (|head_valid) | (|filled) | (|fence_set);

endmodule
