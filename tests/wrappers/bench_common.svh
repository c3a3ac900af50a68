// Clock, plusargs and checks shared by the wrapper testbenches

  logic  clk = 1'b0;
  int    seed = 1;
  string broken = "";
  bit    broken_done = 1'b0;
  int    errors = 0;
  int    checked [string];
  int    failed [string];

  always #500ps clk = ~clk;

  // Watchdog
  initial begin
    #1ms;
    $fatal(1, "BENCH FAIL watchdog");
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%s", broken));
  end

  // A run with +break=NAME flips one expected bit of check NAME, which must then fail
  function automatic bit corrupt(string name);
    if (broken != name || broken_done)
      return 1'b0;
    broken_done = 1'b1;
    return 1'b1;
  endfunction

  function automatic void check(string name, logic [511:0] got, logic [511:0] expected);
    if (corrupt(name))
      expected[0] = ~expected[0];
    checked[name]++;
    if (got !== expected) begin
      errors++;
      failed[name]++;
      if (failed[name] <= 4)
        $display("BENCH ERROR %s at %0t: got %h, expected %h", name, $time, got, expected);
    end
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  // Every named check must have run, and no error been seen
  task automatic finish(string names[$]);
    foreach (names[i]) begin
      $display("check %s: %0d comparisons, %0d errors", names[i], checked[names[i]], failed[names[i]]);
      if (checked[names[i]] == 0) begin
        errors++;
        $display("BENCH ERROR check %s never ran", names[i]);
      end
    end
    if (errors != 0)
      $fatal(1, "BENCH FAIL %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  endtask
