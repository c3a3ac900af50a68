// Unit testbench of the CQ enable and busy rule, with the AXI write unit and the queue pointers
module tb_cq_enable;

  localparam int QP = 128;
  localparam int HISTORY = 1 << 16;
  localparam int CQ_M = 5;
  localparam int CQ_K = 13;
  localparam int CQ_J = 69;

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

  // Write unit
  logic         write_valid = 1'b0;
  logic [6:0]   write_cq = '0;
  logic [11:0]  write_slot = '0;
  logic [1:0]   write_dequeue;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  logic [63:0]  m_axi_awaddr;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp = 2'd0;
  logic         irq_count_valid;
  logic [6:0]   irq_count_vector;
  logic [1:0]   irq_count_entries;
  logic [1:0]   count_completion;
  logic         cq_write_error_valid;
  logic [6:0]   cq_write_error_cq;
  logic [1:0]   cq_write_busy;

  // Queue pointers
  logic         config_valid = 1'b0;
  logic [6:0]   config_queue = '0;
  logic [31:0]  config_data = '0;
  logic         config_refused;
  logic [6:0]   status_queue = '0;
  logic         cq_flush_valid;
  logic [6:0]   cq_flush_cq;
  logic [QP-1:0] cq_flushing;
  logic [QP-1:0] sq_enabled;
  logic [QP-1:0] cq_enabled;
  logic [QP-1:0] sq_active;
  logic [4:0]   status_flags;
  logic [31:0]  status_sq_config;
  logic [31:0]  status_cq_config;
  logic [31:0]  status_sq_pointers;
  logic [31:0]  status_cq_pointers;
  logic         cq_head_event_valid;
  logic [6:0]   cq_head_event_cq;
  logic         post_result_valid;
  logic [1:0]   post_result_action;
  logic [11:0]  post_result_slot;
  logic         post_result_phase;
  logic [11:0]  post_result_sq_head;
  logic [QP-1:0][11:0] sq_tail;
  logic [QP-1:0][11:0] sq_fetch_pointer;
  logic [QP-1:0][11:0] sq_last_slot;
  logic [QP-1:0][1:0]  sq_class;
  logic [QP-1:0][9:0]  sq_tags_held;
  logic [QP-1:0][11:0] cq_last_slot;

  nqe_axi_write u_write (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .core_ready           (1'b1),
    .write_valid          (write_valid),
    .write_cq             (write_cq),
    .write_slot           (write_slot),
    .write_address        ({52'd0, write_cq}),
    .write_entry          ({116'd0, write_slot}),
    .write_vector         (write_cq),
    .write_irq_enable     (1'b1),
    .write_dequeue        (write_dequeue),
    .m_axi_awvalid        (m_axi_awvalid),
    .m_axi_awready        (m_axi_awready),
    .m_axi_awaddr         (m_axi_awaddr),
    .m_axi_wvalid         (m_axi_wvalid),
    .m_axi_wready         (m_axi_wready),
    .m_axi_wdata          (m_axi_wdata),
    .m_axi_wstrb          (m_axi_wstrb),
    .m_axi_bvalid         (m_axi_bvalid),
    .m_axi_bready         (m_axi_bready),
    .m_axi_bresp          (m_axi_bresp),
    .irq_count_valid      (irq_count_valid),
    .irq_count_vector     (irq_count_vector),
    .irq_count_entries    (irq_count_entries),
    .count_completion     (count_completion),
    .cq_write_error_valid (cq_write_error_valid),
    .cq_write_error_cq    (cq_write_error_cq),
    .busy_query_cq        ({status_queue, config_queue}),
    .busy_query_held      (cq_write_busy)
  );

  nqe_queue_pointers u_pointers (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .config_valid          (config_valid),
    .config_is_cq          (1'b1),
    .config_queue          (config_queue),
    .config_data           (config_data),
    .config_refused        (config_refused),
    .doorbell_write_valid  (1'b0),
    .doorbell_write_is_cq  (1'b0),
    .doorbell_write_queue  (7'd0),
    .doorbell_write_value  (12'd0),
    .fetch_advance_valid   (1'b0),
    .fetch_advance_queue   (7'd0),
    .fetch_advance_pointer (12'd0),
    .fetch_advance_count   (4'd0),
    .head_advance_valid    (1'b0),
    .head_advance_queue    (7'd0),
    .head_advance_count    (4'd0),
    .sq_fault_valid        (1'b0),
    .sq_fault_queue        (7'd0),
    .tag_return_valid      (2'd0),
    .tag_return_sq         ('0),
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
    .cq_write_error_valid  (cq_write_error_valid),
    .cq_write_error_cq     (cq_write_error_cq),
    .cq_write_busy         (cq_write_busy),
    .cq_flushing           (cq_flushing),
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

  // Posting's flush flag
  // Posting raises cq_flushing the cycle after cq_flush_valid and holds it while it empties the
  // park list. The stub holds it for flush_length cycles, and flushing_hold raises it directly.
  int            flush_length = 2;
  int            flushing_left [QP];
  logic [QP-1:0] flushing_timed = '0;
  logic [QP-1:0] flushing_hold = '0;

  always @(posedge clk) begin
    for (int queue = 0; queue < QP; queue++) begin
      if (reset) flushing_left[queue] = 0;
      else if (cq_flush_valid && cq_flush_cq == 7'(queue)) flushing_left[queue] = flush_length;
      else if (flushing_left[queue] != 0) flushing_left[queue]--;
      flushing_timed[queue] <= flushing_left[queue] != 0;
    end
  end

  assign cq_flushing = flushing_timed | flushing_hold;

  // Reference model of the rule
  // A write of a CQ counts from the cycle it is on the input until the cycle after its B
  // handshake. A disable of an enabled CQ, or an error of an active one, counts until its flush
  // has left on cq_flush_valid, and posting's flag counts as it is.
  int   model_held [QP];
  int   model_flushes [QP];
  bit   model_enabled [QP];
  bit   model_faulted [QP];
  int   model_order [$];
  bit   answer_valid [2];
  int   answer_cq [2];
  bit   answer_error [2];
  bit   expect_refused = 1'b0;
  int   address_count = 0;
  int   data_count = 0;
  int   answered = 0;
  int   answerable_since [$];
  int   credits = 8;
  int   enables_taken = 0;
  int   enables_refused = 0;

  function automatic bit busy(int queue);
    return model_held[queue] != 0 || (write_valid && write_cq == 7'(queue))
           || model_flushes[queue] != 0 || cq_flushing[queue];
  endfunction

  function automatic int answerable();
    return ((address_count < data_count) ? address_count : data_count) - answered;
  endfunction

  function automatic void model_step();
    int  queue;
    int  error_queue = answer_cq[1];
    bit  error_active = answer_valid[1] && answer_error[1] && model_enabled[error_queue]
                        && !model_faulted[error_queue];
    bit  disable_here = 1'b0;

    // Configuration
    expect_refused = 1'b0;
    if (config_valid) begin
      queue = int'(config_queue);
      if (config_data[31]) begin
        if (!model_enabled[queue]) begin
          expect_refused = busy(queue);
          if (expect_refused) enables_refused++;
          else begin
            enables_taken++;
            model_enabled[queue] = 1'b1;
            model_faulted[queue] = 1'b0;
          end
        end
      end
      else begin
        disable_here = queue == error_queue;
        if (model_enabled[queue]) model_flushes[queue]++;
        model_enabled[queue] = 1'b0;
        model_faulted[queue] = 1'b0;
      end
    end

    // Write error of an active CQ
    if (error_active) begin
      model_flushes[error_queue]++;
      if (!disable_here) model_faulted[error_queue] = 1'b1;
    end

    // Flush passed to posting
    if (cq_flush_valid) begin
      queue = int'(cq_flush_cq);
      check("model", model_flushes[queue] != 0,
            $sformatf("flush of CQ %0d with none waiting", queue));
      if (model_flushes[queue] != 0) model_flushes[queue]--;
    end

    // B handshakes, released two cycles later
    if (answer_valid[0]) model_held[answer_cq[0]]--;
    answer_valid[1] = answer_valid[0];
    answer_cq[1]    = answer_cq[0];
    answer_error[1] = answer_error[0];
    answer_valid[0] = m_axi_bvalid && m_axi_bready;
    if (answer_valid[0]) begin
      if (model_order.size() == 0) $fatal(1, "testbench gave a B response with no write");
      answer_cq[0]    = model_order.pop_front();
      answer_error[0] = m_axi_bresp != 2'd0;
      answered++;
    end

    // AW and W handshakes
    if (m_axi_awvalid && m_axi_awready) address_count++;
    if (m_axi_wvalid && m_axi_wready) data_count++;
    while (answerable_since.size() < answered + answerable()) answerable_since.push_back(cycle + 1);

    // Writes on the input
    credits = credits - int'(write_valid) + int'(write_dequeue);
    if (write_valid) begin
      model_held[write_cq]++;
      model_order.push_back(int'(write_cq));
    end
  endfunction

  // Monitor
  // Runs in the middle of every cycle, after the stimulus of the cycle has settled. Every watched
  // queue is read through QUEUE_STATUS by stepping status_queue.
  int   watched [3] = '{CQ_M, CQ_K, CQ_J};
  bit   busy_seen [3][HISTORY];
  bit   faulted_seen [3][HISTORY];
  bit   error_seen [HISTORY];
  int   error_cq_seen [HISTORY];
  bit   flush_seen [HISTORY];
  int   flush_cq_seen [HISTORY];
  logic [QP-1:0] enabled_expected;

  initial begin
    forever begin
      @(negedge clk);
      #0.2;
      if (!reset) begin
        if (cycle >= HISTORY) $fatal(1, "testbench ran past its history");
        foreach (watched[index]) begin
          status_queue = 7'(watched[index]);
          #0.01;
          busy_seen[index][cycle]    = status_flags[1];
          faulted_seen[index][cycle] = status_flags[3];
          check("status", status_flags[1] == busy(watched[index]),
                $sformatf("QUEUE_STATUS of CQ %0d gives CQ busy %0b, the rule gives %0b",
                          watched[index], status_flags[1], busy(watched[index])));
          check("status", status_flags[3] == model_faulted[watched[index]],
                $sformatf("QUEUE_STATUS of CQ %0d gives CQ faulted %0b, expected %0b",
                          watched[index], status_flags[3], model_faulted[watched[index]]));
        end
        status_queue = 7'(CQ_M);

        error_seen[cycle]    = cq_write_error_valid;
        error_cq_seen[cycle] = int'(cq_write_error_cq);
        flush_seen[cycle]    = cq_flush_valid;
        flush_cq_seen[cycle] = int'(cq_flush_cq);

        for (int queue = 0; queue < QP; queue++) enabled_expected[queue] = model_enabled[queue];
        check("model", cq_enabled == enabled_expected,
              $sformatf("cq_enabled %h, expected %h", cq_enabled, enabled_expected));
        check("model", config_refused == expect_refused,
              $sformatf("config_refused %0b, expected %0b", config_refused, expect_refused));
        check("model", cq_write_error_valid == (answer_valid[1] && answer_error[1]),
              $sformatf("cq_write_error_valid %0b, expected %0b two cycles after the B handshake",
                        cq_write_error_valid, answer_valid[1] && answer_error[1]));
        if (cq_write_error_valid && answer_valid[1]) begin
          check("model", int'(cq_write_error_cq) == answer_cq[1],
                $sformatf("write error of CQ %0d, expected CQ %0d", cq_write_error_cq,
                          answer_cq[1]));
        end

        model_step();
      end
    end
  end

  // Stimulus
  // Slots are always even, so no two entries share a beat and every write has its own B response.
  int next_slot = 0;

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cycle(int target);
    if (cycle > target) $fatal(1, "testbench schedule missed cycle %0d", target);
    while (cycle < target) @(negedge clk);
  endtask

  function automatic string offset_name(string base, int offset);
    if (offset == 0) return base;
    return $sformatf("%s%s%0d", base, (offset > 0) ? "+" : "-", (offset > 0) ? offset : -offset);
  endfunction

  function automatic string response_name(logic [1:0] code);
    case (code)
      2'd0: return "OKAY";
      2'd1: return "EXOKAY";
      2'd2: return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  function automatic string outcome(int queue);
    if (cq_enabled[queue] && !config_refused) return "taken";
    if (!cq_enabled[queue] && config_refused) return "refused";
    return $sformatf("left enabled %0b with config_refused %0b", cq_enabled[queue], config_refused);
  endfunction

  task automatic configure(int queue, bit enable_bit);
    config_valid = 1'b1;
    config_queue = 7'(queue);
    config_data  = {enable_bit, 19'd0, 12'd15};
    step();
    config_valid = 1'b0;
  endtask

  task automatic enable(string group, int queue, bit taken, string label);
    string expected = "refused";
    if (taken) expected = "taken";
    configure(queue, 1'b1);
    check(group, cq_enabled[queue] == taken && config_refused == !taken,
          $sformatf("%s: enable of CQ %0d was %s, expected %s", label, queue, outcome(queue),
                    expected));
  endtask

  task automatic post(int queue);
    write_valid = 1'b1;
    write_cq    = 7'(queue);
    write_slot  = 12'(next_slot);
    next_slot   = (next_slot + 2) % 4096;
    step();
    write_valid = 1'b0;
  endtask

  task automatic respond(logic [1:0] code);
    if (answerable() == 0 || !m_axi_bready) $fatal(1, "testbench has no write to answer");
    m_axi_bvalid = 1'b1;
    m_axi_bresp  = code;
    step();
    m_axi_bvalid = 1'b0;
    m_axi_bresp  = 2'd0;
  endtask

  function automatic bit idle();
    for (int queue = 0; queue < QP; queue++) begin
      if (model_held[queue] != 0 || model_flushes[queue] != 0 || cq_flushing[queue]) return 1'b0;
    end
    return !answer_valid[0] && !answer_valid[1];
  endfunction

  // Answer every write, disable the watched CQs and wait for their flushes
  task automatic settle();
    int limit = cycle + 1000;
    m_axi_awready = 1'b1;
    m_axi_wready  = 1'b1;
    flushing_hold = '0;
    while (model_order.size() != 0) begin
      if (answerable() != 0) respond(2'd0);
      else step();
      if (cycle > limit) $fatal(1, "writes did not drain");
    end

    // Once the model has parted from the queue pointers, and the monitor has reported it, the
    // model takes their state so that the later cases still run on their own.
    foreach (watched[index]) begin
      model_enabled[watched[index]] = cq_enabled[watched[index]];
      if (cq_enabled[watched[index]]) configure(watched[index], 1'b0);
    end
    while (!idle()) begin
      step();
      if (cycle > limit) begin
        check("model", 1'b0, "flushes of the model never left the queue pointers");
        for (int queue = 0; queue < QP; queue++) begin
          model_flushes[queue] = 0;
          model_enabled[queue] = cq_enabled[queue];
          model_faulted[queue] = 1'b0;
        end
        break;
      end
    end
    step(2);
  endtask

  // B response of an old write of CQ m against an enable of m
  task automatic own_response(int offset, logic [1:0] code);
    int    handshake;
    bit    taken = offset >= 2;
    string label = $sformatf("%s of CQ %0d at T, enable at %s", response_name(code), CQ_M,
                             offset_name("T", offset));

    enable("own_response", CQ_M, 1'b1, "set-up");
    post(CQ_M);
    step(3);
    configure(CQ_M, 1'b0);
    step(6);
    handshake = cycle + 4;
    fork
      begin
        wait_cycle(handshake);
        respond(code);
      end
      begin
        wait_cycle(handshake + offset);
        enable("own_response", CQ_M, taken, label);
      end
    join
    step(4);

    for (int when = handshake - 1; when <= handshake + 3; when++) begin
      check("status", busy_seen[0][when] == (when <= handshake + 1) && !busy_seen[1][when],
            $sformatf("%s: QUEUE_STATUS CQ busy at %s is %0b for CQ %0d and %0b for CQ %0d",
                      label, offset_name("T", when - handshake), busy_seen[0][when], CQ_M,
                      busy_seen[1][when], CQ_K));
    end
    if (code != 2'd0) begin
      check("write_error", error_seen[handshake + 2] && error_cq_seen[handshake + 2] == CQ_M,
            $sformatf("%s: no cq_write_error_valid for CQ %0d at T+2", label, CQ_M));
    end
    for (int when = handshake; when < cycle; when++) begin
      check("write_error", !(flush_seen[when] && flush_cq_seen[when] == CQ_M),
            $sformatf("%s: flush of CQ %0d at %s", label, CQ_M,
                      offset_name("T", when - handshake)));
    end
    check("write_error", cq_enabled[CQ_M] == taken && !faulted_seen[0][cycle - 1],
          $sformatf("%s: CQ %0d is then enabled %0b and faulted %0b, expected %0b and 0", label,
                    CQ_M, cq_enabled[CQ_M], faulted_seen[0][cycle - 1], taken));
    settle();
  endtask

  // Two old writes of CQ m, answered apart
  task automatic own_two_writes();
    int handshake;
    enable("own_response", CQ_M, 1'b1, "set-up");
    post(CQ_M);
    post(CQ_M);
    step(3);
    configure(CQ_M, 1'b0);
    step(6);
    respond(2'd2);
    step();
    enable("own_response", CQ_M, 1'b0,
           $sformatf("SLVERR of the first of two writes of CQ %0d at T, enable at T+2", CQ_M));
    step(2);
    handshake = cycle;
    respond(2'd2);
    enable("own_response", CQ_M, 1'b0,
           $sformatf("SLVERR of the last write of CQ %0d at T, enable at T+1", CQ_M));
    enable("own_response", CQ_M, 1'b1,
           $sformatf("SLVERR of the last write of CQ %0d at T, enable at T+2", CQ_M));
    step(3);
    check("write_error", error_seen[handshake + 2] && !faulted_seen[0][cycle - 1],
          $sformatf("two writes of CQ %0d: the error of the last one is missing or faulted the new CQ",
                    CQ_M));
    settle();
  endtask

  // Own write on the input, built, in the write queue and awaiting its B response
  task automatic own_write_states();
    fork
      post(CQ_M);
      enable("own_write", CQ_M, 1'b0, $sformatf("write of CQ %0d on the input", CQ_M));
    join
    enable("own_write", CQ_M, 1'b0, $sformatf("write of CQ %0d built in the cycle before", CQ_M));
    step(2);
    enable("own_write", CQ_M, 1'b0, $sformatf("write of CQ %0d awaiting its B response", CQ_M));
    settle();

    m_axi_awready = 1'b0;
    post(CQ_K);
    post(CQ_K);
    post(CQ_M);
    step(2);
    check("own_write", u_write.queue_count == 1 && u_write.response_count == 2,
          $sformatf("set-up: %0d writes in the queue and %0d records, expected 1 and 2",
                    u_write.queue_count, u_write.response_count));
    enable("own_write", CQ_M, 1'b0,
           $sformatf("write of CQ %0d in the write queue behind a stalled AW", CQ_M));
    enable("other_cq", CQ_J, 1'b1,
           $sformatf("writes of CQs %0d and %0d in the write queue behind a stalled AW", CQ_K,
                     CQ_M));
    settle();
  endtask

  // B responses of CQ k against an enable of m
  task automatic other_response(int offset);
    int    handshake;
    string label = $sformatf("OKAY of CQ %0d at T with another write in flight, enable of CQ %0d at %s",
                             CQ_K, CQ_M, offset_name("T", offset));

    enable("other_cq", CQ_K, 1'b1, "set-up");
    post(CQ_K);
    post(CQ_K);
    step(4);
    handshake = cycle + 3;
    fork
      begin
        wait_cycle(handshake);
        respond(2'd0);
      end
      begin
        wait_cycle(handshake + offset);
        enable("other_cq", CQ_M, 1'b1, label);
      end
    join
    step(2);
    check("status", busy_seen[1][handshake + offset] && !busy_seen[0][handshake + offset],
          $sformatf("%s: QUEUE_STATUS CQ busy at the enable is %0b for CQ %0d and %0b for CQ %0d",
                    label, busy_seen[1][handshake + offset], CQ_K,
                    busy_seen[0][handshake + offset], CQ_M));
    settle();
  endtask

  // Writes of CQ k on the input and in the write queue
  task automatic other_writes();
    enable("other_cq", CQ_K, 1'b1, "set-up");
    fork
      post(CQ_K);
      enable("other_cq", CQ_M, 1'b1, $sformatf("write of CQ %0d on the input", CQ_K));
    join
    settle();

    enable("other_cq", CQ_K, 1'b1, "set-up");
    m_axi_awready = 1'b0;
    repeat (4) post(CQ_K);
    enable("other_cq", CQ_M, 1'b1,
           $sformatf("writes of CQ %0d in the write queue behind a stalled AW", CQ_K));
    settle();
  endtask

  // Write error of CQ k against an enable of m
  task automatic other_error(int offset);
    int    handshake;
    string label = $sformatf("SLVERR of CQ %0d at T, enable of CQ %0d at %s", CQ_K, CQ_M,
                             offset_name("T", offset));

    enable("other_cq", CQ_K, 1'b1, "set-up");
    post(CQ_K);
    step(4);
    handshake = cycle + 3;
    fork
      begin
        wait_cycle(handshake);
        respond(2'd2);
      end
      begin
        wait_cycle(handshake + offset);
        enable("other_cq", CQ_M, 1'b1, label);
      end
    join
    wait_cycle(handshake + 8);
    check("other_cq", error_seen[handshake + 2] && error_cq_seen[handshake + 2] == CQ_K,
          $sformatf("%s: no cq_write_error_valid for CQ %0d at T+2", label, CQ_K));
    check("other_cq", faulted_seen[1][handshake + 3] && flush_seen[handshake + 4]
                      && flush_cq_seen[handshake + 4] == CQ_K,
          $sformatf("%s: CQ %0d was not faulted at T+3 and flushed at T+4", label, CQ_K));
    settle();
  endtask

  // Disable of CQ k against an enable of m
  task automatic other_disable(int offset);
    int    disable_cycle;
    string label = $sformatf("disable of CQ %0d with a write in flight at D, enable of CQ %0d at %s",
                             CQ_K, CQ_M, offset_name("D", offset));

    enable("other_cq", CQ_K, 1'b1, "set-up");
    post(CQ_K);
    step(4);
    disable_cycle = cycle;
    configure(CQ_K, 1'b0);
    wait_cycle(disable_cycle + offset);
    enable("other_cq", CQ_M, 1'b1, label);
    while (cycle <= disable_cycle + 3) step();
    check("other_cq", flush_seen[disable_cycle + 2] && flush_cq_seen[disable_cycle + 2] == CQ_K,
          $sformatf("%s: no flush of CQ %0d at D+2", label, CQ_K));
    settle();
  endtask

  // Disable of CQ m, then an enable of m during its flush
  task automatic own_flush(int offset, int length);
    int    disable_cycle;
    bit    taken = offset >= 3 + length;
    string label = $sformatf("disable of CQ %0d at D, posting flushes for %0d cycles, enable at %s",
                             CQ_M, length, offset_name("D", offset));

    flush_length = length;
    enable("own_flush", CQ_M, 1'b1, "set-up");
    step(2);
    disable_cycle = cycle;
    configure(CQ_M, 1'b0);
    wait_cycle(disable_cycle + offset);
    enable("own_flush", CQ_M, taken, label);
    while (cycle <= disable_cycle + 4 + length) step();

    check("own_flush", flush_seen[disable_cycle + 2] && flush_cq_seen[disable_cycle + 2] == CQ_M,
          $sformatf("%s: flush of CQ %0d did not leave at D+2", label, CQ_M));
    for (int when = disable_cycle + 1; when <= disable_cycle + 3 + length; when++) begin
      check("status", busy_seen[0][when] == (when < disable_cycle + 3 + length),
            $sformatf("%s: QUEUE_STATUS CQ busy of CQ %0d at %s is %0b", label, CQ_M,
                      offset_name("D", when - disable_cycle), busy_seen[0][when]));
    end
    settle();
    flush_length = 2;
  endtask

  // Flush of CQ m queued behind a disable of k and a write error of j
  // The error of j and the disable of k meet in one cycle, so the disable of m in the next one
  // places its flush at the second position of the flush queue.
  task automatic deep_flush(int offset);
    int    handshake;
    int    disable_cycle;
    bit    taken = offset >= 4 + flush_length;
    string label = $sformatf("flush of CQ %0d behind CQs %0d and %0d, disable at D, enable at %s",
                             CQ_M, CQ_K, CQ_J, offset_name("D", offset));

    enable("own_flush", CQ_J, 1'b1, "set-up");
    enable("own_flush", CQ_K, 1'b1, "set-up");
    enable("own_flush", CQ_M, 1'b1, "set-up");
    post(CQ_J);
    step(4);
    handshake = cycle;
    respond(2'd2);
    wait_cycle(handshake + 2);
    configure(CQ_K, 1'b0);
    disable_cycle = cycle;
    configure(CQ_M, 1'b0);
    wait_cycle(disable_cycle + offset);
    enable("own_flush", CQ_M, taken, label);
    while (cycle <= disable_cycle + 4) step();

    check("own_flush", flush_seen[disable_cycle + 1] && flush_cq_seen[disable_cycle + 1] == CQ_K
                       && flush_seen[disable_cycle + 2] && flush_cq_seen[disable_cycle + 2] == CQ_J
                       && flush_seen[disable_cycle + 3] && flush_cq_seen[disable_cycle + 3] == CQ_M,
          $sformatf("%s: flushes did not leave as CQ %0d at D+1, %0d at D+2 and %0d at D+3",
                    label, CQ_K, CQ_J, CQ_M));
    settle();
  endtask

  // Posting's flag of CQ m alone, raised for three cycles from S
  task automatic posting_flag(int offset);
    int    start = cycle + 1;
    bit    taken = offset >= 3;
    string label = $sformatf("cq_flushing of CQ %0d set from S to S+2, enable at %s", CQ_M,
                             offset_name("S", offset));

    wait_cycle(start);
    flushing_hold[CQ_M] = 1'b1;
    fork
      begin
        step(3);
        flushing_hold[CQ_M] = 1'b0;
      end
      begin
        wait_cycle(start + offset);
        enable("own_flush", CQ_M, taken, label);
      end
    join
    step();
    for (int when = start; when <= start + 3; when++) begin
      check("status", busy_seen[0][when] == (when < start + 3),
            $sformatf("%s: QUEUE_STATUS CQ busy of CQ %0d at %s is %0b", label, CQ_M,
                      offset_name("S", when - start), busy_seen[0][when]));
    end
    settle();
  endtask

  // Steady traffic on CQ k, with four writes of m among it
  // The B responses come a fixed latency after AW and W. Once m is disabled it is enabled again
  // in every cycle until that is taken, which must be two cycles after its last B handshake.
  int   traffic_m_writes = 0;
  bit   traffic_m_posting = 1'b0;
  bit   traffic_config_done = 1'b0;
  int   traffic_last_m_answer = -1;

  task automatic traffic();
    int latency = 12;
    int sent = 0;
    int middle;
    int first_taken;

    enable("traffic", CQ_K, 1'b1, "set-up");
    traffic_m_writes = 0;
    traffic_m_posting = 1'b0;
    traffic_config_done = 1'b0;
    traffic_last_m_answer = -1;
    fork
      begin
        while (sent < 200 || !traffic_config_done) begin
          m_axi_bvalid = 1'b0;
          if (answerable() != 0 && cycle >= answerable_since[answered] + latency) begin
            m_axi_bvalid = 1'b1;
            if (model_order[0] == CQ_M) traffic_last_m_answer = cycle;
          end
          write_valid = 1'b0;
          if (credits > 0 && sent < 200) begin
            write_valid = 1'b1;
            write_cq    = 7'(CQ_K);
            if (traffic_m_posting && traffic_m_writes < 4 && sent % 3 == 0) begin
              write_cq = 7'(CQ_M);
              traffic_m_writes++;
            end
            write_slot = 12'(next_slot);
            next_slot  = (next_slot + 2) % 4096;
            sent++;
          end
          step();
        end
        write_valid  = 1'b0;
        m_axi_bvalid = 1'b0;
      end
      begin
        step(40);
        middle = cycle;
        enable("traffic", CQ_M, 1'b1, $sformatf("steady traffic on CQ %0d", CQ_K));
        check("traffic", busy_seen[1][middle] && !busy_seen[0][middle],
              $sformatf("QUEUE_STATUS CQ busy in traffic on CQ %0d is %0b for it and %0b for CQ %0d",
                        CQ_K, busy_seen[1][middle], busy_seen[0][middle], CQ_M));
        traffic_m_posting = 1'b1;
        while (traffic_m_writes < 4) step();
        traffic_m_posting = 1'b0;
        step();
        configure(CQ_M, 1'b0);
        first_taken = -1;
        while (first_taken < 0) begin
          configure(CQ_M, 1'b1);
          if (cq_enabled[CQ_M]) first_taken = cycle - 1;
          if (cycle > middle + 400) $fatal(1, "enable of CQ %0d never taken", CQ_M);
        end
        check("traffic", first_taken == traffic_last_m_answer + 2,
              $sformatf("after the disable of CQ %0d its first enable taken was at %s of its last B",
                        CQ_M, offset_name("T", first_taken - traffic_last_m_answer)));
        check("traffic", busy_seen[1][first_taken],
              $sformatf("QUEUE_STATUS gave CQ %0d not busy when CQ %0d was enabled again", CQ_K,
                        CQ_M));
        traffic_config_done = 1'b1;
      end
    join
    settle();
  endtask

  // Random traffic on the watched CQs, checked against the model alone
  task automatic random_traffic(int cycles);
    int queue;
    repeat (cycles) begin
      m_axi_awready = $urandom_range(0, 3) != 0;
      m_axi_wready  = $urandom_range(0, 3) != 0;
      m_axi_bvalid  = answerable() != 0 && $urandom_range(0, 2) == 0;
      m_axi_bresp   = ($urandom_range(0, 7) == 0) ? 2'($urandom_range(1, 3)) : 2'd0;
      queue         = watched[$urandom_range(0, 2)];
      write_valid   = model_enabled[queue] && !model_faulted[queue] && credits > 0
                      && $urandom_range(0, 1) == 0;
      write_cq      = 7'(queue);
      write_slot    = 12'(next_slot);
      if (write_valid) next_slot = (next_slot + 2) % 4096;
      config_valid  = $urandom_range(0, 5) == 0;
      config_queue  = 7'(watched[$urandom_range(0, 2)]);
      config_data   = {$urandom_range(0, 3) != 0, 19'd0, 12'd15};
      flush_length  = $urandom_range(1, 4);
      step();
    end
    write_valid  = 1'b0;
    config_valid = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bresp  = 2'd0;
    settle();
    flush_length = 2;
  endtask

  // Sequence
  localparam logic [1:0] CODES [3] = '{2'd0, 2'd2, 2'd3};
  localparam string GROUPS [9] = '{"own_response", "own_write", "write_error", "other_cq",
                                   "own_flush", "status", "traffic", "random", "model"};

  initial begin
    int passed;
    int failed;
    int random_taken;
    int random_refused;

    passed = 0;
    failed = 0;
    void'($urandom(20250101));
    step(5);
    reset = 1'b0;
    step(5);

    foreach (CODES[index]) begin
      for (int offset = -3; offset <= 4; offset++) own_response(offset, CODES[index]);
    end
    own_two_writes();
    own_write_states();

    for (int offset = -2; offset <= 3; offset++) other_response(offset);
    other_writes();
    for (int offset = -1; offset <= 7; offset++) other_error(offset);
    for (int offset = 1; offset <= 6; offset++) other_disable(offset);

    for (int offset = 1; offset <= 5; offset++) own_flush(offset, 1);
    for (int offset = 1; offset <= 8; offset++) own_flush(offset, 4);
    for (int offset = 1; offset <= 7; offset++) deep_flush(offset);
    for (int offset = 0; offset <= 3; offset++) posting_flag(offset);

    traffic();
    random_taken = enables_taken;
    random_refused = enables_refused;
    random_traffic(6000);
    random_taken = enables_taken - random_taken;
    random_refused = enables_refused - random_refused;
    check("random", random_taken > 20 && random_refused > 20,
          $sformatf("random traffic made %0d enables taken and %0d refused", random_taken,
                    random_refused));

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
    if (failed != 0 || check_count.size() != $size(GROUPS)) $fatal(1, "cq enable unit test failed");
    $display("cq enable unit test passed");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "time-out");
  end

endmodule
