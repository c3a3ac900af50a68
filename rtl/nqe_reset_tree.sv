// Reset synchronizers and registered reset tree for both clock domains
module nqe_reset_tree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [15:0] core_reset,
  output logic [1:0]  ring_reset
);

  logic core_released;
  logic core_reset_root;
  logic ring_released;
  logic ring_reset_root;

  // Core domain
  nqe_sync #(.WIDTH(1)) u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_released)
  );

  always_ff @(posedge clk) begin
    core_reset_root <= ~core_released;
    core_reset      <= {16{core_reset_root}};
  end

  // Ring domain
  nqe_sync #(.WIDTH(1)) u_ring_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_released)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_root <= ~ring_released;
    ring_reset      <= {2{ring_reset_root}};
  end

endmodule
