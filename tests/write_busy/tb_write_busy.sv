// Unit testbench of the busy query of the AXI write unit
module tb_write_busy;

  localparam int QUEUE_DEPTH = 8;
  localparam int RECORD_DEPTH = 16;
  localparam int CQS = 128;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic core_ready = 1'b0;

  always #1 clk = ~clk;

  // Unit under test
  logic            write_valid = 1'b0;
  logic [6:0]      write_cq = '0;
  logic [11:0]     write_slot = '0;
  logic [63:5]     write_address = '0;
  logic [127:0]    write_entry = '0;
  logic [6:0]      write_vector = '0;
  logic            write_irq_enable = 1'b0;
  logic [1:0]      write_dequeue;
  logic            m_axi_awvalid;
  logic            m_axi_awready = 1'b0;
  logic [63:0]     m_axi_awaddr;
  logic            m_axi_wvalid;
  logic            m_axi_wready = 1'b0;
  logic [255:0]    m_axi_wdata;
  logic [31:0]     m_axi_wstrb;
  logic            m_axi_bvalid = 1'b0;
  logic            m_axi_bready;
  logic [1:0]      m_axi_bresp = 2'd0;
  logic            irq_count_valid;
  logic [6:0]      irq_count_vector;
  logic [1:0]      irq_count_entries;
  logic [1:0]      count_completion;
  logic            cq_write_error_valid;
  logic [6:0]      cq_write_error_cq;
  logic [1:0][6:0] busy_query_cq = '0;
  logic [1:0]      busy_query_held;

  nqe_axi_write #(
    .WRITE_QUEUE_DEPTH (QUEUE_DEPTH),
    .RESPONSE_DEPTH    (RECORD_DEPTH)
  ) dut (.*);

  // Checks
  int check_count [string];
  int check_errors [string];
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(string name, logic ok, string message);
    check_count[name] = check_count.exists(name) ? check_count[name] + 1 : 1;
    if (!check_errors.exists(name)) check_errors[name] = 0;
    if (!ok) begin
      check_errors[name] = check_errors[name] + 1;
      if (check_errors[name] <= 5) $display("FAIL %s at cycle %0d: %s", name, cycle, message);
    end
  endfunction

  // Model
  typedef struct {
    logic [6:0]   cq;
    logic [11:0]  slot;
    logic [63:5]  address;
    logic [127:0] entry;
    logic [6:0]   vector;
    logic         irq_enable;
  } entry_t;

  typedef struct {
    logic [6:0]   cq;
    logic [6:0]   vector;
    logic         irq_enable;
    int           entries;
    logic [63:0]  address;
    logic [255:0] data;
    logic [31:0]  strobe;
  } record_t;

  entry_t  queued [$];
  record_t records [$];
  record_t address_wait [$];
  record_t data_wait [$];
  entry_t  input_entry;
  int      queued_count [CQS];
  int      record_count [CQS];

  logic       response_registered = 1'b0;
  logic [1:0] response_registered_code;
  logic       result_valid = 1'b0;
  record_t    result;
  logic [1:0] result_code;
  logic       response_hold = 1'b0;
  int         address_done = 0;
  int         data_done = 0;
  int         responses_given = 0;

  logic         address_stalled = 1'b0;
  logic [63:0]  stalled_address;
  logic         data_stalled = 1'b0;
  logic [255:0] stalled_data;
  logic [31:0]  stalled_strobe;

  // Rings of the CQs
  logic [63:0] cq_base [CQS];
  int          cq_size [CQS];
  int          cq_tail [CQS];
  logic [6:0]  cq_vector [CQS];

  // Traffic settings, in percent per cycle
  int write_rate = 0;
  int address_rate = 100;
  int data_rate = 100;
  int response_rate = 100;
  int error_rate = 0;
  int skip_rate = 0;
  int active_cqs [$];

  // Coverage
  int queue_depth_cycles [QUEUE_DEPTH + 1];
  int record_depth_cycles [RECORD_DEPTH + 1];
  int both_full_cycles = 0;
  int paired_writes = 0;
  int low_lane_writes = 0;
  int high_lane_writes = 0;
  int unpaired_same_cq = 0;
  int okay_responses = 0;
  int error_responses = 0;
  int input_only_cycles = 0;
  int leaving_only_cycles = 0;
  int values_compared = 0;

  function automatic logic chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic logic pairable(entry_t first, entry_t second);
    return first.cq == second.cq && !first.slot[0] && second.slot == first.slot + 12'd1;
  endfunction

  function automatic entry_t candidate(int index);
    return (index < queued.size()) ? queued[index] : input_entry;
  endfunction

  function automatic entry_t next_entry();
    entry_t entry;
    int     cq;
    cq = active_cqs[$urandom_range(0, active_cqs.size() - 1)];
    if (chance(skip_rate)) cq_tail[cq] = (cq_tail[cq] + $urandom_range(1, 3)) % cq_size[cq];
    entry.cq         = 7'(cq);
    entry.slot       = 12'(cq_tail[cq]);
    entry.address    = 59'((cq_base[cq] + 64'(cq_tail[cq]) * 64'd16) >> 5);
    entry.entry      = {$urandom, $urandom, $urandom, $urandom};
    entry.vector     = cq_vector[cq];
    entry.irq_enable = 1'($urandom_range(0, 1));
    cq_tail[cq] = (cq_tail[cq] + 1) % cq_size[cq];
    return entry;
  endfunction

  function automatic void resize(int cq, int size, int tail);
    cq_size[cq] = size;
    cq_tail[cq] = tail;
  endfunction

  function automatic void use_random_cqs(int count);
    active_cqs.delete();
    if (count >= CQS) begin
      for (int cq = 0; cq < CQS; cq++) active_cqs.push_back(cq);
    end
    else begin
      repeat (count) active_cqs.push_back($urandom_range(0, CQS - 1));
    end
  endfunction

  // Registered results of the record that left at the last edge
  task automatic check_result();
    logic okay;
    if (!result_valid) begin
      check("result", !irq_count_valid && count_completion == 2'd0 && !cq_write_error_valid,
            "result without a B response");
      return;
    end
    okay = result_code == 2'd0;
    if (okay) okay_responses++;
    else error_responses++;
    check("result", irq_count_valid == (okay && result.irq_enable)
                    && count_completion == (okay ? 2'(result.entries) : 2'd0)
                    && cq_write_error_valid == !okay,
          $sformatf("CQ %0d code %0d: irq %b count %0d error %b", result.cq, result_code,
                    irq_count_valid, count_completion, cq_write_error_valid));
    if (okay && result.irq_enable) begin
      check("result", irq_count_vector == result.vector && irq_count_entries == 2'(result.entries),
            $sformatf("vector %0d entries %0d, expected %0d and %0d", irq_count_vector,
                      irq_count_entries, result.vector, result.entries));
    end
    if (!okay) begin
      check("result", cq_write_error_cq == result.cq,
            $sformatf("error for CQ %0d, expected %0d", cq_write_error_cq, result.cq));
    end
  endtask

  task automatic drive();
    if (queued.size() < QUEUE_DEPTH && chance(write_rate)) begin
      input_entry      = next_entry();
      write_valid      = 1'b1;
      write_cq         = input_entry.cq;
      write_slot       = input_entry.slot;
      write_address    = input_entry.address;
      write_entry      = input_entry.entry;
      write_vector     = input_entry.vector;
      write_irq_enable = input_entry.irq_enable;
    end
    else begin
      write_valid = 1'b0;
      write_cq    = 7'($urandom);
    end

    m_axi_awready = chance(address_rate);
    m_axi_wready  = chance(data_rate);

    // B only for writes whose AW and W are both done, held until taken
    if (!response_hold) begin
      if (responses_given < address_done && responses_given < data_done && chance(response_rate)) begin
        m_axi_bvalid = 1'b1;
        m_axi_bresp  = chance(error_rate) ? 2'($urandom_range(2, 3)) : 2'd0;
      end
      else begin
        m_axi_bvalid = 1'b0;
        m_axi_bresp  = 2'($urandom);
      end
    end
  endtask

  // Both queries over every CQ, the clock held low
  task automatic sweep();
    int    missing;
    int    extra;
    string first_mismatch;
    missing = 0;
    extra   = 0;

    queue_depth_cycles[queued.size()]++;
    record_depth_cycles[records.size()]++;
    if (queued.size() == QUEUE_DEPTH && records.size() == RECORD_DEPTH) both_full_cycles++;
    if (write_valid && queued_count[write_cq] == 0 && record_count[write_cq] == 0) input_only_cycles++;
    if (response_registered && records.size() != 0 && queued_count[records[0].cq] == 0
        && record_count[records[0].cq] == records[0].entries && !(write_valid && write_cq == records[0].cq))
      leaving_only_cycles++;

    for (int value = 0; value < CQS; value++) begin
      busy_query_cq[0] = 7'(value);
      busy_query_cq[1] = 7'(CQS - 1 - value);
      #0.001;
      for (int query = 0; query < 2; query++) begin
        logic [6:0] cq;
        logic       expected;
        cq = busy_query_cq[query];
        expected = queued_count[cq] + record_count[cq] > 0 || (write_valid && write_cq == cq);
        values_compared++;
        if (busy_query_held[query] !== expected) begin
          if (expected) missing++;
          else extra++;
          if (missing + extra == 1) begin
            first_mismatch = $sformatf("CQ %0d on query %0d held %b, expected %b (queue %0d, records %0d, input %b; depths %0d and %0d)",
                                       cq, query, busy_query_held[query], expected, queued_count[cq],
                                       record_count[cq], write_valid && write_cq == cq, queued.size(),
                                       records.size());
          end
        end
      end
    end
    check("held_missing", missing == 0, first_mismatch);
    check("held_extra", extra == 0, first_mismatch);
  endtask

  // Model of the coming clock edge
  task automatic advance();
    int      taken;
    int      available;
    logic    input_taken;
    entry_t  first;
    entry_t  second;
    record_t record;

    // AW and W
    if (address_stalled) begin
      check("aw_protocol", m_axi_awvalid && m_axi_awaddr == stalled_address, "AW changed before AWREADY");
    end
    if (data_stalled) begin
      check("w_protocol", m_axi_wvalid && m_axi_wdata == stalled_data && m_axi_wstrb == stalled_strobe,
            "W changed before WREADY");
    end
    if (m_axi_awvalid && m_axi_awready) begin
      check("aw_order", address_wait.size() != 0 && m_axi_awaddr == address_wait[0].address,
            $sformatf("AW address %h", m_axi_awaddr));
      if (address_wait.size() != 0) void'(address_wait.pop_front());
      address_done++;
    end
    if (m_axi_wvalid && m_axi_wready) begin
      check("w_order", data_wait.size() != 0 && m_axi_wdata == data_wait[0].data
                       && m_axi_wstrb == data_wait[0].strobe,
            $sformatf("W strobe %h", m_axi_wstrb));
      if (data_wait.size() != 0) void'(data_wait.pop_front());
      data_done++;
    end
    address_stalled = m_axi_awvalid && !m_axi_awready;
    stalled_address = m_axi_awaddr;
    data_stalled    = m_axi_wvalid && !m_axi_wready;
    stalled_data    = m_axi_wdata;
    stalled_strobe  = m_axi_wstrb;
    check("b_ready", m_axi_bready, "BREADY low with the core ready");

    // Write built from the queue head and the input
    taken       = int'(write_dequeue);
    available   = queued.size() + int'(write_valid);
    input_taken = 1'b0;
    if (taken != 0) begin
      check("dequeue", taken <= available && taken <= 2,
            $sformatf("%0d taken of %0d", taken, available));
      check("dequeue", records.size() < RECORD_DEPTH, "write built with every record in use");
    end
    if (taken != 0 && taken <= available && taken <= 2) begin
      first  = candidate(0);
      second = candidate(1);
      if (queued.size() >= 1 && available >= 2 && pairable(first, second)) begin
        check("pairing", taken == 2, $sformatf("CQ %0d slots %0d and %0d not paired", first.cq,
                                               first.slot, second.slot));
      end
      else begin
        check("pairing", taken == 1, $sformatf("CQ %0d slot %0d paired with CQ %0d slot %0d",
                                               first.cq, first.slot, second.cq, second.slot));
        if (queued.size() >= 1 && available >= 2 && first.cq == second.cq) unpaired_same_cq++;
      end

      record.cq         = first.cq;
      record.vector     = first.vector;
      record.irq_enable = first.irq_enable;
      record.entries    = taken;
      record.address    = {first.address, 5'd0};
      if (taken == 2) begin
        record.data   = {second.entry, first.entry};
        record.strobe = 32'hffff_ffff;
        paired_writes++;
      end
      else if (first.slot[0]) begin
        record.data   = {first.entry, 128'd0};
        record.strobe = 32'hffff_0000;
        high_lane_writes++;
      end
      else begin
        record.data   = {128'd0, first.entry};
        record.strobe = 32'h0000_ffff;
        low_lane_writes++;
      end

      input_taken = taken > queued.size();
      for (int index = 0; index < taken && queued.size() != 0; index++) begin
        queued_count[queued[0].cq]--;
        void'(queued.pop_front());
      end
      record_count[record.cq] += taken;
    end

    // A record leaves one edge after its B response is taken
    if (response_registered) begin
      check("response", records.size() != 0, "B response with no record");
      if (records.size() != 0) begin
        result      = records.pop_front();
        result_code = response_registered_code;
        record_count[result.cq] -= result.entries;
      end
    end
    result_valid = response_registered;
    if (taken != 0 && taken <= available && taken <= 2) begin
      records.push_back(record);
      address_wait.push_back(record);
      data_wait.push_back(record);
    end

    if (write_valid && !input_taken) begin
      queued.push_back(input_entry);
      queued_count[input_entry.cq]++;
    end

    response_registered      = m_axi_bvalid && m_axi_bready;
    response_registered_code = m_axi_bresp;
    response_hold            = m_axi_bvalid && !m_axi_bready;
    if (response_registered) responses_given++;
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      check_result();
      drive();
      #0.01;
      sweep();
      advance();
    end
  endtask

  task automatic drain(int limit);
    int waited;
    write_rate    = 0;
    address_rate  = 100;
    data_rate     = 100;
    response_rate = 100;
    waited = 0;
    while (waited < limit && (queued.size() != 0 || records.size() != 0 || response_registered
                              || m_axi_bvalid)) begin
      run(1);
      waited++;
    end
    run(4);
    check("drain", queued.size() == 0 && records.size() == 0 && address_wait.size() == 0
                   && data_wait.size() == 0,
          $sformatf("%0d queued and %0d records after %0d cycles", queued.size(), records.size(), limit));
    for (int cq = 0; cq < CQS; cq++) begin
      check("drain", queued_count[cq] == 0 && record_count[cq] == 0, $sformatf("CQ %0d still counted", cq));
    end
  endtask

  // Directed traffic
  task automatic test_directed();
    // Lone write on an idle unit
    active_cqs = {5};
    write_rate = 100;
    run(1);
    drain(50);

    // Write queue full behind AWREADY, slots that pair
    active_cqs = {3, 9};
    resize(3, 64, 60);
    write_rate   = 100;
    address_rate = 0;
    run(40);
    address_rate = 100;
    run(6);
    drain(100);

    // Write queue full behind WREADY, one CQ whose slots never pair
    active_cqs = {11};
    skip_rate  = 100;
    write_rate = 100;
    data_rate  = 0;
    run(40);
    data_rate = 100;
    drain(100);
    skip_rate = 0;

    // CQs 0 and 127 mixed, AW and W slow
    active_cqs = {0, 127};
    write_rate   = 100;
    address_rate = 30;
    data_rate    = 30;
    run(60);
    drain(100);

    // Ring of five slots, where slot 4 and slot 0 must stay apart
    resize(20, 5, 0);
    active_cqs = {20};
    write_rate   = 100;
    address_rate = 0;
    run(30);
    address_rate = 100;
    drain(100);

    // Every record in use and the write queue full, many CQs
    use_random_cqs(CQS);
    write_rate    = 100;
    response_rate = 0;
    run(60);
    response_rate = 100;
    error_rate    = 30;
    run(8);
    response_rate = 0;
    run(40);
    response_rate = 20;
    run(60);
    drain(100);
    error_rate = 0;

    // Every record in use by one CQ, which stays held until its last response
    active_cqs = {77};
    resize(77, 4096, 4090);
    write_rate    = 100;
    response_rate = 0;
    run(60);
    write_rate    = 0;
    response_rate = 30;
    error_rate    = 50;
    run(120);
    drain(100);
    error_rate = 0;

    // AWREADY and WREADY stalled in turn with B stalled
    use_random_cqs(6);
    write_rate    = 80;
    address_rate  = 0;
    data_rate     = 100;
    response_rate = 0;
    run(50);
    address_rate = 100;
    data_rate    = 0;
    run(50);
    data_rate     = 100;
    response_rate = 50;
    run(30);
    drain(100);
  endtask

  // Random traffic in segments of fixed settings
  task automatic test_random(int segments);
    int rates [4]    = '{0, 25, 70, 100};
    int stalls [5]   = '{0, 10, 50, 90, 100};
    int spreads [6]  = '{1, 2, 3, 8, 30, 128};
    int skips [3]    = '{0, 20, 100};
    int errors [3]   = '{0, 10, 50};
    repeat (segments) begin
      write_rate    = rates[$urandom_range(0, 3)];
      address_rate  = stalls[$urandom_range(0, 4)];
      data_rate     = stalls[$urandom_range(0, 4)];
      response_rate = stalls[$urandom_range(0, 4)];
      error_rate    = errors[$urandom_range(0, 2)];
      skip_rate     = skips[$urandom_range(0, 2)];
      use_random_cqs(spreads[$urandom_range(0, 5)]);
      run($urandom_range(5, 100));
    end
    error_rate = 0;
    skip_rate  = 0;
    drain(200);
  endtask

  function automatic void coverage();
    string queue_line;
    string record_line;
    logic  every_depth;
    int    deepest_queue;
    int    deepest_record;
    every_depth    = 1'b1;
    deepest_queue  = 0;
    deepest_record = 0;
    queue_line  = "";
    record_line = "";
    for (int depth = 0; depth <= QUEUE_DEPTH; depth++) begin
      queue_line = {queue_line, $sformatf(" %0d", queue_depth_cycles[depth])};
      if (queue_depth_cycles[depth] == 0) every_depth = 1'b0;
      else deepest_queue = depth;
    end
    for (int depth = 0; depth <= RECORD_DEPTH; depth++) begin
      record_line = {record_line, $sformatf(" %0d", record_depth_cycles[depth])};
      if (record_depth_cycles[depth] == 0) every_depth = 1'b0;
      else deepest_record = depth;
    end
    $display("cycles at write queue depth 0 to %0d:%s", QUEUE_DEPTH, queue_line);
    $display("cycles at record depth 0 to %0d:%s", RECORD_DEPTH, record_line);
    $display("deepest write queue %0d of %0d, most records %0d of %0d, both full in %0d cycles",
             deepest_queue, QUEUE_DEPTH, deepest_record, RECORD_DEPTH,
             both_full_cycles);
    $display("writes: %0d paired, %0d low lane, %0d high lane, %0d unpaired behind the same CQ",
             paired_writes, low_lane_writes, high_lane_writes, unpaired_same_cq);
    $display("responses: %0d OKAY, %0d error; held by the input alone %0d, by a leaving record alone %0d",
             okay_responses, error_responses, input_only_cycles, leaving_only_cycles);
    $display("%0d query values compared", values_compared);

    check("coverage", queue_depth_cycles[QUEUE_DEPTH] != 0 && record_depth_cycles[RECORD_DEPTH] != 0
                      && both_full_cycles != 0, "full depths not reached");
    check("coverage", every_depth, "a depth was never reached");
    check("coverage", paired_writes != 0 && low_lane_writes != 0 && high_lane_writes != 0
                      && unpaired_same_cq != 0, "write kinds missing");
    check("coverage", okay_responses != 0 && error_responses != 0 && input_only_cycles != 0
                      && leaving_only_cycles != 0, "response or query cases missing");
  endfunction

  initial begin
    int seed;
    int segments;
    int passed;
    int failed;
    seed     = 1;
    segments = 220;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("segments=%d", segments));
    void'($urandom(seed));

    for (int cq = 0; cq < CQS; cq++) begin
      cq_base[cq]      = {36'($urandom), 16'($urandom), 12'd0};
      cq_size[cq]      = (cq % 3 == 0) ? 7 : 256;
      cq_tail[cq]      = $urandom_range(0, cq_size[cq] - 1);
      cq_vector[cq]    = 7'($urandom);
      queued_count[cq] = 0;
      record_count[cq] = 0;
    end

    // Reset and start
    repeat (6) @(negedge clk);
    check("reset", !m_axi_awvalid && !m_axi_wvalid && !m_axi_bready && write_dequeue == 2'd0,
          "outputs active in reset");
    reset = 1'b0;
    repeat (3) @(negedge clk);
    check("reset", !m_axi_bready, "BREADY before the core is ready");
    core_ready = 1'b1;
    repeat (2) @(negedge clk);

    test_directed();
    test_random(segments);
    coverage();

    passed = 0;
    failed = 0;
    foreach (check_count[name]) begin
      $display("check %-12s %8d evaluated, %0d failed", name, check_count[name], check_errors[name]);
      if (check_errors[name] == 0) passed++;
      else failed++;
    end
    $display("%0d checks passed, %0d failed, %0d cycles", passed, failed, cycle);
    if (failed != 0) $fatal(1, "write busy unit test failed");
    $display("write busy unit test passed");
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "time-out");
  end

endmodule
