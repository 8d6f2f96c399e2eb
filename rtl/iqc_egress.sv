// AXI4-Stream master that sends the queued messages to the MAC.
module iqc_egress (
  input  logic         clk_eth,
  input  logic         eth_rst,
  // QUEUE
  output logic         rd_credit,
  input  logic         rd_issue,
  input  logic         rd_issue_last,
  input  logic [255:0] rd_data,
  // STREAM
  output logic [255:0] eth_tdata,
  output logic [31:0]  eth_tkeep,
  output logic         eth_tlast,
  output logic         eth_tvalid,
  input  logic         eth_tready,
  output logic         busy
);

  logic         arrive;             // read data from the queue in this cycle
  logic         arrive_last;
  logic         skid_valid;
  logic         skid_last;
  logic [255:0] skid_data;
  logic         keep_upper;
  logic         take;
  logic         load;
  logic [1:0]   held;

  // CREDIT
  // The output register and the skid register hold two beats. A read may be
  // issued when the beats held after this cycle leave room for its data.
  assign take = eth_tvalid & eth_tready;
  assign load = ~eth_tvalid | eth_tready;
  assign held = 2'(eth_tvalid) + 2'(skid_valid) + 2'(arrive) - 2'(take);
  assign rd_credit = (held < 2'd2);

  always_ff @(posedge clk_eth) begin
    if (eth_rst) begin
      arrive <= 1'b0;
    end else begin
      arrive <= rd_issue;
    end
  end

  always_ff @(posedge clk_eth) begin
    arrive_last <= rd_issue_last;
  end

  // OUTPUT AND SKID REGISTERS
  always_ff @(posedge clk_eth) begin
    if (eth_rst) begin
      eth_tvalid <= 1'b0;
      eth_tlast <= 1'b0;
      keep_upper <= 1'b1;
      skid_valid <= 1'b0;
    end else if (load) begin
      eth_tvalid <= skid_valid | arrive;
      eth_tlast <= skid_valid ? skid_last : arrive_last;
      keep_upper <= skid_valid ? ~skid_last : ~arrive_last;
      skid_valid <= skid_valid & arrive;
    end else begin
      skid_valid <= skid_valid | arrive;
    end
  end

  always_ff @(posedge clk_eth) begin
    if (load && (skid_valid || arrive)) begin
      eth_tdata <= skid_valid ? skid_data : rd_data;
    end
  end

  always_ff @(posedge clk_eth) begin
    if (load ? (skid_valid & arrive) : arrive) begin
      skid_data <= rd_data;
      skid_last <= arrive_last;
    end
  end

  // The last beat carries 26 bytes.
  assign eth_tkeep = {{6{keep_upper}}, 26'h3ffffff};
  assign busy = eth_tvalid | skid_valid | arrive;

endmodule
