// One compression lane: sample datapath, lane FIFO, ring node and reset synchronizers.
module iqc_lane #(
  parameter int ORDER = 1                // predictor order, 1 to 3
) (
  input  logic        clk_smp,
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_smp_n,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic [31:0] smp_tdata,
  input  logic [3:0]  smp_tuser,
  input  logic        smp_tvalid,

  output logic        fifo_valid,
  input  logic        fifo_pop,
  output logic [3:0]  fifo_axc,
  output logic [1:0]  fifo_seq,
  output logic [4:0]  fifo_index,
  output logic [1:0]  fifo_words,
  output logic [63:0] fifo_word0,
  output logic [63:0] fifo_word1,
  output logic        fifo_close,
  output logic        fifo_bad,
  output logic        fifo_urgent,
  output logic [7:0]  fifo_samples,
  output logic [3:0]  fifo_step,
  output logic        fifo_table,
  output logic [2:0]  fifo_coef_id,
  output logic [15:0] fifo_first,
  output logic        fifo_restart,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [2:0]  ring_in_hop,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_done,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [2:0]  ring_out_hop,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic        ring_out_done,

  output logic        clk_sel_b,
  output logic        smp_active,
  output logic        core_active,

  // Scan chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out
);

  // RESETS
  logic smp_rst;
  logic core_rst;
  logic ring_rst;
  logic smp_clear;
  logic datapath_rst;

  iqc_lane_reset u_reset (
    .clk_smp    (clk_smp),
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_smp_n  (rst_smp_n),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .smp_rst    (smp_rst),
    .core_rst   (core_rst),
    .ring_rst   (ring_rst)
  );

  assign datapath_rst = smp_rst | smp_clear;

  // RING NODE AND CONFIGURATION
  iqc_pkg::ring_word_t                ring_in;
  iqc_pkg::ring_word_t                ring_out;
  logic                               cfg_rate_b;
  logic [11:0]                        cfg_enable;
  logic [11:0][3:0]                   cfg_step;
  logic [11:0][2:0][15:0]             cfg_coef;
  logic [11:0][2:0]                   cfg_coef_id;
  iqc_pkg::code_entry_t [1:0][16:0]   cfg_table;
  logic                               cfg_table_cur;
  logic                               smp_stop;
  logic                               smp_busy;
  logic                               fifo_wr_empty;
  logic                               old_table_open;
  logic                               drop_input;
  logic                               chunk_bad;
  logic                               ring_need_smp_clock;

  assign ring_in = '{valid: ring_in_valid, write: ring_in_write, hop: ring_in_hop,
                     addr: ring_in_addr, data: ring_in_data, done: ring_in_done};
  assign ring_out_valid = ring_out.valid;
  assign ring_out_write = ring_out.write;
  assign ring_out_hop = ring_out.hop;
  assign ring_out_addr = ring_out.addr;
  assign ring_out_data = ring_out.data;
  assign ring_out_done = ring_out.done;

  iqc_lane_ring u_ring (
    .clk_ring       (clk_ring),
    .ring_rst       (ring_rst),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .clk_sel_b      (clk_sel_b),
    .clk_smp        (clk_smp),
    .smp_rst        (smp_rst),
    .cfg_rate_b     (cfg_rate_b),
    .cfg_enable     (cfg_enable),
    .cfg_step       (cfg_step),
    .cfg_coef       (cfg_coef),
    .cfg_coef_id    (cfg_coef_id),
    .cfg_table      (cfg_table),
    .cfg_table_cur  (cfg_table_cur),
    .smp_stop       (smp_stop),
    .smp_clear      (smp_clear),
    .smp_busy       (smp_busy),
    .fifo_wr_empty  (fifo_wr_empty),
    .old_table_open (old_table_open),
    .drop_input     (drop_input),
    .chunk_bad      (chunk_bad),
    .need_smp_clock (ring_need_smp_clock)
  );

  // INPUT
  logic        in_sample;
  logic        in_close;
  logic [3:0]  in_axc;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        in_restart;
  logic        in_busy;

  iqc_lane_in u_in (
    .clk         (clk_smp),
    .rst         (datapath_rst),
    .smp_tdata   (smp_tdata),
    .smp_tuser   (smp_tuser),
    .smp_tvalid  (smp_tvalid),
    .cfg_rate_b  (cfg_rate_b),
    .cfg_enable  (cfg_enable),
    .smp_stop    (smp_stop),
    .out_sample  (in_sample),
    .out_close   (in_close),
    .out_axc     (in_axc),
    .out_i       (in_i),
    .out_q       (in_q),
    .out_restart (in_restart),
    .drop_input  (drop_input),
    .busy        (in_busy)
  );

  // PREDICTOR
  // The FIFO write side's restart reaches every stage from the predictor to the packer, so that
  // each slot in flight during it is dropped and every history is cleared.
  logic        restarting;
  logic        quant_sample;
  logic        quant_close;
  logic [3:0]  quant_axc;
  logic [15:0] quant_i;
  logic [15:0] quant_q;
  logic        quant_restart;
  logic        quant_abort;
  logic [3:0]  quant_step;
  logic        quant_table;
  logic [2:0]  quant_coef_id;
  logic        pred_old_table;
  logic        pred_busy;
  logic        end_next;
  logic [3:0]  end_axc;

  iqc_pred #(
    .ORDER (ORDER)
  ) u_pred (
    .clk           (clk_smp),
    .rst           (datapath_rst),
    .in_sample     (in_sample),
    .in_close      (in_close),
    .in_axc        (in_axc),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_restart    (in_restart),
    .restarting    (restarting),
    .cfg_step      (cfg_step),
    .cfg_coef      (cfg_coef),
    .cfg_coef_id   (cfg_coef_id),
    .cfg_table_cur (cfg_table_cur),
    .end_next      (end_next),
    .end_axc       (end_axc),
    .out_sample    (quant_sample),
    .out_close     (quant_close),
    .out_axc       (quant_axc),
    .out_qi        (quant_i),
    .out_qq        (quant_q),
    .out_restart   (quant_restart),
    .out_abort     (quant_abort),
    .out_step      (quant_step),
    .out_table     (quant_table),
    .out_coef_id   (quant_coef_id),
    .old_table     (pred_old_table),
    .busy          (pred_busy)
  );

  // CODER
  logic        code_sample;
  logic        code_close;
  logic [3:0]  code_axc;
  logic [61:0] code_field;
  logic [5:0]  code_length;
  logic        code_restart;
  logic        code_abort;
  logic [3:0]  code_step;
  logic        code_table;
  logic [2:0]  code_coef_id;
  logic        huff_busy;

  iqc_huff u_huff (
    .clk         (clk_smp),
    .rst         (datapath_rst),
    .in_sample   (quant_sample),
    .in_close    (quant_close),
    .in_axc      (quant_axc),
    .in_qi       (quant_i),
    .in_qq       (quant_q),
    .in_restart  (quant_restart),
    .in_abort    (quant_abort),
    .restarting  (restarting),
    .in_step     (quant_step),
    .in_table    (quant_table),
    .in_coef_id  (quant_coef_id),
    .cfg_table   (cfg_table),
    .out_sample  (code_sample),
    .out_close   (code_close),
    .out_axc     (code_axc),
    .out_field   (code_field),
    .out_length  (code_length),
    .out_restart (code_restart),
    .out_abort   (code_abort),
    .out_step    (code_step),
    .out_table   (code_table),
    .out_coef_id (code_coef_id),
    .busy        (huff_busy)
  );

  // PACKER
  logic                 wr_valid;
  iqc_pkg::fifo_entry_t wr_entry;
  logic                 wr_full;

  iqc_pack u_pack (
    .clk            (clk_smp),
    .rst            (datapath_rst),
    .seq_rst        (smp_rst),
    .in_sample      (code_sample),
    .in_close       (code_close),
    .in_axc         (code_axc),
    .in_field       (code_field),
    .in_length      (code_length),
    .in_restart     (code_restart),
    .in_abort       (code_abort),
    .in_step        (code_step),
    .in_table       (code_table),
    .in_coef_id     (code_coef_id),
    .cfg_rate_b     (cfg_rate_b),
    .cfg_table_cur  (cfg_table_cur),
    .pipe_busy      (in_busy | pred_busy | huff_busy),
    .pipe_old_table (pred_old_table),
    .end_next       (end_next),
    .end_axc        (end_axc),
    .wr_valid       (wr_valid),
    .wr_entry       (wr_entry),
    .wr_full        (wr_full),
    .wr_restarting  (restarting),
    .chunk_bad      (chunk_bad),
    .old_table_open (old_table_open),
    .smp_busy       (smp_busy)
  );

  // LANE FIFO
  iqc_pkg::fifo_entry_t fifo_entry;
  logic                 fifo_need_smp_clock;
  logic                 fifo_need_core_clock;

  iqc_fifo #(
    .DEPTH (8)
  ) u_fifo (
    .clk_smp         (clk_smp),
    .smp_rst         (smp_rst),
    .wr_valid        (wr_valid),
    .wr_entry        (wr_entry),
    .wr_full         (wr_full),
    .wr_empty        (fifo_wr_empty),
    .wr_restarting   (restarting),
    .need_smp_clock  (fifo_need_smp_clock),
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .fifo_valid      (fifo_valid),
    .fifo_entry      (fifo_entry),
    .fifo_pop        (fifo_pop),
    .fifo_restart    (fifo_restart),
    .need_core_clock (fifo_need_core_clock)
  );

  assign fifo_axc = fifo_entry.axc;
  assign fifo_seq = fifo_entry.seq;
  assign fifo_index = fifo_entry.index;
  assign fifo_words = fifo_entry.words;
  assign fifo_word0 = fifo_entry.word0;
  assign fifo_word1 = fifo_entry.word1;
  assign fifo_close = fifo_entry.close;
  assign fifo_bad = fifo_entry.bad;
  assign fifo_urgent = fifo_entry.urgent;
  assign fifo_samples = fifo_entry.samples;
  assign fifo_step = fifo_entry.step;
  assign fifo_table = fifo_entry.table_sel;
  assign fifo_coef_id = fifo_entry.coef_id;
  assign fifo_first = fifo_entry.first;

  // CLOCK REQUESTS
  assign smp_active = (|cfg_enable) | smp_busy | ~fifo_wr_empty | ring_need_smp_clock | fifo_need_smp_clock;
  assign core_active = fifo_need_core_clock;

  assign scan_out = '0;

endmodule
