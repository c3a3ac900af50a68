// Unit testbench of the SQ busy rule of the queue pointers
module tb_sq_busy;

  localparam int QUEUE_PAIRS = 48;
  localparam int LAST_SLOT = 15;
  localparam int SLOTS = LAST_SLOT + 1;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // Checks
  int check_count [string];
  int check_errors [string];

  function automatic void check(string group, bit ok, string message);
    check_count[group] = check_count.exists(group) ? check_count[group] + 1 : 1;
    if (!check_errors.exists(group)) check_errors[group] = 0;
    if (!ok) begin
      check_errors[group]++;
      if (check_errors[group] <= 8) $display("FAIL %s at cycle %0d: %s", group, cycle, message);
    end
  endfunction

  // Unit under test
  logic        config_valid = 1'b0;
  logic        config_is_cq = 1'b0;
  logic [6:0]  config_queue = '0;
  logic [31:0] config_data = '0;
  logic        config_refused;
  logic        doorbell_write_valid = 1'b0;
  logic [6:0]  doorbell_write_queue = '0;
  logic [11:0] doorbell_write_value = '0;
  logic        fetch_advance_valid = 1'b0;
  logic [6:0]  fetch_advance_queue = '0;
  logic [11:0] fetch_advance_pointer = '0;
  logic [3:0]  fetch_advance_count = '0;
  logic [1:0]  tag_return_valid = '0;
  logic [1:0][6:0] tag_return_sq = '0;
  logic [6:0]  status_queue = '0;
  logic        post_result_valid;
  logic [1:0]  post_result_action;
  logic [11:0] post_result_slot;
  logic        post_result_phase;
  logic [11:0] post_result_sq_head;
  logic        cq_head_event_valid;
  logic [6:0]  cq_head_event_cq;
  logic        cq_flush_valid;
  logic [6:0]  cq_flush_cq;
  logic [4:0]  status_flags;
  logic [31:0] status_sq_config;
  logic [31:0] status_cq_config;
  logic [31:0] status_sq_pointers;
  logic [31:0] status_cq_pointers;
  logic [QUEUE_PAIRS-1:0]       sq_enabled;
  logic [QUEUE_PAIRS-1:0]       cq_enabled;
  logic [QUEUE_PAIRS-1:0]       sq_active;
  logic [QUEUE_PAIRS-1:0][11:0] sq_tail;
  logic [QUEUE_PAIRS-1:0][11:0] sq_fetch_pointer;
  logic [QUEUE_PAIRS-1:0][11:0] sq_last_slot;
  logic [QUEUE_PAIRS-1:0][1:0]  sq_class;
  logic [QUEUE_PAIRS-1:0][9:0]  sq_tags_held;
  logic [QUEUE_PAIRS-1:0][11:0] cq_last_slot;

  nqe_queue_pointers #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_pointers (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .config_valid          (config_valid),
    .config_is_cq          (config_is_cq),
    .config_queue          (config_queue),
    .config_data           (config_data),
    .config_refused        (config_refused),
    .doorbell_write_valid  (doorbell_write_valid),
    .doorbell_write_is_cq  (1'b0),
    .doorbell_write_queue  (doorbell_write_queue),
    .doorbell_write_value  (doorbell_write_value),
    .fetch_advance_valid   (fetch_advance_valid),
    .fetch_advance_queue   (fetch_advance_queue),
    .fetch_advance_pointer (fetch_advance_pointer),
    .fetch_advance_count   (fetch_advance_count),
    .head_advance_valid    (1'b0),
    .head_advance_queue    (7'd0),
    .head_advance_count    (4'd0),
    .sq_fault_valid        (1'b0),
    .sq_fault_queue        (7'd0),
    .tag_return_valid      (tag_return_valid),
    .tag_return_sq         (tag_return_sq),
    .post_request_valid    (1'b0),
    .post_request_cq       (7'd0),
    .post_request_sq       (7'd0),
    .post_request_release  (1'b0),
    .post_result_valid     (post_result_valid),
    .post_result_action    (post_result_action),
    .post_result_slot      (post_result_slot),
    .post_result_phase     (post_result_phase),
    .post_result_sq_head   (post_result_sq_head),
    .cq_head_event_valid   (cq_head_event_valid),
    .cq_head_event_cq      (cq_head_event_cq),
    .cq_flush_valid        (cq_flush_valid),
    .cq_flush_cq           (cq_flush_cq),
    .cq_write_error_valid  (1'b0),
    .cq_write_error_cq     (7'd0),
    .cq_write_busy         (2'd0),
    .cq_flushing           ('0),
    .sq_enabled            (sq_enabled),
    .cq_enabled            (cq_enabled),
    .sq_active             (sq_active),
    .sq_tail               (sq_tail),
    .sq_fetch_pointer      (sq_fetch_pointer),
    .sq_last_slot          (sq_last_slot),
    .sq_class              (sq_class),
    .sq_tags_held          (sq_tags_held),
    .cq_last_slot          (cq_last_slot),
    .status_queue          (status_queue),
    .status_sq_config      (status_sq_config),
    .status_cq_config      (status_cq_config),
    .status_flags          (status_flags),
    .status_sq_pointers    (status_sq_pointers),
    .status_cq_pointers    (status_cq_pointers)
  );

  // Reference model
  // Stepped at every rising edge from the inputs of the cycle. A taken enable clears the tail and
  // fetch pointer of its SQ and wins over a doorbell or fetch advance of the same SQ. A CQ enable
  // is taken as always accepted, because no CQ is enabled again soon after its disable.
  int model_tags [QUEUE_PAIRS];
  bit model_enabled [QUEUE_PAIRS];
  bit model_cq_enabled [QUEUE_PAIRS];
  int model_tail [QUEUE_PAIRS];
  int model_fetch [QUEUE_PAIRS];
  bit expect_refused = 1'b0;
  int enables_taken = 0;
  int enables_refused = 0;

  always @(posedge clk) begin
    int queue;
    int taken_queue;

    taken_queue = -1;
    expect_refused = 1'b0;
    if (reset) begin
      for (queue = 0; queue < QUEUE_PAIRS; queue++) begin
        model_tags[queue]       = 0;
        model_enabled[queue]    = 1'b0;
        model_cq_enabled[queue] = 1'b0;
        model_tail[queue]       = 0;
        model_fetch[queue]      = 0;
      end
    end
    else begin
      // Configuration
      if (config_valid && int'(config_queue) < QUEUE_PAIRS) begin
        queue = int'(config_queue);
        if (config_is_cq) model_cq_enabled[queue] = config_data[31];
        else if (!config_data[31]) model_enabled[queue] = 1'b0;
        else if (!model_enabled[queue]) begin
          expect_refused = model_tags[queue] != 0;
          if (expect_refused) enables_refused++;
          else begin
            enables_taken++;
            taken_queue          = queue;
            model_enabled[queue] = 1'b1;
            model_tail[queue]    = 0;
            model_fetch[queue]   = 0;
          end
        end
      end

      // Tail doorbell
      if (doorbell_write_valid && int'(doorbell_write_queue) < QUEUE_PAIRS
          && int'(doorbell_write_queue) != taken_queue) begin
        model_tail[doorbell_write_queue] = int'(doorbell_write_value);
      end

      // Tags taken and returned
      if (fetch_advance_valid) begin
        queue = int'(fetch_advance_queue);
        model_tags[queue] += int'(fetch_advance_count);
        if (queue != taken_queue) model_fetch[queue] = int'(fetch_advance_pointer);
      end
      for (int port = 0; port < 2; port++) begin
        if (tag_return_valid[port]) begin
          queue = int'(tag_return_sq[port]);
          if (model_tags[queue] == 0) begin
            $fatal(1, "testbench returned a tag that SQ %0d does not hold", queue);
          end
          model_tags[queue]--;
        end
      end
    end
  end

  // Monitor
  // Every queue number is read through QUEUE_STATUS once per cycle by stepping status_queue,
  // after the rising edge has settled and before the next stimulus. The stimulus tasks read
  // these samples instead of status_queue.
  bit busy_seen [128];
  bit enabled_seen [128];

  initial begin
    bit ok;
    forever begin
      @(posedge clk);
      #0.1;
      if (!reset) begin
        for (int queue = 0; queue < 128; queue++) begin
          status_queue = 7'(queue);
          #0.002;
          busy_seen[queue]    = status_flags[0];
          enabled_seen[queue] = status_sq_config[31];
        end

        // Messages are formatted only on a mismatch, because about 270 of them run every cycle
        for (int queue = 0; queue < QUEUE_PAIRS; queue++) begin
          ok = busy_seen[queue] == (model_tags[queue] != 0);
          check("model", ok, ok ? "" : $sformatf(
                "QUEUE_STATUS of SQ %0d gives busy %0b with %0d tags held in the model", queue,
                busy_seen[queue], model_tags[queue]));
          ok = int'(sq_tags_held[queue]) == model_tags[queue];
          check("model", ok, ok ? "" : $sformatf(
                "sq_tags_held of SQ %0d is %0d, expected %0d", queue, sq_tags_held[queue],
                model_tags[queue]));
          ok = sq_enabled[queue] == model_enabled[queue]
               && enabled_seen[queue] == model_enabled[queue];
          check("model", ok, ok ? "" : $sformatf(
                "SQ %0d enabled %0b, in QUEUE_STATUS %0b, expected %0b", queue, sq_enabled[queue],
                enabled_seen[queue], model_enabled[queue]));
          ok = cq_enabled[queue] == model_cq_enabled[queue];
          check("model", ok, ok ? "" : $sformatf(
                "CQ %0d enabled %0b, expected %0b", queue, cq_enabled[queue],
                model_cq_enabled[queue]));
        end
        for (int queue = QUEUE_PAIRS; queue < 128; queue++) begin
          ok = !busy_seen[queue] && !enabled_seen[queue];
          check("model", ok, ok ? "" : $sformatf(
                "QUEUE_STATUS of absent queue %0d gives busy %0b and enabled %0b", queue,
                busy_seen[queue], enabled_seen[queue]));
        end
        check("model", config_refused == expect_refused,
              $sformatf("config_refused %0b, expected %0b", config_refused, expect_refused));
      end
    end
  end

  // Stimulus
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic configure(int queue, bit enable_bit, bit is_cq = 1'b0);
    config_valid = 1'b1;
    config_is_cq = is_cq;
    config_queue = 7'(queue);
    config_data  = {enable_bit, 17'd0, 2'(queue), 12'(LAST_SLOT)};
    step();
    config_valid = 1'b0;
    config_is_cq = 1'b0;
  endtask

  function automatic string outcome(int queue);
    if (sq_enabled[queue] && !config_refused) return "taken";
    if (!sq_enabled[queue] && config_refused) return "refused";
    return $sformatf("left enabled %0b with config_refused %0b", sq_enabled[queue], config_refused);
  endfunction

  task automatic enable(string group, int queue, bit taken, string label);
    string expected = "refused";
    if (taken) expected = "taken";
    configure(queue, 1'b1);
    check(group, sq_enabled[queue] == taken && config_refused == !taken,
          $sformatf("%s: enable of SQ %0d was %s, expected %s", label, queue, outcome(queue),
                    expected));
  endtask

  task automatic write_tail(int queue);
    doorbell_write_valid = 1'b1;
    doorbell_write_queue = 7'(queue);
    doorbell_write_value = 12'((model_fetch[queue] + LAST_SLOT) % SLOTS);
    step();
    doorbell_write_valid = 1'b0;
  endtask

  task automatic reserve(int queue, int count);
    fetch_advance_valid   = 1'b1;
    fetch_advance_queue   = 7'(queue);
    fetch_advance_pointer = 12'((model_fetch[queue] + count) % SLOTS);
    fetch_advance_count   = 4'(count);
    step();
    fetch_advance_valid = 1'b0;
  endtask

  // Returns one tag on each port given a queue, -1 leaving the port idle
  task automatic give_back(int first, int second);
    tag_return_valid = {second >= 0, first >= 0};
    tag_return_sq[0] = 7'((first >= 0) ? first : 0);
    tag_return_sq[1] = 7'((second >= 0) ? second : 0);
    step();
    tag_return_valid = '0;
  endtask

  // One SQ taken, disabled with tags held and released
  // Every third SQ takes its tags in two fetch advances. The last tag goes back on the port
  // that the SQ number selects, in the same cycle as an enable, which must still be refused.
  task automatic hold_and_release(int queue);
    int tags = 2 + queue % 7;
    int first = (queue % 3 == 0) ? tags / 2 : tags;
    int left = tags;
    int neighbours [3] = '{(queue + 1) % QUEUE_PAIRS, (queue + QUEUE_PAIRS - 1) % QUEUE_PAIRS,
                           (queue + QUEUE_PAIRS / 2) % QUEUE_PAIRS};
    int port = queue % 2;

    enable("setup", queue, 1'b1, "idle SQ");
    write_tail(queue);
    reserve(queue, first);
    if (first < tags) reserve(queue, tags - first);
    check("setup", int'(sq_tags_held[queue]) == tags,
          $sformatf("SQ %0d holds %0d tags after the fetch advances, expected %0d", queue,
                    sq_tags_held[queue], tags));
    check("hold", busy_seen[queue],
          $sformatf("enabled SQ %0d holding %0d tags reads not busy", queue, tags));

    // Other queues while this one holds tags
    for (int other = 0; other < QUEUE_PAIRS; other++) begin
      if (other != queue) begin
        check("other", !busy_seen[other],
              $sformatf("SQ %0d reads busy while only SQ %0d holds tags", other, queue));
      end
    end
    foreach (neighbours[index]) begin
      enable("other", neighbours[index], 1'b1,
             $sformatf("idle SQ while SQ %0d holds %0d tags", queue, tags));
      configure(neighbours[index], 1'b0);
    end
    configure(queue, 1'b1, 1'b1);
    check("other", cq_enabled[queue] && !config_refused,
          $sformatf("enable of CQ %0d with its SQ holding tags left enabled %0b, refused %0b",
                    queue, cq_enabled[queue], config_refused));
    configure(queue, 1'b0, 1'b1);

    // Disabled with tags held
    configure(queue, 1'b0);
    check("hold", !sq_enabled[queue] && !config_refused && busy_seen[queue],
          $sformatf("disable of SQ %0d holding %0d tags left enabled %0b, busy %0b, refused %0b",
                    queue, tags, sq_enabled[queue], busy_seen[queue], config_refused));
    enable("hold", queue, 1'b0, $sformatf("disabled SQ holding %0d tags", tags));
    check("hold", busy_seen[queue] && !enabled_seen[queue],
          $sformatf("QUEUE_STATUS of SQ %0d after a refused enable gives busy %0b and enabled %0b",
                    queue, busy_seen[queue], enabled_seen[queue]));

    // Return all but the last tag
    while (left > 2) begin
      give_back(queue, queue);
      left -= 2;
    end
    if (left == 2) begin
      if (port == 0) give_back(queue, -1);
      else give_back(-1, queue);
      left--;
    end
    check("hold", busy_seen[queue] && int'(sq_tags_held[queue]) == 1,
          $sformatf("SQ %0d with one tag left reads busy %0b and holds %0d tags", queue,
                    busy_seen[queue], sq_tags_held[queue]));
    enable("hold", queue, 1'b0, "disabled SQ holding one tag");

    // Last tag against an enable in the same cycle
    fork
      begin
        if (port == 0) give_back(-1, queue);
        else give_back(queue, -1);
      end
      enable("hold", queue, 1'b0, "enable in the cycle of the last tag return");
    join
    check("release", !busy_seen[queue] && sq_tags_held[queue] == '0,
          $sformatf("SQ %0d after its last tag returned reads busy %0b and holds %0d tags", queue,
                    busy_seen[queue], sq_tags_held[queue]));
    enable("release", queue, 1'b1, "SQ in the cycle after its last tag return");
    check("release", enabled_seen[queue] && !busy_seen[queue],
          $sformatf("QUEUE_STATUS of SQ %0d after the enable gives enabled %0b and busy %0b",
                    queue, enabled_seen[queue], busy_seen[queue]));
    configure(queue, 1'b0);
  endtask

  // Tags on two SQs of three at once, all disabled together
  // The tags are returned in pairs of two different SQs, half the list apart.
  task automatic all_queues();
    int holders [$];

    for (int queue = 0; queue < QUEUE_PAIRS; queue++) enable("setup", queue, 1'b1, "idle SQ");
    for (int queue = 0; queue < QUEUE_PAIRS; queue++) begin
      if (queue % 3 != 1) begin
        write_tail(queue);
        reserve(queue, 1 + queue % 5);
        repeat (1 + queue % 5) holders.push_back(queue);
      end
    end
    for (int queue = 0; queue < QUEUE_PAIRS; queue++) configure(queue, 1'b0);

    for (int queue = 0; queue < QUEUE_PAIRS; queue++) begin
      if (queue % 3 != 1) begin
        check("hold", busy_seen[queue],
              $sformatf("SQ %0d holding %0d tags among others reads not busy", queue,
                        1 + queue % 5));
        enable("hold", queue, 1'b0, "disabled SQ holding tags among others");
      end
      else begin
        check("other", !busy_seen[queue],
              $sformatf("SQ %0d holding no tags among others reads busy", queue));
        enable("other", queue, 1'b1, "idle SQ among SQs holding tags");
        configure(queue, 1'b0);
      end
    end

    for (int index = 0; index < holders.size() / 2; index++) begin
      give_back(holders[index], holders[index + holders.size() / 2]);
    end
    if (holders.size() % 2 != 0) give_back(holders[holders.size() - 1], -1);

    for (int queue = 0; queue < QUEUE_PAIRS; queue++) begin
      check("release", !busy_seen[queue],
            $sformatf("SQ %0d reads busy after every tag returned", queue));
      enable("release", queue, 1'b1, "SQ after every tag returned");
    end
    for (int queue = 0; queue < QUEUE_PAIRS; queue++) configure(queue, 1'b0);
  endtask

  // Random configuration, doorbells, fetch advances and returns, checked against the model
  // Most traffic goes to a few SQs so that enables often meet tags still held.
  task automatic random_traffic(int cycles);
    int crowded [6] = '{0, 1, 21, 22, 23, 47};
    int queue;
    int room;
    int count;
    int first;
    int second;
    int holders [$];

    repeat (cycles) begin
      config_valid = $urandom_range(0, 2) == 0;
      if ($urandom_range(0, 15) == 0) config_queue = 7'($urandom_range(QUEUE_PAIRS, 127));
      else if ($urandom_range(0, 3) == 0) config_queue = 7'($urandom_range(0, QUEUE_PAIRS - 1));
      else config_queue = 7'(crowded[$urandom_range(0, 5)]);
      config_data = {$urandom_range(0, 2) != 0, 17'd0, 2'd0, 12'(LAST_SLOT)};

      queue = ($urandom_range(0, 3) == 0) ? $urandom_range(0, QUEUE_PAIRS - 1)
                                           : crowded[$urandom_range(0, 5)];
      doorbell_write_valid = $urandom_range(0, 2) == 0;
      doorbell_write_queue = 7'(queue);
      doorbell_write_value = 12'((model_fetch[queue] + LAST_SLOT) % SLOTS);

      queue = ($urandom_range(0, 3) == 0) ? $urandom_range(0, QUEUE_PAIRS - 1)
                                           : crowded[$urandom_range(0, 5)];
      room  = (model_tail[queue] - model_fetch[queue] + SLOTS) % SLOTS;
      count = $urandom_range(1, 6);
      fetch_advance_valid   = model_enabled[queue] && room >= count && model_tags[queue] < 40
                              && $urandom_range(0, 1) == 0;
      fetch_advance_queue   = 7'(queue);
      fetch_advance_pointer = 12'((model_fetch[queue] + count) % SLOTS);
      fetch_advance_count   = 4'(count);

      holders = {};
      for (queue = 0; queue < QUEUE_PAIRS; queue++) begin
        if (model_tags[queue] != 0) holders.push_back(queue);
      end
      first  = -1;
      second = -1;
      if (holders.size() != 0 && $urandom_range(0, 2) == 0) begin
        first = holders[$urandom_range(0, holders.size() - 1)];
      end
      if (holders.size() != 0 && $urandom_range(0, 2) == 0) begin
        second = holders[$urandom_range(0, holders.size() - 1)];
        if (second == first && model_tags[first] < 2) second = -1;
      end
      give_back(first, second);
    end
    config_valid         = 1'b0;
    doorbell_write_valid = 1'b0;
    fetch_advance_valid  = 1'b0;

    // Drain and disable
    for (queue = 0; queue < QUEUE_PAIRS; queue++) begin
      while (model_tags[queue] != 0) give_back(queue, -1);
      if (model_enabled[queue]) configure(queue, 1'b0);
    end
  endtask

  // Sequence
  localparam string GROUPS [6] = '{"setup", "hold", "release", "other", "random", "model"};

  initial begin
    int passed;
    int failed;
    int random_taken;
    int random_refused;

    passed = 0;
    failed = 0;
    void'($urandom(20250301));
    step(5);
    reset = 1'b0;
    step(2);

    for (int queue = 0; queue < QUEUE_PAIRS; queue++) hold_and_release(queue);
    all_queues();

    random_taken = enables_taken;
    random_refused = enables_refused;
    random_traffic(6000);
    random_taken = enables_taken - random_taken;
    random_refused = enables_refused - random_refused;
    check("random", random_taken > 50 && random_refused > 50,
          $sformatf("random traffic made %0d enables taken and %0d refused", random_taken,
                    random_refused));
    step(2);

    foreach (GROUPS[index]) begin
      if (!check_count.exists(GROUPS[index])) begin
        $display("FAIL %s: no check ran", GROUPS[index]);
        failed++;
      end
      else begin
        $display("check %s: %0d evaluated, %0d failed", GROUPS[index], check_count[GROUPS[index]],
                 check_errors[GROUPS[index]]);
        if (check_errors[GROUPS[index]] == 0) passed++;
        else failed++;
      end
    end
    $display("%0d cycles, %0d enables taken and %0d refused, of which %0d and %0d in random traffic",
             cycle, enables_taken, enables_refused, random_taken, random_refused);
    if (failed != 0 || passed != $size(GROUPS) || check_count.size() != $size(GROUPS)) begin
      $fatal(1, "sq busy unit test failed");
    end
    $display("sq busy unit test passed");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "time-out");
  end

endmodule
