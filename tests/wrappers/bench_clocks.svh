// Input timing and macro clock watch shared by the memory wrapper testbenches

  // Stimulus is set at the falling edge and registered at the rising edge, as the units' flops
  // drive it. Verilator commits the nonblocking writes of an initial block that resumes on the
  // rising edge before the macros sample, which would shift every access by a cycle.
  logic scan_en = 1'b0;
  logic next_scan_en = 1'b0;

  // The shift phase runs only with +shift. It opens every macro clock gate by its test enable,
  // which the macro models flag as a pulse without an access, so such a run also needs
  // +no_clock_gating_check. Without +shift the models check their clock pins all the way.
  bit shift_mode = $test$plusargs("shift");

  always_ff @(posedge clk)
    scan_en <= next_scan_en;

  // Macro clock pins that rose since the last falling edge against those the bench expects.
  // The bench drives macro_clock and sets expected_clock and clock_check.
  logic [PINS-1:0] macro_clock;
  logic [PINS-1:0] expected_clock = '0;
  string           clock_check = "gating";
  bit              pin_rose [PINS];

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always @(posedge macro_clock[pin])
      pin_rose[pin] = 1'b1;
  end

  function automatic void check_clocks();
    for (int pin = 0; pin < PINS; pin++) begin
      check(clock_check, 512'(pin_rose[pin]), 512'(expected_clock[pin]));
      pin_rose[pin] = 1'b0;
    end
  endfunction
