// MAC model of the testbench: drives eth_tready and checks every frame.
`timescale 1ns/1ps
module iqc_tb_eth (
  input  logic         clk_eth,
  input  logic         rst_eth_n,
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready
);

  localparam int BEATS = 9;
  localparam logic [31:0] LAST_KEEP = 32'h03ff_ffff;

  // READY PATTERN
  int          ready_percent = 100;
  bit          hold_low = 0;

  // EXPECTED HEADER
  // The last eight settings are accepted, because a message keeps the
  // addresses it was built with while the registers change behind it.
  localparam int SETTINGS = 8;
  logic [47:0] mac_dst[SETTINGS];
  logic [47:0] mac_src[SETTINGS];
  logic [9:0]  pcid_base[SETTINGS];

  // RECEIVED MESSAGES
  logic [2255:0] messages[$];
  realtime       arrival[$];
  logic [2255:0] current;
  int            beat = 0;
  int            received = 0;
  int            aborted = 0;
  int            beats_in_reset = 0;
  int            reset_cycles = 0;
  realtime       last_arrival = 0;

  // PREVIOUS CYCLE
  bit            stalled = 0;
  logic [255:0]  stalled_data;

  int            errors = 0;

  initial begin
    tready = 1;
    mac_dst = '{default: '0};
    mac_src = '{default: '0};
    pcid_base = '{default: '0};
  end

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns eth: %s", $realtime, text);
    end
  endfunction

  function automatic void set_header(input logic [47:0] dst, input logic [47:0] src, input logic [9:0] base);
    if (dst === mac_dst[0] && src === mac_src[0] && base === pcid_base[0]) begin
      return;
    end
    for (int i = SETTINGS - 1; i > 0; i--) begin
      mac_dst[i] = mac_dst[i - 1];
      mac_src[i] = mac_src[i - 1];
      pcid_base[i] = pcid_base[i - 1];
    end
    mac_dst[0] = dst;
    mac_src[0] = src;
    pcid_base[0] = base;
  endfunction

  function automatic bit known_header(input logic [47:0] dst, input logic [47:0] src, input logic [9:0] base);
    for (int i = 0; i < SETTINGS; i++) begin
      if (dst === mac_dst[i] && src === mac_src[i] && base === pcid_base[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [7:0] byte_of(input logic [2255:0] message, input int index);
    return message[8 * index +: 8];
  endfunction

  // HEADER CHECK
  function automatic void check_header(input logic [2255:0] m);
    logic [47:0] dst;
    logic [47:0] src;
    logic [15:0] pcid;
    dst = {byte_of(m, 0), byte_of(m, 1), byte_of(m, 2), byte_of(m, 3), byte_of(m, 4), byte_of(m, 5)};
    src = {byte_of(m, 6), byte_of(m, 7), byte_of(m, 8), byte_of(m, 9), byte_of(m, 10), byte_of(m, 11)};
    pcid = {byte_of(m, 18), byte_of(m, 19)};
    if (!known_header(dst, src, pcid[15:6])) begin
      error($sformatf("MAC addresses %012x %012x and PC_ID base %03x, expected %012x %012x %03x",
                      dst, src, pcid[15:6], mac_dst[0], mac_src[0], pcid_base[0]));
    end
    if ({byte_of(m, 12), byte_of(m, 13)} !== 16'haefe) begin
      error($sformatf("EtherType %02x%02x", byte_of(m, 12), byte_of(m, 13)));
    end
    if (byte_of(m, 14) !== 8'h10 || byte_of(m, 15) !== 8'h00) begin
      error($sformatf("eCPRI revision %02x, type %02x", byte_of(m, 14), byte_of(m, 15)));
    end
    if ({byte_of(m, 16), byte_of(m, 17)} !== 16'd264) begin
      error($sformatf("eCPRI payload size %0d", {byte_of(m, 16), byte_of(m, 17)}));
    end
    if (pcid[3:0] > 11) begin
      error($sformatf("PC_ID %04x names AxC %0d", pcid, pcid[3:0]));
    end
    if (byte_of(m, 21) !== 8'h80) begin
      error($sformatf("SEQ_ID byte 21 is %02x", byte_of(m, 21)));
    end
    if (byte_of(m, 22) < 1 || byte_of(m, 22) > 192) begin
      error($sformatf("sample count %0d", byte_of(m, 22)));
    end
    if (^m === 1'bx) begin
      error("message holds unknown bits");
    end
  endfunction

  // BEATS
  // Outputs are read at the falling edge, where they are stable, and the
  // ready chosen there applies to the next rising edge.
  always @(negedge clk_eth) begin
    // The reset reaches the master through a two-flop synchronizer, so
    // eth_tvalid may stay high for three cycles after the reset starts.
    if (!rst_eth_n) begin
      reset_cycles++;
      if (beat != 0) begin
        aborted++;
      end
      beat = 0;
      stalled = 0;
      if (tvalid === 1'b1) begin
        beats_in_reset++;
        if (reset_cycles > 3) begin
          error("eth_tvalid high during an Ethernet reset");
        end
      end
    end else begin
      reset_cycles = 0;
      if (stalled && tvalid !== 1'b1) begin
        error("eth_tvalid fell before the beat was taken");
      end
      if (stalled && tvalid === 1'b1 && tdata !== stalled_data) begin
        error("eth_tdata changed before the beat was taken");
      end
      if (tvalid !== 1'b1 && beat != 0) begin
        error($sformatf("eth_tvalid low inside a message after beat %0d", beat));
      end
      if (tvalid !== 1'b1 && tvalid !== 1'b0) begin
        error("eth_tvalid unknown");
      end
    end

    tready = !hold_low && ($urandom_range(99) < ready_percent);

    if (rst_eth_n && tvalid === 1'b1) begin
      stalled = !tready;
      stalled_data = tdata;
    end else begin
      stalled = 0;
    end

    if (rst_eth_n && tvalid === 1'b1 && tready) begin
      if (beat < BEATS - 1) begin
        if (tkeep !== '1 || tlast !== 1'b0) begin
          error($sformatf("beat %0d has tkeep %08x, tlast %b", beat, tkeep, tlast));
        end
      end else begin
        if (tkeep !== LAST_KEEP || tlast !== 1'b1) begin
          error($sformatf("last beat has tkeep %08x, tlast %b", tkeep, tlast));
        end
      end
      for (int i = 0; i < 32; i++) begin
        if (32 * beat + i < 282) begin
          current[8 * (32 * beat + i) +: 8] = tdata[8 * i +: 8];
        end
      end
      if (beat == 0 && {tdata[8 * 12 +: 8], tdata[8 * 13 +: 8]} !== 16'haefe) begin
        error("a frame starts without a header");
      end
      if (beat == BEATS - 1) begin
        check_header(current);
        messages.push_back(current);
        arrival.push_back($realtime);
        last_arrival = $realtime;
        received++;
        beat = 0;
      end else begin
        beat++;
      end
    end
  end

endmodule
