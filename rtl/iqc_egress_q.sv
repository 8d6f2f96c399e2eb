// Two-clock queue of whole messages between the framer and the Ethernet master.
module iqc_egress_q (
  // WRITE SIDE
  input  logic         clk_core,        // gated core clock
  input  logic         core_rst,
  input  logic         q_wr_valid,
  input  logic [255:0] q_wr_data,
  input  logic         q_wr_last,
  output logic         q_wr_room,
  output logic         q_wr_restart,
  output logic [15:0]  drop_count,      // finished messages that a restart lost
  output logic         core_busy,
  output logic         core_request,    // clk_eth flops, for a synchronizer on clk_core
  // READ SIDE
  input  logic         clk_eth,         // gated Ethernet clock
  input  logic         eth_rst,
  input  logic         rd_credit,
  output logic         rd_issue,
  output logic         rd_issue_last,
  output logic [255:0] rd_data,         // one cycle after rd_issue
  output logic         eth_busy,
  output logic         eth_request      // clk_core flops, for a synchronizer on clk_eth
);

  localparam int MESSAGES = 14;         // 14 x 9 rows of 128
  localparam int LAST_BEAT = 8;

  // A restart runs a four-phase handshake. The write side raises
  // write_request, the read side stops at a message boundary and raises
  // read_ack, the write side clears its pointer and drops the request, and
  // the read side clears its own pointer and drops the acknowledge. Each side
  // ignores the other's pointer from the start of a restart until it has run
  // again for a cycle, because the pointers jump to zero. The write side
  // takes no row from the start of a restart to the end of the q_wr_restart
  // cycle, in which the framer abandons a message that it has begun.

  logic         write_request;
  logic         write_clear;
  logic         write_open;
  logic         write_from_eth;
  logic         write_nonempty;
  logic [3:0]   write_message;
  logic [3:0]   write_gray;
  logic [6:0]   write_row;
  logic         write_enable;

  logic         read_want;
  logic         read_ack;
  logic         read_settle;
  logic         read_open;
  logic [3:0]   read_beat;
  logic [3:0]   read_message;
  logic [3:0]   read_gray;
  logic [6:0]   read_row;

  logic [3:0]   read_gray_sync;
  logic [3:0]   read_message_sync;
  logic         read_want_sync;
  logic         read_ack_sync;
  logic [3:0]   write_gray_sync;
  logic         write_request_sync;

  // SYNCHRONIZERS
  for (genvar i = 0; i < 4; i++) begin : gen_pointer_sync
    iqc_sync u_read_pointer (
      .clk (clk_core),
      .rst (1'b0),
      .d   (read_gray[i]),
      .q   (read_gray_sync[i])
    );

    iqc_sync u_write_pointer (
      .clk (clk_eth),
      .rst (1'b0),
      .d   (write_gray[i]),
      .q   (write_gray_sync[i])
    );
  end

  iqc_sync u_read_want (
    .clk (clk_core),
    .rst (1'b0),
    .d   (read_want),
    .q   (read_want_sync)
  );

  iqc_sync u_read_ack (
    .clk (clk_core),
    .rst (1'b0),
    .d   (read_ack),
    .q   (read_ack_sync)
  );

  iqc_sync u_write_request (
    .clk (clk_eth),
    .rst (1'b0),
    .d   (write_request),
    .q   (write_request_sync)
  );

  assign read_message_sync[3] = read_gray_sync[3];
  assign read_message_sync[2] = read_message_sync[3] ^ read_gray_sync[2];
  assign read_message_sync[1] = read_message_sync[2] ^ read_gray_sync[1];
  assign read_message_sync[0] = read_message_sync[1] ^ read_gray_sync[0];

  // WRITE SIDE
  logic         write_run;
  logic         write_open_next;
  logic [3:0]   write_message_next;
  logic [3:0]   write_started;
  logic         refused_last;
  logic [3:0]   write_held;

  assign write_run = ~write_request & ~write_clear & ~q_wr_restart;
  assign write_enable = q_wr_valid & write_run;
  assign write_message_next = write_message + 4'(write_enable & q_wr_last);
  assign write_open_next = (write_open | write_enable) & ~(write_enable & q_wr_last);
  assign write_started = write_message_next + 4'(write_open_next);
  assign refused_last = q_wr_valid & q_wr_last & (write_request | write_clear);
  assign write_held = write_message - read_message_sync;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      write_request <= 1'b1;
      write_clear <= 1'b0;
      write_open <= 1'b0;
      write_from_eth <= 1'b0;
      q_wr_restart <= 1'b0;
      q_wr_room <= 1'b0;
    end else if (write_request) begin
      // The read side has stopped, so the pointer can be cleared.
      if (read_ack_sync) begin
        write_request <= 1'b0;
        write_clear <= 1'b1;
        write_message <= 4'd0;
        write_gray <= 4'd0;
        write_row <= 7'd0;
        write_open <= 1'b0;
      end
    end else if (write_clear) begin
      if (!read_ack_sync) begin
        write_clear <= 1'b0;
        q_wr_restart <= 1'b1;
      end
    end else if (q_wr_restart) begin
      q_wr_restart <= 1'b0;
      write_from_eth <= 1'b0;
    end else begin
      if (write_enable) begin
        write_row <= write_row + 7'd1;
      end
      write_message <= write_message_next;
      write_gray <= write_message_next ^ (write_message_next >> 1);
      write_open <= write_open_next;
      q_wr_room <= ~read_want_sync & (4'(write_started - read_message_sync) < 4'(MESSAGES));
      if (read_want_sync) begin
        write_request <= 1'b1;
        write_from_eth <= 1'b1;
        q_wr_room <= 1'b0;
      end
    end
  end

  // LOST MESSAGES
  // Finished messages still in the queue at a read-side restart are lost, and
  // so is a message whose last row arrives while the queue takes none. The
  // framer counts the message that it abandons itself. The counter restarts
  // with the core reset, so a restart that the core reset began adds nothing.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      drop_count <= 16'd0;
    end else if (write_request && read_ack_sync && write_from_eth) begin
      drop_count <= drop_count + 16'(write_held) + 16'(refused_last);
    end else begin
      drop_count <= drop_count + 16'(refused_last);
    end
  end

  always_ff @(posedge clk_core) begin
    write_nonempty <= (write_gray != read_gray_sync);
  end

  // The write side also runs until q_wr_room is set, so that a framer that
  // waits for room never waits on a stopped clock.
  assign core_busy = write_request | write_clear | q_wr_restart | write_nonempty | ~q_wr_room;
  assign eth_request = write_request | write_nonempty;

  // READ SIDE
  logic         read_run;
  logic         read_present;

  assign read_run = ~read_want & ~read_ack & ~read_settle;
  assign read_present = (write_gray_sync != read_gray);
  assign rd_issue = read_run & rd_credit & (read_open | (read_present & ~write_request_sync));
  assign rd_issue_last = (read_beat == 4'(LAST_BEAT));

  // A reset drops an acknowledge and asks for a new restart, whose own
  // acknowledge clears both pointers again, so that the read side never
  // depends on the state in which it came up. The end of an acknowledge
  // clears the whole read side.
  always_ff @(posedge clk_eth) begin
    if (eth_rst) begin
      read_want <= 1'b1;
      read_ack <= 1'b0;
      read_settle <= 1'b0;
      read_open <= 1'b0;
      read_beat <= 4'd0;
    end else if (read_ack) begin
      if (!write_request_sync) begin
        read_want <= 1'b0;
        read_ack <= 1'b0;
        read_settle <= 1'b1;
        read_open <= 1'b0;
        read_beat <= 4'd0;
        read_message <= 4'd0;
        read_gray <= 4'd0;
        read_row <= 7'd0;
      end
    end else if (read_want) begin
      if (write_request_sync) begin
        read_want <= 1'b0;
        read_ack <= 1'b1;
      end
    end else if (read_settle) begin
      read_settle <= 1'b0;
    end else begin
      if (rd_issue) begin
        read_row <= read_row + 7'd1;
        read_open <= ~rd_issue_last;
        read_beat <= rd_issue_last ? 4'd0 : read_beat + 4'd1;
      end
      if (rd_issue && rd_issue_last) begin
        read_message <= read_message + 4'd1;
        read_gray <= (read_message + 4'd1) ^ ((read_message + 4'd1) >> 1);
      end
      // The acknowledge follows the last pointer change by a cycle at least.
      if (write_request_sync && !read_open) begin
        read_ack <= 1'b1;
      end
    end
  end

  assign eth_busy = ~read_run | read_open | read_present;
  assign core_request = read_want | read_ack;

  // QUEUE MEMORIES
  fakeregfile_128x64 u_queue0 (
    .rclk      (clk_eth),
    .ren_in    (rd_issue),
    .raddr_in  (read_row),
    .rdata_out (rd_data[63:0]),
    .wclk      (clk_core),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (q_wr_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_queue1 (
    .rclk      (clk_eth),
    .ren_in    (rd_issue),
    .raddr_in  (read_row),
    .rdata_out (rd_data[127:64]),
    .wclk      (clk_core),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (q_wr_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_queue2 (
    .rclk      (clk_eth),
    .ren_in    (rd_issue),
    .raddr_in  (read_row),
    .rdata_out (rd_data[191:128]),
    .wclk      (clk_core),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (q_wr_data[191:128]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_queue3 (
    .rclk      (clk_eth),
    .ren_in    (rd_issue),
    .raddr_in  (read_row),
    .rdata_out (rd_data[255:192]),
    .wclk      (clk_core),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (q_wr_data[255:192]),
    .wmask_in  ({64{1'b1}})
  );

endmodule
