// Ring node and registers of the top, with their copies on the core clock.
module iqc_top_ring (
  // RING SIDE
  input  logic                clk_ring,
  input  logic                ring_rst,
  input  iqc_pkg::ring_word_t ring_in,
  output iqc_pkg::ring_word_t node_out,    // to lane 0
  input  iqc_pkg::ring_word_t lane_out,    // from lane 3
  output iqc_pkg::ring_word_t ring_out,
  // CORE SIDE
  input  logic                clk_core,    // free-running
  input  logic                clk_copy,    // gated by copy_enable
  input  logic                core_rst,
  output logic                copy_enable,
  output logic [47:0]         mac_dst,
  output logic [47:0]         mac_src,
  output logic [9:0]          pcid_base,
  input  logic [31:0]         msg_count,
  input  logic [15:0]         drop_queue,
  input  logic [3:0][15:0]    drop_nobuf,
  input  logic [3:0][15:0]    drop_bad
);

  localparam logic [7:0] MAC_DST_HI = 8'h00;
  localparam logic [7:0] MAC_DST_LO = 8'h01;
  localparam logic [7:0] MAC_SRC_HI = 8'h02;
  localparam logic [7:0] MAC_SRC_LO = 8'h03;
  localparam logic [7:0] PCID_BASE = 8'h04;
  localparam logic [7:0] MSG_COUNT = 8'h08;
  localparam logic [7:0] DROP_QUEUE = 8'h09;
  localparam logic [7:0] DROP_NOBUF = 8'h10;
  localparam logic [7:0] DROP_BAD = 8'h14;

  logic [15:0]         dst_hi;
  logic [31:0]         dst_lo;
  logic [15:0]         src_hi;
  logic [31:0]         src_lo;
  logic [9:0]          pcid;
  logic                config_toggle;
  logic                counter_request;
  logic                counter_ack;
  logic                counter_ack_sync;
  logic                counter_copy;

  logic [31:0]         msg_count_hold;
  logic [15:0]         drop_queue_hold;
  logic [3:0][15:0]    drop_nobuf_hold;
  logic [3:0][15:0]    drop_bad_hold;
  logic [31:0]         msg_count_ring;
  logic [15:0]         drop_queue_ring;
  logic [3:0][15:0]    drop_nobuf_ring;
  logic [3:0][15:0]    drop_bad_ring;

  // NODE
  logic                act;
  logic [31:0]         read_data;

  assign act = ring_in.valid & (ring_in.hop == 3'd0) & ~ring_in.done;

  always_comb begin
    read_data = 32'd0;
    case (ring_in.addr)
      MAC_DST_HI: read_data = {16'd0, dst_hi};
      MAC_DST_LO: read_data = dst_lo;
      MAC_SRC_HI: read_data = {16'd0, src_hi};
      MAC_SRC_LO: read_data = src_lo;
      PCID_BASE:  read_data = {16'd0, pcid, 6'd0};
      MSG_COUNT:  read_data = msg_count_ring;
      DROP_QUEUE: read_data = {16'd0, drop_queue_ring};
      default: begin
        if (ring_in.addr[7:2] == DROP_NOBUF[7:2]) begin
          read_data = {16'd0, drop_nobuf_ring[ring_in.addr[1:0]]};
        end
        if (ring_in.addr[7:2] == DROP_BAD[7:2]) begin
          read_data = {16'd0, drop_bad_ring[ring_in.addr[1:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk_ring) begin
    node_out.valid <= ring_in.valid & ~ring_rst;
    node_out.write <= ring_in.write;
    node_out.hop <= ring_in.hop - 3'd1;
    node_out.addr <= ring_in.addr;
    node_out.data <= (act && !ring_in.write) ? read_data : ring_in.data;
    node_out.done <= ring_in.done | act;
  end

  // REGISTERS
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      dst_hi <= 16'd0;
      dst_lo <= 32'd0;
      src_hi <= 16'd0;
      src_lo <= 32'd0;
      pcid <= 10'd0;
      config_toggle <= 1'b0;
    end else if (act && ring_in.write) begin
      case (ring_in.addr)
        MAC_DST_HI: dst_hi <= ring_in.data[15:0];
        MAC_DST_LO: dst_lo <= ring_in.data;
        MAC_SRC_HI: src_hi <= ring_in.data[15:0];
        MAC_SRC_LO: src_lo <= ring_in.data;
        PCID_BASE:  pcid <= ring_in.data[15:6];
        default: ;
      endcase
      if (ring_in.addr <= PCID_BASE) begin
        config_toggle <= ~config_toggle;
      end
    end
  end

  // OUTPUT REGISTER AFTER LANE 3
  always_ff @(posedge clk_ring) begin
    ring_out.valid <= lane_out.valid & ~ring_rst;
    ring_out.write <= lane_out.write;
    ring_out.hop <= lane_out.hop;
    ring_out.addr <= lane_out.addr;
    ring_out.data <= lane_out.data;
    ring_out.done <= lane_out.done;
  end

  // COUNTER COPY ON THE RING CLOCK
  // The ring side asks for a new copy as soon as the last one has arrived.
  // The handshake runs through a ring reset or a core reset alone, so a read
  // in the first cycle after either finds a fresh copy. Only both resets
  // together clear the acknowledge, which gives the loop its start value.
  iqc_sync u_counter_ack (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (counter_ack),
    .q   (counter_ack_sync)
  );

  assign counter_copy = (counter_ack_sync == counter_request);

  always_ff @(posedge clk_ring) begin
    counter_request <= ~counter_ack_sync;
  end

  always_ff @(posedge clk_ring) begin
    if (counter_copy) begin
      msg_count_ring <= msg_count_hold;
      drop_queue_ring <= drop_queue_hold;
      drop_nobuf_ring <= drop_nobuf_hold;
      drop_bad_ring <= drop_bad_hold;
    end
  end

  // CORE SIDE
  // The held registers on either side are stable while the other side
  // samples them, so their paths need no synchronizer.
  logic                counter_request_sync;
  logic                config_toggle_sync;
  logic                ring_rst_sync;
  logic                config_seen;
  logic                capture_counters;
  logic                capture_config;

  iqc_sync u_counter_request (
    .clk (clk_core),
    .rst (1'b0),
    .d   (counter_request),
    .q   (counter_request_sync)
  );

  iqc_sync u_config_toggle (
    .clk (clk_core),
    .rst (1'b0),
    .d   (config_toggle),
    .q   (config_toggle_sync)
  );

  iqc_sync u_ring_reset (
    .clk (clk_core),
    .rst (1'b0),
    .d   (ring_rst),
    .q   (ring_rst_sync)
  );

  assign capture_counters = (counter_request_sync != counter_ack);
  assign capture_config = (config_toggle_sync != config_seen) | ring_rst_sync | core_rst;
  assign copy_enable = capture_counters | capture_config;

  always_ff @(posedge clk_copy) begin
    if (core_rst && ring_rst_sync) begin
      counter_ack <= 1'b0;
    end else if (capture_counters) begin
      counter_ack <= counter_request_sync;
    end
  end

  always_ff @(posedge clk_copy) begin
    if (capture_counters) begin
      msg_count_hold <= msg_count;
      drop_queue_hold <= drop_queue;
      drop_nobuf_hold <= drop_nobuf;
      drop_bad_hold <= drop_bad;
    end
  end

  always_ff @(posedge clk_copy) begin
    if (capture_config) begin
      config_seen <= config_toggle_sync;
      mac_dst <= {dst_hi, dst_lo};
      mac_src <= {src_hi, src_lo};
      pcid_base <= pcid;
    end
  end

endmodule
