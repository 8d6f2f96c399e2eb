// Reset synchronizers of the top's core, Ethernet and ring domains.
module iqc_top_reset (
  input  logic clk_core,              // free-running
  input  logic clk_eth,               // free-running
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_eth_n,
  input  logic rst_ring_n,
  output logic core_rst,
  output logic core_rst_lane,         // opens the lane core clock gates
  output logic eth_rst,
  output logic ring_rst
);

  iqc_sync u_core (
    .clk (clk_core),
    .rst (1'b0),
    .d   (~rst_core_n),
    .q   (core_rst)
  );

  // A lane synchronizes rst_core_n on its gated clock with two stages of its
  // own. This request releases two cycles after core_rst, so the lane gate
  // stays open until the lane has left its reset.
  iqc_sync #(
    .STAGES (4)
  ) u_core_lane (
    .clk (clk_core),
    .rst (1'b0),
    .d   (~rst_core_n),
    .q   (core_rst_lane)
  );

  iqc_sync u_eth (
    .clk (clk_eth),
    .rst (1'b0),
    .d   (~rst_eth_n),
    .q   (eth_rst)
  );

  iqc_sync u_ring (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (~rst_ring_n),
    .q   (ring_rst)
  );

endmodule
