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

  // Clock gating: each clock pin pulses exactly in the cycles with its access. It never pulses
  // without its enable, and while the enable is held it pulses within 1.25 periods of +period_ns.
  // The shift mode opens every gate by its test enable, so the scan simulation switches both
  // rules off with +no_clock_gating_check; a simulation without +period_ns checks the first only.
  bit      check_clock_gating = !$test$plusargs("no_clock_gating_check");
  realtime clock_period = 0;
  initial void'($value$plusargs("period_ns=%f", clock_period));

  realtime wclk_due = 0;  // time by which wclk must pulse while wen_in is held, 0 for none
  always @(wen_in or posedge wclk)
    wclk_due = (wen_in === 1'b1) ? $realtime + 1.25 * clock_period : 0;

  always @(posedge wclk)
    if (check_clock_gating)
      assert (wen_in !== 1'b0) else $error("%m: wclk pulsed in a cycle without a write");

  always begin
    wait (check_clock_gating && clock_period > 0 && wclk_due > 0);
    #(clock_period / 4);
    assert (!(wclk_due > 0 && $realtime > wclk_due))
      else $error("%m: wen_in was held for a period without a pulse of wclk");
  end

  realtime rclk_due = 0;  // time by which rclk must pulse while ren_in is held, 0 for none
  always @(ren_in or posedge rclk)
    rclk_due = (ren_in === 1'b1) ? $realtime + 1.25 * clock_period : 0;

  always @(posedge rclk)
    if (check_clock_gating)
      assert (ren_in !== 1'b0) else $error("%m: rclk pulsed in a cycle without a read");

  always begin
    wait (check_clock_gating && clock_period > 0 && rclk_due > 0);
    #(clock_period / 4);
    assert (!(rclk_due > 0 && $realtime > rclk_due))
      else $error("%m: ren_in was held for a period without a pulse of rclk");
  end

endmodule
