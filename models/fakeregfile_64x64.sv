// Behavioural model of the fakeregfile_64x64 macro
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // Write under the per-bit mask
  always_ff @(posedge wclk) begin
    if ((^{wen_in, waddr_in} === 1'bx) && wen_in !== 1'b0)
      memory <= '{default: 'x};
    else if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the address being written returns the old data
  always_ff @(posedge rclk) begin
    if ((^{ren_in, raddr_in} === 1'bx) && ren_in !== 1'b0)
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
