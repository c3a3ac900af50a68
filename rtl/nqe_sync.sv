// Two-flop synchronizer
module nqe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  // The stages have no reset, because the reset synchronizers are built from this module
  always_ff @(posedge clk) begin
    stage_first <= async_in;
    stage_last  <= stage_first;
  end

  assign sync_out = stage_last;

endmodule
