// Value change dump of the nets of the top and of each lane, for power.
`timescale 1ns/1ps
module iqc_tb_activity;

  string file;

  // Cell internals are left out: only the nets between cells count.
  initial begin
    if (!$value$plusargs("activity=%s", file)) begin
      $fatal(1, "no +activity=FILE for the dump");
    end
    $dumpfile(file);
    $dumpvars(1, iqc_tb.dut);
    $dumpvars(1, iqc_tb.dut.u_lane0);
    $dumpvars(1, iqc_tb.dut.u_lane1);
    $dumpvars(1, iqc_tb.dut.u_lane2);
    $dumpvars(1, iqc_tb.dut.u_lane3);
  end

endmodule

bind iqc_tb iqc_tb_activity u_activity ();
