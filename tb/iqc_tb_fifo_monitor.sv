// Fill monitor that prints the highest occupancy a lane FIFO reached on its write side.
`timescale 1ns/1ps
module iqc_tb_fifo_monitor #(
  parameter int POINTER_BITS = 4
) (
  input logic                    clk,
  input logic                    rst,
  input logic [1:0]              state,
  input logic [POINTER_BITS-1:0] write_binary,
  input logic [POINTER_BITS-1:0] read_gray,
  input logic                    write_valid,
  input logic                    write_close,
  input logic                    full
);

  string label;
  int    peak;
  int    refused;
  int    refused_close;
  int    writes;
  bit    running;
  realtime peak_time;

  // LABEL
  // The lane number comes from the instance name of the lane (u_lane0 to
  // u_lane3) in the bound scope.
  initial begin
    string path;
    peak = -1;
    refused = 0;
    refused_close = 0;
    writes = 0;
    running = 0;
    label = "lane";
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") begin
        label = {"lane", path.substr(i + 6, i + 6)};
      end
    end
  end

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] value;
    for (int i = POINTER_BITS - 1; i >= 0; i--) begin
      value[i] = gray[i] ^ ((i == POINTER_BITS - 1) ? 1'b0 : value[i+1]);
    end
    return value;
  endfunction

  // OCCUPANCY
  // The write side's view: the write pointer less the read pointer after its
  // synchronizer. The full flag compares against the read pointer of the
  // cycle before, so a set flag counts as a full FIFO even where the read
  // pointer has just moved. Only the run state counts, because both pointers
  // are cleared during a restart and the flag is held then.
  always @(posedge clk) begin
    int fill;
    if (!rst && state == 2'b00 && !$isunknown({write_binary, read_gray})) begin
      fill = int'(POINTER_BITS'(write_binary - to_binary(read_gray)));
      if (running && full === 1'b1) begin
        fill = 1 << (POINTER_BITS - 1);
      end
      if (fill > peak) begin
        peak = fill;
        peak_time = $realtime;
        $display("FIGURE fifo_peak_%s %0d", label, peak);
      end
      if (write_valid === 1'b1 && full === 1'b0) begin
        writes++;
      end
      if (write_valid === 1'b1 && full === 1'b1) begin
        refused++;
        refused_close += int'(write_close === 1'b1);
        if (refused == 1) begin
          $display("fifo monitor %s: first write refused at %0.3f ns", label, $realtime);
        end
      end
    end
    running = !rst && state == 2'b00;
  end

  final begin
    $display("fifo monitor %s: peak %0d at %0.1f ns, %0d writes, %0d refused, %0d of them closing", label, peak, peak_time, writes, refused, refused_close);
  end

endmodule

bind iqc_fifo iqc_tb_fifo_monitor #(.POINTER_BITS(POINTER_BITS)) u_fifo_monitor (
  .clk(clk_smp),
  .rst(smp_rst),
  .state(wr_state),
  .write_binary(wr_binary),
  .read_gray(rd_gray_seen),
  .write_valid(wr_valid),
  .write_close(wr_entry.close),
  .full(wr_full)
);
