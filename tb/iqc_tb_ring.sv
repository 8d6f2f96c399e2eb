// Ring master of the testbench, one word a cycle, returns checked in order.
`timescale 1ns/1ps
module iqc_tb_ring (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  output logic        in_valid,
  output logic        in_write,
  output logic [2:0]  in_hop,
  output logic [7:0]  in_addr,
  output logic [31:0] in_data,
  output logic        in_done,
  input  logic        out_valid,
  input  logic        out_write,
  input  logic [2:0]  out_hop,
  input  logic [7:0]  out_addr,
  input  logic [31:0] out_data,
  input  logic        out_done
);

  localparam int TAGS = 4096;
  localparam int RETURN_CYCLES = 6;
  localparam int LOST_CYCLES = 12;        // a word this late counts as lost

  // STATE OF EVERY WORD
  // state: 0 queued, 1 on the ring, 2 returned, 3 lost
  logic [43:0] word[TAGS];                // {write, hop, addr, data}
  byte         state[TAGS];
  logic        result_done[TAGS];
  logic [31:0] result_data[TAGS];
  realtime     issue_time[TAGS];
  int          next_tag = 0;
  int          resolved = 0;              // every tag below this has returned or is lost

  // QUEUES
  int          queued[$];
  int          flight[$];
  int          flight_age[$];

  bit          loss_allowed = 0;
  bit          settled = 0;                  // the first ring reset has acted
  int          released_cycles = 0;
  int          errors = 0;
  int          lost = 0;
  int          reset_cycles = 0;

  initial begin
    in_valid = 0;
    in_write = 0;
    in_hop = 0;
    in_addr = 0;
    in_data = 0;
    in_done = 0;
  end

  // POST A WORD
  function automatic int post(input bit write, input int hop, input int addr, input logic [31:0] data);
    int tag;
    tag = next_tag;
    next_tag++;
    word[tag % TAGS] = {write, hop[2:0], addr[7:0], data};
    state[tag % TAGS] = 0;
    queued.push_back(tag);
    return tag;
  endfunction

  task automatic wait_tag(input int tag);
    while (resolved <= tag) begin
      @(negedge clk_ring);
    end
  endtask

  task automatic wait_all();
    wait_tag(next_tag - 1);
  endtask

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns ring: %s", $realtime, text);
    end
  endfunction

  // RETURNS
  // Words leave and return in order, so the word at ring_out must be the
  // oldest one on the ring. Older words that do not match were lost.
  task automatic take_return();
    int tag;
    logic [43:0] sent;
    bit matched;
    matched = 0;
    while (!matched && flight.size() > 0) begin
      tag = flight[0];
      sent = word[tag % TAGS];
      if (sent[43] == out_write && sent[39:32] == out_addr) begin
        matched = 1;
      end else begin
        if (!loss_allowed) begin
          error($sformatf("returned word addr %02x does not match the oldest word addr %02x", out_addr, sent[39:32]));
        end
        lost++;
        state[tag % TAGS] = 3;
        void'(flight.pop_front());
        void'(flight_age.pop_front());
      end
    end
    if (!matched) begin
      error($sformatf("word addr %02x returned with no word on the ring", out_addr));
      return;
    end
    if (flight_age[0] + 1 != RETURN_CYCLES) begin
      error($sformatf("word addr %02x returned after %0d ring cycles", out_addr, flight_age[0] + 1));
    end
    if (out_write && out_done && out_data !== sent[31:0]) begin
      error($sformatf("write to hop %0d addr %02x returned data %08x, sent %08x", sent[42:40], sent[39:32], out_data, sent[31:0]));
    end
    if (^out_data === 1'bx || out_done === 1'bx) begin
      error($sformatf("word addr %02x returned unknown bits", out_addr));
    end
    result_done[tag % TAGS] = out_done;
    result_data[tag % TAGS] = out_data;
    state[tag % TAGS] = 2;
    void'(flight.pop_front());
    void'(flight_age.pop_front());
  endtask

  always @(negedge clk_ring) begin
    if (!rst_ring_n) begin
      reset_cycles++;
      released_cycles = 0;
    end else begin
      reset_cycles = 0;
      released_cycles++;
    end
    if (released_cycles > 3) begin
      settled = 1;
    end
    if (reset_cycles > 3 && out_valid) begin
      error("ring_out_valid high during a ring reset");
    end

    // Until the first reset has acted, ring_out carries whatever the
    // registers powered up with, so it is not judged.
    if (out_valid === 1'b1 && settled) begin
      take_return();
    end else if (out_valid !== 1'b0 && rst_ring_n && settled) begin
      error("ring_out_valid unknown");
    end

    for (int i = 0; i < flight_age.size(); i++) begin
      flight_age[i]++;
    end
    while (flight.size() > 0 && flight_age[0] > LOST_CYCLES) begin
      if (!loss_allowed) begin
        error($sformatf("word to hop %0d addr %02x never returned", word[flight[0] % TAGS][42:40], word[flight[0] % TAGS][39:32]));
      end
      lost++;
      state[flight[0] % TAGS] = 3;
      void'(flight.pop_front());
      void'(flight_age.pop_front());
    end

    // SEND
    if (queued.size() > 0) begin
      int tag;
      tag = queued.pop_front();
      {in_write, in_hop, in_addr, in_data} = {word[tag % TAGS][43], word[tag % TAGS][42:40], word[tag % TAGS][39:32], word[tag % TAGS][31:0]};
      in_valid = 1;
      in_done = 0;
      state[tag % TAGS] = 1;
      issue_time[tag % TAGS] = $realtime;
      flight.push_back(tag);
      flight_age.push_back(0);
    end else begin
      in_valid = 0;
    end

    if (flight.size() > 0) begin
      resolved = flight[0];
    end else if (queued.size() > 0) begin
      resolved = queued[0];
    end else begin
      resolved = next_tag;
    end
  end

endmodule
