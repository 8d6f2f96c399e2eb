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

  // Words are kept by bank parity: an entry's two words always go to one
  // even and one odd bank, so each bank chooses among four lanes only.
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
      logic [1:0] second_bank;
      logic       odd_first;

      axc = take[lane].axc;
      index = take[lane].index;
      words = take[lane].words;
      set = 2'((32'(axc) + 32'(lane)) % 3);
      group = 2'(32'(axc) / 3);
      next_quad = index[4:2] + 3'(index[1:0] == 2'd3);
      second_bank = index[1:0] + 2'd1;
      odd_first = index[0];

      incoming[lane].set = set;
      incoming[lane].want = ((words != 2'd0) ? (4'b0001 << index[1:0]) : 4'b0000)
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

  // WRITE QUEUES
  // Three slots per lane, of which the head competes for the banks. The pop
  // is registered and the entry is registered once more before it lands,
  // so a pop is raised only while the slots have room for the entry in
  // flight and for the one popped now.
  slot_t [3:0] head;
  slot_t [3:0] second;
  slot_t [3:0] third;
  logic  [3:0] head_valid;
  logic  [3:0] second_valid;
  logic  [3:0] third_valid;
  logic  [3:0] granted;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (granted[lane]) begin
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
      if (granted[lane] || !third_valid[lane]) begin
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

        if (granted[lane]) begin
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
        assert (!(capture[lane] && third_valid[lane] && !granted[lane]));
      end
    end
  end

  // BANK ARBITRATION
  // Framer reads block the whole set. Lanes are then served in a priority
  // order that starts after the last lane that won a bank. The four orders
  // are solved side by side from pairwise conflicts to keep the path short.
  logic [11:0]          blocked;
  logic [3:0]           first_lane;     // one-hot
  logic [3:0]           free_to_go;
  logic [3:0][3:0]      conflict;
  logic [3:0]           writes;
  logic [3:0][3:0]      order_grant;
  logic [3:0]           next_first;

  always_comb begin
    blocked = read_valid ? (12'h00f << (4 * read_set)) : 12'h000;
    for (int lane = 0; lane < 4; lane++) begin
      writes[lane] = head[lane].want != '0;
      free_to_go[lane] = head_valid[lane]
                         && !(read_valid && read_set == head[lane].set && writes[lane]);
      for (int other = 0; other < 4; other++) begin
        conflict[lane][other] = head[lane].set == head[other].set
                                && (head[lane].want & head[other].want) != '0;
      end
    end
  end

  always_comb begin
    for (int start = 0; start < 4; start++) begin
      for (int step = 0; step < 4; step++) begin
        int lane;

        lane = (start + step) % 4;
        order_grant[start][lane] = free_to_go[lane];
        for (int earlier = 0; earlier < step; earlier++) begin
          logic [1:0] other;

          other = 2'((start + earlier) % 4);
          if (conflict[lane][other] && order_grant[start][other]) begin
            order_grant[start][lane] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    granted = '0;
    for (int start = 0; start < 4; start++) begin
      if (first_lane[start]) begin
        granted = granted | order_grant[start];
      end
    end
  end

  // The next order starts after the first lane in this order that wrote.
  always_comb begin
    next_first = first_lane;
    for (int start = 0; start < 4; start++) begin
      if (first_lane[start]) begin
        for (int step = 3; step >= 0; step--) begin
          if (granted[(start + step) % 4] && writes[(start + step) % 4]) begin
            next_first = 4'b0001 << ((start + step + 1) % 4);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_lane <= 4'b0001;
    end else begin
      first_lane <= next_first;
    end
  end

  // BANK REQUESTS
  always_comb begin
    for (int bank = 0; bank < 12; bank++) begin
      logic [7:0]  addr;
      logic [63:0] data;
      logic        lane_write;

      addr = '0;
      data = '0;
      lane_write = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (granted[lane] && head[lane].set == 2'(bank / 4) && head[lane].want[bank % 4]) begin
          lane_write = 1'b1;
          if (bank % 2 == 0) begin
            addr = addr | head[lane].row_even;
            data = data | head[lane].word_even;
          end else begin
            addr = addr | head[lane].row_odd;
            data = data | head[lane].word_odd;
          end
        end
      end
      bank_access[bank] = blocked[bank] | lane_write;
      bank_write[bank] = lane_write;
      bank_addr[bank] = blocked[bank] ? read_row : addr;
      bank_wdata[bank] = data;
    end
  end

  // LANDED CHUNKS
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      landed[lane] = granted[lane] & head[lane].ready;
      landed_axc[lane] = head[lane].axc;
      landed_half[lane] = head[lane].half;
    end
  end

  assign busy = |head_valid;

endmodule
