// Top of the compression engine: clocks, lanes, chunk buffers, framer and egress.
module iqc_top (
  // SAMPLES
  input  logic [31:0]  smp0_tdata,
  input  logic [3:0]   smp0_tuser,
  input  logic         smp0_tvalid,
  input  logic [31:0]  smp1_tdata,
  input  logic [3:0]   smp1_tuser,
  input  logic         smp1_tvalid,
  input  logic [31:0]  smp2_tdata,
  input  logic [3:0]   smp2_tuser,
  input  logic         smp2_tvalid,
  input  logic [31:0]  smp3_tdata,
  input  logic [3:0]   smp3_tuser,
  input  logic         smp3_tvalid,

  // MAC
  output logic [255:0] eth_tdata,
  output logic [31:0]  eth_tkeep,
  output logic         eth_tlast,
  output logic         eth_tvalid,
  input  logic         eth_tready,

  // RING
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [2:0]   ring_in_hop,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_done,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [2:0]   ring_out_hop,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_done,

  // CLOCKS, RESETS AND TEST
  input  logic         clk_core,
  input  logic         clk_sa,
  input  logic         clk_sb,
  input  logic         clk_eth,
  input  logic         clk_ring,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_smp_n,
  input  logic         rst_eth_n,
  input  logic         rst_ring_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [143:0] scan_in,         // 96 to 143 are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [143:0] scan_out
);

  // SCAN CLOCK MUXES
  logic clk_core_m;
  logic clk_sa_m;
  logic clk_sb_m;
  logic clk_eth_m;
  logic clk_ring_m;

  iqc_clk_mux u_scan_mux_core (
    .clk0    (clk_core),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_core_m)
  );

  iqc_clk_mux u_scan_mux_sa (
    .clk0    (clk_sa),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_sa_m)
  );

  iqc_clk_mux u_scan_mux_sb (
    .clk0    (clk_sb),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_sb_m)
  );

  iqc_clk_mux u_scan_mux_eth (
    .clk0    (clk_eth),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_eth_m)
  );

  iqc_clk_mux u_scan_mux_ring (
    .clk0    (clk_ring),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_ring_m)
  );

  // RESETS
  logic core_rst;
  logic core_rst_lane;
  logic eth_rst;
  logic ring_rst;

  iqc_top_reset u_reset (
    .clk_core      (clk_core_m),
    .clk_eth       (clk_eth_m),
    .clk_ring      (clk_ring_m),
    .rst_core_n    (rst_core_n),
    .rst_eth_n     (rst_eth_n),
    .rst_ring_n    (rst_ring_n),
    .core_rst      (core_rst),
    .core_rst_lane (core_rst_lane),
    .eth_rst       (eth_rst),
    .ring_rst      (ring_rst)
  );

  // LANE SIGNALS
  logic [3:0]                 clk_smp;
  logic [3:0]                 clk_lane_core;
  logic [3:0]                 clk_sel_b;
  logic [3:0]                 smp_active;
  logic [3:0]                 core_active;
  logic [3:0]                 core_active_sync;
  logic [3:0][31:0]           smp_tdata;
  logic [3:0][3:0]            smp_tuser;
  logic [3:0]                 smp_tvalid;
  logic [3:0]                 fifo_valid;
  logic [3:0]                 fifo_pop;
  logic [3:0]                 fifo_restart;
  iqc_pkg::fifo_entry_t [3:0] fifo_entry;
  iqc_pkg::ring_word_t        ring_top;
  iqc_pkg::ring_word_t [4:0]  ring_chain;    // ring_chain[L] enters lane L
  iqc_pkg::ring_word_t        ring_last;

  // LANE CLOCK UNITS
  // Each unit stands in the west strip next to its lane's clk_smp pin.

  iqc_clk_unit u_clk_unit0 (
    .clk_sa     (clk_sa_m),
    .clk_sb     (clk_sb_m),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .select_b   (clk_sel_b[0]),
    .smp_active (smp_active[0]),
    .rst_smp_n  (rst_smp_n),
    .clk_smp    (clk_smp[0])
  );

  iqc_clk_unit u_clk_unit1 (
    .clk_sa     (clk_sa_m),
    .clk_sb     (clk_sb_m),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .select_b   (clk_sel_b[1]),
    .smp_active (smp_active[1]),
    .rst_smp_n  (rst_smp_n),
    .clk_smp    (clk_smp[1])
  );

  iqc_clk_unit u_clk_unit2 (
    .clk_sa     (clk_sa_m),
    .clk_sb     (clk_sb_m),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .select_b   (clk_sel_b[2]),
    .smp_active (smp_active[2]),
    .rst_smp_n  (rst_smp_n),
    .clk_smp    (clk_smp[2])
  );

  iqc_clk_unit u_clk_unit3 (
    .clk_sa     (clk_sa_m),
    .clk_sb     (clk_sb_m),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .select_b   (clk_sel_b[3]),
    .smp_active (smp_active[3]),
    .rst_smp_n  (rst_smp_n),
    .clk_smp    (clk_smp[3])
  );

  // SAMPLE INPUT REGISTERS

  iqc_smp_reg u_smp_reg0 (
    .clk_smp    (clk_smp[0]),
    .in_tdata   (smp0_tdata),
    .in_tuser   (smp0_tuser),
    .in_tvalid  (smp0_tvalid),
    .smp_tdata  (smp_tdata[0]),
    .smp_tuser  (smp_tuser[0]),
    .smp_tvalid (smp_tvalid[0])
  );

  iqc_smp_reg u_smp_reg1 (
    .clk_smp    (clk_smp[1]),
    .in_tdata   (smp1_tdata),
    .in_tuser   (smp1_tuser),
    .in_tvalid  (smp1_tvalid),
    .smp_tdata  (smp_tdata[1]),
    .smp_tuser  (smp_tuser[1]),
    .smp_tvalid (smp_tvalid[1])
  );

  iqc_smp_reg u_smp_reg2 (
    .clk_smp    (clk_smp[2]),
    .in_tdata   (smp2_tdata),
    .in_tuser   (smp2_tuser),
    .in_tvalid  (smp2_tvalid),
    .smp_tdata  (smp_tdata[2]),
    .smp_tuser  (smp_tuser[2]),
    .smp_tvalid (smp_tvalid[2])
  );

  iqc_smp_reg u_smp_reg3 (
    .clk_smp    (clk_smp[3]),
    .in_tdata   (smp3_tdata),
    .in_tuser   (smp3_tuser),
    .in_tvalid  (smp3_tvalid),
    .smp_tdata  (smp_tdata[3]),
    .smp_tuser  (smp_tuser[3]),
    .smp_tvalid (smp_tvalid[3])
  );

  // LANE CORE CLOCK GATES

  iqc_sync u_sync_core_active0 (
    .clk (clk_core_m),
    .rst (1'b0),
    .d   (core_active[0]),
    .q   (core_active_sync[0])
  );

  iqc_clk_gate u_core_gate0 (
    .clk         (clk_core_m),
    .enable      (core_active_sync[0] | core_rst_lane),
    .test_enable (scan_en),
    .gclk        (clk_lane_core[0])
  );

  iqc_sync u_sync_core_active1 (
    .clk (clk_core_m),
    .rst (1'b0),
    .d   (core_active[1]),
    .q   (core_active_sync[1])
  );

  iqc_clk_gate u_core_gate1 (
    .clk         (clk_core_m),
    .enable      (core_active_sync[1] | core_rst_lane),
    .test_enable (scan_en),
    .gclk        (clk_lane_core[1])
  );

  iqc_sync u_sync_core_active2 (
    .clk (clk_core_m),
    .rst (1'b0),
    .d   (core_active[2]),
    .q   (core_active_sync[2])
  );

  iqc_clk_gate u_core_gate2 (
    .clk         (clk_core_m),
    .enable      (core_active_sync[2] | core_rst_lane),
    .test_enable (scan_en),
    .gclk        (clk_lane_core[2])
  );

  iqc_sync u_sync_core_active3 (
    .clk (clk_core_m),
    .rst (1'b0),
    .d   (core_active[3]),
    .q   (core_active_sync[3])
  );

  iqc_clk_gate u_core_gate3 (
    .clk         (clk_core_m),
    .enable      (core_active_sync[3] | core_rst_lane),
    .test_enable (scan_en),
    .gclk        (clk_lane_core[3])
  );

  // LANES

  iqc_lane u_lane0 (
    .clk_smp        (clk_smp[0]),
    .clk_core       (clk_lane_core[0]),
    .clk_ring       (clk_ring_m),
    .rst_smp_n      (rst_smp_n),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .smp_tdata      (smp_tdata[0]),
    .smp_tuser      (smp_tuser[0]),
    .smp_tvalid     (smp_tvalid[0]),
    .fifo_valid     (fifo_valid[0]),
    .fifo_pop       (fifo_pop[0]),
    .fifo_axc       (fifo_entry[0].axc),
    .fifo_seq       (fifo_entry[0].seq),
    .fifo_index     (fifo_entry[0].index),
    .fifo_words     (fifo_entry[0].words),
    .fifo_word0     (fifo_entry[0].word0),
    .fifo_word1     (fifo_entry[0].word1),
    .fifo_close     (fifo_entry[0].close),
    .fifo_bad       (fifo_entry[0].bad),
    .fifo_urgent    (fifo_entry[0].urgent),
    .fifo_samples   (fifo_entry[0].samples),
    .fifo_step      (fifo_entry[0].step),
    .fifo_table     (fifo_entry[0].table_sel),
    .fifo_coef_id   (fifo_entry[0].coef_id),
    .fifo_first     (fifo_entry[0].first),
    .fifo_restart   (fifo_restart[0]),
    .ring_in_valid  (ring_chain[0].valid),
    .ring_in_write  (ring_chain[0].write),
    .ring_in_hop    (ring_chain[0].hop),
    .ring_in_addr   (ring_chain[0].addr),
    .ring_in_data   (ring_chain[0].data),
    .ring_in_done   (ring_chain[0].done),
    .ring_out_valid (ring_chain[1].valid),
    .ring_out_write (ring_chain[1].write),
    .ring_out_hop   (ring_chain[1].hop),
    .ring_out_addr  (ring_chain[1].addr),
    .ring_out_data  (ring_chain[1].data),
    .ring_out_done  (ring_chain[1].done),
    .clk_sel_b      (clk_sel_b[0]),
    .smp_active     (smp_active[0]),
    .core_active    (core_active[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:0]),
    .scan_out       (scan_out[23:0])
  );

  iqc_lane u_lane1 (
    .clk_smp        (clk_smp[1]),
    .clk_core       (clk_lane_core[1]),
    .clk_ring       (clk_ring_m),
    .rst_smp_n      (rst_smp_n),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .smp_tdata      (smp_tdata[1]),
    .smp_tuser      (smp_tuser[1]),
    .smp_tvalid     (smp_tvalid[1]),
    .fifo_valid     (fifo_valid[1]),
    .fifo_pop       (fifo_pop[1]),
    .fifo_axc       (fifo_entry[1].axc),
    .fifo_seq       (fifo_entry[1].seq),
    .fifo_index     (fifo_entry[1].index),
    .fifo_words     (fifo_entry[1].words),
    .fifo_word0     (fifo_entry[1].word0),
    .fifo_word1     (fifo_entry[1].word1),
    .fifo_close     (fifo_entry[1].close),
    .fifo_bad       (fifo_entry[1].bad),
    .fifo_urgent    (fifo_entry[1].urgent),
    .fifo_samples   (fifo_entry[1].samples),
    .fifo_step      (fifo_entry[1].step),
    .fifo_table     (fifo_entry[1].table_sel),
    .fifo_coef_id   (fifo_entry[1].coef_id),
    .fifo_first     (fifo_entry[1].first),
    .fifo_restart   (fifo_restart[1]),
    .ring_in_valid  (ring_chain[1].valid),
    .ring_in_write  (ring_chain[1].write),
    .ring_in_hop    (ring_chain[1].hop),
    .ring_in_addr   (ring_chain[1].addr),
    .ring_in_data   (ring_chain[1].data),
    .ring_in_done   (ring_chain[1].done),
    .ring_out_valid (ring_chain[2].valid),
    .ring_out_write (ring_chain[2].write),
    .ring_out_hop   (ring_chain[2].hop),
    .ring_out_addr  (ring_chain[2].addr),
    .ring_out_data  (ring_chain[2].data),
    .ring_out_done  (ring_chain[2].done),
    .clk_sel_b      (clk_sel_b[1]),
    .smp_active     (smp_active[1]),
    .core_active    (core_active[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:24]),
    .scan_out       (scan_out[47:24])
  );

  iqc_lane u_lane2 (
    .clk_smp        (clk_smp[2]),
    .clk_core       (clk_lane_core[2]),
    .clk_ring       (clk_ring_m),
    .rst_smp_n      (rst_smp_n),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .smp_tdata      (smp_tdata[2]),
    .smp_tuser      (smp_tuser[2]),
    .smp_tvalid     (smp_tvalid[2]),
    .fifo_valid     (fifo_valid[2]),
    .fifo_pop       (fifo_pop[2]),
    .fifo_axc       (fifo_entry[2].axc),
    .fifo_seq       (fifo_entry[2].seq),
    .fifo_index     (fifo_entry[2].index),
    .fifo_words     (fifo_entry[2].words),
    .fifo_word0     (fifo_entry[2].word0),
    .fifo_word1     (fifo_entry[2].word1),
    .fifo_close     (fifo_entry[2].close),
    .fifo_bad       (fifo_entry[2].bad),
    .fifo_urgent    (fifo_entry[2].urgent),
    .fifo_samples   (fifo_entry[2].samples),
    .fifo_step      (fifo_entry[2].step),
    .fifo_table     (fifo_entry[2].table_sel),
    .fifo_coef_id   (fifo_entry[2].coef_id),
    .fifo_first     (fifo_entry[2].first),
    .fifo_restart   (fifo_restart[2]),
    .ring_in_valid  (ring_chain[2].valid),
    .ring_in_write  (ring_chain[2].write),
    .ring_in_hop    (ring_chain[2].hop),
    .ring_in_addr   (ring_chain[2].addr),
    .ring_in_data   (ring_chain[2].data),
    .ring_in_done   (ring_chain[2].done),
    .ring_out_valid (ring_chain[3].valid),
    .ring_out_write (ring_chain[3].write),
    .ring_out_hop   (ring_chain[3].hop),
    .ring_out_addr  (ring_chain[3].addr),
    .ring_out_data  (ring_chain[3].data),
    .ring_out_done  (ring_chain[3].done),
    .clk_sel_b      (clk_sel_b[2]),
    .smp_active     (smp_active[2]),
    .core_active    (core_active[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[71:48]),
    .scan_out       (scan_out[71:48])
  );

  iqc_lane u_lane3 (
    .clk_smp        (clk_smp[3]),
    .clk_core       (clk_lane_core[3]),
    .clk_ring       (clk_ring_m),
    .rst_smp_n      (rst_smp_n),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .smp_tdata      (smp_tdata[3]),
    .smp_tuser      (smp_tuser[3]),
    .smp_tvalid     (smp_tvalid[3]),
    .fifo_valid     (fifo_valid[3]),
    .fifo_pop       (fifo_pop[3]),
    .fifo_axc       (fifo_entry[3].axc),
    .fifo_seq       (fifo_entry[3].seq),
    .fifo_index     (fifo_entry[3].index),
    .fifo_words     (fifo_entry[3].words),
    .fifo_word0     (fifo_entry[3].word0),
    .fifo_word1     (fifo_entry[3].word1),
    .fifo_close     (fifo_entry[3].close),
    .fifo_bad       (fifo_entry[3].bad),
    .fifo_urgent    (fifo_entry[3].urgent),
    .fifo_samples   (fifo_entry[3].samples),
    .fifo_step      (fifo_entry[3].step),
    .fifo_table     (fifo_entry[3].table_sel),
    .fifo_coef_id   (fifo_entry[3].coef_id),
    .fifo_first     (fifo_entry[3].first),
    .fifo_restart   (fifo_restart[3]),
    .ring_in_valid  (ring_chain[3].valid),
    .ring_in_write  (ring_chain[3].write),
    .ring_in_hop    (ring_chain[3].hop),
    .ring_in_addr   (ring_chain[3].addr),
    .ring_in_data   (ring_chain[3].data),
    .ring_in_done   (ring_chain[3].done),
    .ring_out_valid (ring_chain[4].valid),
    .ring_out_write (ring_chain[4].write),
    .ring_out_hop   (ring_chain[4].hop),
    .ring_out_addr  (ring_chain[4].addr),
    .ring_out_data  (ring_chain[4].data),
    .ring_out_done  (ring_chain[4].done),
    .clk_sel_b      (clk_sel_b[3]),
    .smp_active     (smp_active[3]),
    .core_active    (core_active[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[95:72]),
    .scan_out       (scan_out[95:72])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[143:96] = 48'd0;

  // RING NODE
  logic [47:0]      mac_dst;
  logic [47:0]      mac_src;
  logic [9:0]       pcid_base;
  logic [31:0]      msg_count;
  logic [15:0]      framer_drop_queue;
  logic [15:0]      queue_drop_count;
  logic [3:0][15:0] drop_nobuf;
  logic [3:0][15:0] drop_bad;
  logic             copy_enable;
  logic             clk_copy;
  logic [15:0]      drop_queue_total;

  assign ring_top.valid = ring_in_valid;
  assign ring_top.write = ring_in_write;
  assign ring_top.hop = ring_in_hop;
  assign ring_top.addr = ring_in_addr;
  assign ring_top.data = ring_in_data;
  assign ring_top.done = ring_in_done;

  iqc_top_ring u_ring (
    .clk_ring    (clk_ring_m),
    .ring_rst    (ring_rst),
    .ring_in     (ring_top),
    .node_out    (ring_chain[0]),
    .lane_out    (ring_chain[4]),
    .ring_out    (ring_last),
    .clk_core    (clk_core_m),
    .clk_copy    (clk_copy),
    .core_rst    (core_rst),
    .copy_enable (copy_enable),
    .mac_dst     (mac_dst),
    .mac_src     (mac_src),
    .pcid_base   (pcid_base),
    .msg_count   (msg_count),
    .drop_queue  (drop_queue_total),
    .drop_nobuf  (drop_nobuf),
    .drop_bad    (drop_bad)
  );

  assign ring_out_valid = ring_last.valid;
  assign ring_out_write = ring_last.write;
  assign ring_out_hop = ring_last.hop;
  assign ring_out_addr = ring_last.addr;
  assign ring_out_data = ring_last.data;
  assign ring_out_done = ring_last.done;

  // The queue drop total is registered on the free-running clock, because
  // its two counters sit at opposite ends of the datapath.
  always_ff @(posedge clk_core_m) begin
    if (core_rst) begin
      drop_queue_total <= '0;
    end else begin
      drop_queue_total <= framer_drop_queue + queue_drop_count;
    end
  end

  iqc_clk_gate u_gate_copy (
    .clk         (clk_core_m),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gclk        (clk_copy)
  );

  // DATAPATH CLOCK GATE
  // The lanes' FIFO outputs open the gate directly, because the group's own
  // busy flag is a register behind the gate.
  logic clk_datapath;
  logic datapath_busy;
  logic queue_core_busy;
  logic queue_core_request;
  logic queue_core_request_sync;

  iqc_sync u_sync_queue_core (
    .clk (clk_core_m),
    .rst (1'b0),
    .d   (queue_core_request),
    .q   (queue_core_request_sync)
  );

  iqc_clk_gate u_gate_datapath (
    .clk         (clk_core_m),
    .enable      (datapath_busy | (|fifo_valid) | (|fifo_restart) | queue_core_busy
                  | queue_core_request_sync | core_rst),
    .test_enable (scan_en),
    .gclk        (clk_datapath)
  );

  // CROSSBAR
  logic [3:0]        entry_store;
  logic [3:0]        entry_ready;
  logic [3:0]        entry_half;
  logic [3:0]        landed;
  logic [3:0][3:0]   landed_axc;
  logic [3:0]        landed_half;
  logic              read_valid;
  logic [1:0]        read_set;
  logic [7:0]        read_row;
  logic [11:0]       bank_access;
  logic [11:0]       bank_write;
  logic [11:0][7:0]  bank_addr;
  logic [11:0][63:0] bank_wdata;
  logic [11:0][63:0] bank_rdata;
  logic              xbar_busy;

  iqc_xbar u_xbar (
    .clk         (clk_datapath),
    .rst         (core_rst),
    .fifo_valid  (fifo_valid),
    .fifo_pop    (fifo_pop),
    .fifo_entry  (fifo_entry),
    .entry_store (entry_store),
    .entry_ready (entry_ready),
    .entry_half  (entry_half),
    .landed      (landed),
    .landed_axc  (landed_axc),
    .landed_half (landed_half),
    .read_valid  (read_valid),
    .read_set    (read_set),
    .read_row    (read_row),
    .bank_access (bank_access),
    .bank_write  (bank_write),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .busy        (xbar_busy)
  );

  // CHUNK BANKS

  iqc_bank u_bank0 (
    .clk    (clk_datapath),
    .rst    (core_rst),
    .access (bank_access[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  iqc_bank u_bank1 (
    .clk    (clk_datapath),
    .rst    (core_rst),
    .access (bank_access[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  iqc_bank u_bank2 (
    .clk    (clk_datapath),
    .rst    (core_rst),
    .access (bank_access[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[2]),
    .wdata  (bank_wdata[2]),
    .rdata  (bank_rdata[2])
  );

  iqc_bank u_bank3 (
    .clk    (clk_datapath),
    .rst    (core_rst),
    .access (bank_access[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[3]),
    .wdata  (bank_wdata[3]),
    .rdata  (bank_rdata[3])
  );

  iqc_bank u_bank4 (
    .clk    (clk_datapath),
    .rst    (core_rst),
    .access (bank_access[4]),
    .write  (bank_write[4]),
    .addr   (bank_addr[4]),
    .wdata  (bank_wdata[4]),
    .rdata  (bank_rdata[4])
  );

  iqc_bank u_bank5 (
    .clk    (clk_datapath),
    .rst    (core_rst),
    .access (bank_access[5]),
    .write  (bank_write[5]),
    .addr   (bank_addr[5]),
    .wdata  (bank_wdata[5]),
    .rdata  (bank_rdata[5])
  );

  iqc_bank u_bank6 (
    .clk    (clk_datapath),
    .rst    (core_rst),
    .access (bank_access[6]),
    .write  (bank_write[6]),
    .addr   (bank_addr[6]),
    .wdata  (bank_wdata[6]),
    .rdata  (bank_rdata[6])
  );

  iqc_bank u_bank7 (
    .clk    (clk_datapath),
    .rst    (core_rst),
    .access (bank_access[7]),
    .write  (bank_write[7]),
    .addr   (bank_addr[7]),
    .wdata  (bank_wdata[7]),
    .rdata  (bank_rdata[7])
  );

  iqc_bank u_bank8 (
    .clk    (clk_datapath),
    .rst    (core_rst),
    .access (bank_access[8]),
    .write  (bank_write[8]),
    .addr   (bank_addr[8]),
    .wdata  (bank_wdata[8]),
    .rdata  (bank_rdata[8])
  );

  iqc_bank u_bank9 (
    .clk    (clk_datapath),
    .rst    (core_rst),
    .access (bank_access[9]),
    .write  (bank_write[9]),
    .addr   (bank_addr[9]),
    .wdata  (bank_wdata[9]),
    .rdata  (bank_rdata[9])
  );

  iqc_bank u_bank10 (
    .clk    (clk_datapath),
    .rst    (core_rst),
    .access (bank_access[10]),
    .write  (bank_write[10]),
    .addr   (bank_addr[10]),
    .wdata  (bank_wdata[10]),
    .rdata  (bank_rdata[10])
  );

  iqc_bank u_bank11 (
    .clk    (clk_datapath),
    .rst    (core_rst),
    .access (bank_access[11]),
    .write  (bank_write[11]),
    .addr   (bank_addr[11]),
    .wdata  (bank_wdata[11]),
    .rdata  (bank_rdata[11])
  );

  // CHUNK CONTROL
  logic [3:0][11:0][1:0] chunk_ready;
  logic [3:0][11:0][1:0] chunk_urgent;
  logic [3:0][11:0]      older_half;
  logic [3:0][11:0][5:0] open_words;
  logic                  chunk_take;
  logic                  chunk_free;
  logic [1:0]            chunk_lane;
  logic [3:0]            chunk_axc;
  logic                  chunk_half;
  logic [7:0]            hdr_seq_id;
  logic [7:0]            hdr_samples;
  logic [3:0]            hdr_step;
  logic                  hdr_table;
  logic [2:0]            hdr_coef_id;
  logic [15:0]           hdr_first;
  logic [5:0]            hdr_words;
  logic                  framer_busy;

  iqc_chunk_ctl u_chunk_ctl (
    .clk          (clk_datapath),
    .rst          (core_rst),
    .fifo_valid   (fifo_valid),
    .fifo_pop     (fifo_pop),
    .fifo_entry   (fifo_entry),
    .fifo_restart (fifo_restart),
    .entry_store  (entry_store),
    .entry_ready  (entry_ready),
    .entry_half   (entry_half),
    .landed       (landed),
    .landed_axc   (landed_axc),
    .landed_half  (landed_half),
    .chunk_ready  (chunk_ready),
    .chunk_urgent (chunk_urgent),
    .older_half   (older_half),
    .open_words   (open_words),
    .chunk_take   (chunk_take),
    .chunk_free   (chunk_free),
    .chunk_lane   (chunk_lane),
    .chunk_axc    (chunk_axc),
    .chunk_half   (chunk_half),
    .hdr_seq_id   (hdr_seq_id),
    .hdr_samples  (hdr_samples),
    .hdr_step     (hdr_step),
    .hdr_table    (hdr_table),
    .hdr_coef_id  (hdr_coef_id),
    .hdr_first    (hdr_first),
    .hdr_words    (hdr_words),
    .drop_nobuf   (drop_nobuf),
    .drop_bad     (drop_bad),
    .xbar_busy    (xbar_busy),
    .framer_busy  (framer_busy),
    .busy         (datapath_busy)
  );

  // FRAMER
  logic         q_wr_valid;
  logic [255:0] q_wr_data;
  logic         q_wr_last;
  logic         q_wr_room;
  logic         q_wr_restart;

  iqc_framer u_framer (
    .clk          (clk_datapath),
    .rst          (core_rst),
    .chunk_ready  (chunk_ready),
    .chunk_urgent (chunk_urgent),
    .older_half   (older_half),
    .open_words   (open_words),
    .chunk_take   (chunk_take),
    .chunk_free   (chunk_free),
    .chunk_lane   (chunk_lane),
    .chunk_axc    (chunk_axc),
    .chunk_half   (chunk_half),
    .hdr_seq_id   (hdr_seq_id),
    .hdr_samples  (hdr_samples),
    .hdr_step     (hdr_step),
    .hdr_table    (hdr_table),
    .hdr_coef_id  (hdr_coef_id),
    .hdr_first    (hdr_first),
    .hdr_words    (hdr_words),
    .read_valid   (read_valid),
    .read_set     (read_set),
    .read_row     (read_row),
    .bank_rdata   (bank_rdata),
    .q_wr_valid   (q_wr_valid),
    .q_wr_data    (q_wr_data),
    .q_wr_last    (q_wr_last),
    .q_wr_room    (q_wr_room),
    .q_wr_restart (q_wr_restart),
    .mac_dst      (mac_dst),
    .mac_src      (mac_src),
    .pcid_base    (pcid_base),
    .msg_count    (msg_count),
    .drop_queue   (framer_drop_queue),
    .busy         (framer_busy)
  );

  // EGRESS QUEUE
  logic         clk_egress;
  logic         queue_eth_busy;
  logic         queue_eth_request;
  logic         queue_eth_request_sync;
  logic         egress_busy;
  logic         rd_credit;
  logic         rd_issue;
  logic         rd_issue_last;
  logic [255:0] rd_data;

  iqc_egress_q u_egress_q (
    .clk_core      (clk_datapath),
    .core_rst      (core_rst),
    .q_wr_valid    (q_wr_valid),
    .q_wr_data     (q_wr_data),
    .q_wr_last     (q_wr_last),
    .q_wr_room     (q_wr_room),
    .q_wr_restart  (q_wr_restart),
    .drop_count    (queue_drop_count),
    .core_busy     (queue_core_busy),
    .core_request  (queue_core_request),
    .clk_eth       (clk_egress),
    .eth_rst       (eth_rst),
    .rd_credit     (rd_credit),
    .rd_issue      (rd_issue),
    .rd_issue_last (rd_issue_last),
    .rd_data       (rd_data),
    .eth_busy      (queue_eth_busy),
    .eth_request   (queue_eth_request)
  );

  // ETHERNET CLOCK GATE
  iqc_sync u_sync_queue_eth (
    .clk (clk_eth_m),
    .rst (1'b0),
    .d   (queue_eth_request),
    .q   (queue_eth_request_sync)
  );

  iqc_clk_gate u_gate_egress (
    .clk         (clk_eth_m),
    .enable      (queue_eth_busy | egress_busy | queue_eth_request_sync | eth_rst),
    .test_enable (scan_en),
    .gclk        (clk_egress)
  );

  // ETHERNET MASTER
  iqc_egress u_egress (
    .clk_eth       (clk_egress),
    .eth_rst       (eth_rst),
    .rd_credit     (rd_credit),
    .rd_issue      (rd_issue),
    .rd_issue_last (rd_issue_last),
    .rd_data       (rd_data),
    .eth_tdata     (eth_tdata),
    .eth_tkeep     (eth_tkeep),
    .eth_tlast     (eth_tlast),
    .eth_tvalid    (eth_tvalid),
    .eth_tready    (eth_tready),
    .busy          (egress_busy)
  );

endmodule
