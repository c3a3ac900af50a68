// Behavioural model of the fakeram_256x128 macro
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // An unknown control corrupts the whole array, as it may in the macro.
  // A write leaves rd_out unknown, because the macro defines no read data then.
  always_ff @(posedge clk) begin
    if ((^{ce_in, we_in, addr_in} === 1'bx) && ce_in !== 1'b0) begin
      memory <= '{default: 'x};
      rd_out <= 'x;
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
