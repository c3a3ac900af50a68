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

  // Clock gating: each clock pin pulses exactly in the cycles with its access. It never pulses
  // without its enable, and while the enable is held it pulses within 1.25 periods of +period_ns.
  // The shift mode opens every gate by its test enable, so the scan simulation switches both
  // rules off with +no_clock_gating_check; a simulation without +period_ns checks the first only.
  bit      check_clock_gating = !$test$plusargs("no_clock_gating_check");
  realtime clock_period = 0;
  initial void'($value$plusargs("period_ns=%f", clock_period));

  realtime clk_due = 0;  // time by which clk must pulse while ce_in is held, 0 for none
  always @(ce_in or posedge clk)
    clk_due = (ce_in === 1'b1) ? $realtime + 1.25 * clock_period : 0;

  always @(posedge clk)
    if (check_clock_gating)
      assert (ce_in !== 1'b0) else $error("%m: clk pulsed in a cycle without an access");

  always begin
    wait (check_clock_gating && clock_period > 0 && clk_due > 0);
    #(clock_period / 4);
    assert (!(clk_due > 0 && $realtime > clk_due))
      else $error("%m: ce_in was held for a period without a pulse of clk");
  end

endmodule
