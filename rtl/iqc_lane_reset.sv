// Reset synchronizers of the lane's three clock domains.
module iqc_lane_reset (
  input  logic clk_smp,
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_smp_n,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  output logic smp_rst,
  output logic core_rst,
  output logic ring_rst
);

  // The raw reset enters as data, so each output asserts and releases on its
  // own clock. The clock must run while the raw reset is asserted.
  iqc_sync u_smp_sync (
    .clk (clk_smp),
    .rst (1'b0),
    .d   (~rst_smp_n),
    .q   (smp_rst)
  );

  iqc_sync u_core_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (~rst_core_n),
    .q   (core_rst)
  );

  iqc_sync u_ring_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (~rst_ring_n),
    .q   (ring_rst)
  );

endmodule
