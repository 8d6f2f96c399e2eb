// Sample input registers of one lane in the west strip.
module iqc_smp_reg (
  input  logic        clk_smp,        // the lane's gated sample clock
  input  logic [31:0] in_tdata,
  input  logic [3:0]  in_tuser,
  input  logic        in_tvalid,
  output logic [31:0] smp_tdata,
  output logic [3:0]  smp_tuser,
  output logic        smp_tvalid
);

  // The lane ignores samples while its sample side is in reset, so these
  // registers have no reset.
  always_ff @(posedge clk_smp) begin
    smp_tdata <= in_tdata;
    smp_tuser <= in_tuser;
    smp_tvalid <= in_tvalid;
  end

endmodule
