// One 256x64 chunk bank with its input registers.
module iqc_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        access,       // ce of the next cycle
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata         // second cycle after the access request
);

  logic        access_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      access_q <= access;
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // MACRO
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (access_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule
