// Unit testbench of nqe_clock_gate
module tb_clock_gate;
  timeunit 1ps;
  timeprecision 1ps;

  `include "bench_common.svh"

  logic enable;
  logic test_enable = 1'b0;
  logic gated_clock;
  logic free_enable = 1'b0;
  logic flop_enable = 1'b0;
  bit   from_flop = 1'b0;
  logic before_rise = 1'b0;

  nqe_clock_gate dut (.*);

  // The enable comes either from a flop on clk or from a free source that changes at random
  // points of both phases, away from the edges
  assign enable = from_flop ? flop_enable : free_enable;

  always_ff @(posedge clk)
    flop_enable <= 1'($urandom);

  initial begin
    void'($urandom(seed));
    forever begin
      @(clk);
      #(50 + 10 * $urandom_range(40));
      free_enable = 1'($urandom);
      test_enable = $urandom_range(7) == 0;
    end
  end

  // The enables just before each rising edge decide the next high phase
  initial begin
    forever begin
      @(negedge clk);
      #490;
      before_rise = enable | test_enable;
    end
  end

  // Gated clock edges fall on clock edges only (rising at 500 ps, falling at 0 ps of each ns)
  always @(posedge gated_clock)
    check("edges", 512'($time % 1000), 512'(500));

  always @(negedge gated_clock)
    check("edges", 512'($time % 1000), 512'(0));

  initial begin
    for (int cycle = 0; cycle < 4000; cycle++) begin
      from_flop = cycle >= 2000;
      @(posedge clk);
      for (int sample = 0; sample < 10; sample++) begin
        #95;
        check("level", 512'(gated_clock), 512'(clk & before_rise));
      end
    end
    finish('{"level", "edges"});
  end

endmodule
