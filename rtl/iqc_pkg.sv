// Shared types and sizes of the compression engine.
package iqc_pkg;

  localparam int LANES = 4;
  localparam int AXC_MAX = 12;
  localparam int AXC_RATE_A = 8;
  localparam int TABLE_ENTRIES = 17;
  localparam int CHUNK_WORDS = 32;
  localparam int LANE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 40;

  // LANE FIFO ENTRY
  typedef struct packed {
    logic [3:0]  axc;
    logic [1:0]  seq;
    logic [4:0]  index;     // word index of word0
    logic [1:0]  words;     // 0 to 2
    logic [63:0] word0;
    logic [63:0] word1;
    logic        close;
    logic        bad;
    logic        urgent;
    logic [7:0]  samples;   // header fields, valid with close
    logic [3:0]  step;
    logic        table_sel;
    logic [2:0]  coef_id;
    logic [15:0] first;
  } fifo_entry_t;

  // RING WORD
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [2:0]  hop;
    logic [7:0]  addr;
    logic [31:0] data;
    logic        done;
  } ring_word_t;

  // CODE TABLE ENTRY
  typedef struct packed {
    logic [3:0]  length;
    logic [14:0] code;
  } code_entry_t;

endpackage
