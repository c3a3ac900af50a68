// Unit testbench of nqe_sync
module tb_sync;
  timeunit 1ps;
  timeprecision 1ps;

  `include "bench_common.svh"

  logic [2:0] async_in = '0;
  logic [2:0] sync_out;
  logic       single_in = 1'b0;
  logic       single_out;
  logic [3:0] history [2];

  nqe_sync #(.WIDTH(3)) dut (
    .clk      (clk),
    .async_in (async_in),
    .sync_out (sync_out)
  );

  nqe_sync dut_single (
    .clk      (clk),
    .async_in (single_in),
    .sync_out (single_out)
  );

  // The inputs change at random points of both clock phases, away from the edges
  initial begin
    void'($urandom(seed));
    forever begin
      @(clk);
      #(50 + 10 * $urandom_range(40));
      async_in = 3'($urandom);
      single_in = 1'($urandom);
    end
  end

  always @(posedge clk) begin
    history[1] = history[0];
    history[0] = {single_in, async_in};
  end

  initial begin
    repeat (3)
      @(negedge clk);
    repeat (2000) begin
      @(negedge clk);
      check("stages", 512'(dut.stage_first), 512'(history[0][2:0]));
      check("stages", 512'(dut.stage_last), 512'(history[1][2:0]));
      check("delay", 512'({single_out, sync_out}), 512'(history[1]));
    end
    finish('{"stages", "delay"});
  end

endmodule
