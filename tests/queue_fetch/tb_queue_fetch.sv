// Unit testbench of the queue and fetch group
module tb_queue_fetch;

  localparam int QP = 128;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic core_ready = 1'b0;

  always #0.5 clk = ~clk;

  // Checks
  string break_check;
  int    check_count [string];
  int    check_errors [string];
  int    cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(string name, logic ok, string message);
    logic result;
    result = (break_check == name) ? !ok : ok;
    check_count[name] = check_count.exists(name) ? check_count[name] + 1 : 1;
    if (!check_errors.exists(name)) begin
      check_errors[name] = 0;
    end
    if (!result) begin
      check_errors[name] = check_errors[name] + 1;
      if (check_errors[name] <= 5) begin
        $display("FAIL %s at cycle %0d: %s", name, cycle, message);
      end
    end
  endfunction

  // Stimulus of the control group
  logic        config_valid = 1'b0;
  logic        config_is_cq = 1'b0;
  logic [6:0]  config_queue = '0;
  logic [31:0] config_data = '0;
  logic [7:0]  arb_weight_high = 8'd2;
  logic [7:0]  arb_weight_medium = 8'd1;
  logic [7:0]  arb_weight_low = 8'd0;
  logic [9:0]  tag_limit = 10'd128;
  logic [6:0]  status_queue = '0;
  logic [63:0] context_sq_base;
  logic [63:0] context_sq_attributes;

  // Stimulus of the tags and posting group
  logic        post_request_valid = 1'b0;
  logic [6:0]  post_request_cq = '0;
  logic [6:0]  post_request_sq = '0;
  logic        post_request_release = 1'b0;
  logic        cq_write_error_valid = 1'b0;
  logic [6:0]  cq_write_error_cq = '0;
  logic [QP-1:0] cq_writes_held = '0;
  logic [QP-1:0] cq_flushing = '0;
  logic [1:0]  cq_write_busy;
  logic        entry_ready = 1'b0;
  logic [1:0]      tag_return_valid;
  logic [1:0][6:0] tag_return_sq;

  // Ports
  logic         db_valid = 1'b0;
  logic         db_ready;
  logic [63:0]  db_data = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  // Group outputs
  logic         config_refused;
  logic [QP-1:0] sq_enabled;
  logic [QP-1:0] cq_enabled;
  logic [31:0]  status_sq_config;
  logic [31:0]  status_cq_config;
  logic [4:0]   status_flags;
  logic [31:0]  status_sq_pointers;
  logic [31:0]  status_cq_pointers;
  logic         context_sq_read_valid;
  logic [6:0]   context_sq_read_queue;
  logic         invalid_doorbell;
  logic         read_error;
  logic         entry_valid;
  logic [511:0] entry_data;
  logic [6:0]   entry_sq;
  logic [6:0]   entry_cq;
  logic         entry_discard;
  logic         post_result_valid;
  logic [1:0]   post_result_action;
  logic [11:0]  post_result_slot;
  logic         post_result_phase;
  logic [11:0]  post_result_sq_head;
  logic         cq_head_event_valid;
  logic [6:0]   cq_head_event_cq;
  logic         cq_flush_valid;
  logic [6:0]   cq_flush_cq;

  // Internal wires of the group
  logic                  doorbell_write_valid;
  logic                  doorbell_write_is_cq;
  logic [6:0]            doorbell_write_queue;
  logic [11:0]           doorbell_write_value;
  logic                  fetch_advance_valid;
  logic [6:0]            fetch_advance_queue;
  logic [11:0]           fetch_advance_pointer;
  logic [3:0]            fetch_advance_count;
  logic                  head_advance_valid;
  logic [6:0]            head_advance_queue;
  logic [3:0]            head_advance_count;
  logic                  sq_fault_valid;
  logic [6:0]            sq_fault_queue;
  logic [QP-1:0]         sq_active;
  logic [QP-1:0][11:0]   sq_tail;
  logic [QP-1:0][11:0]   sq_fetch_pointer;
  logic [QP-1:0][11:0]   sq_last_slot;
  logic [QP-1:0][1:0]    sq_class;
  logic [QP-1:0][9:0]    sq_tags_held;
  logic [QP-1:0][11:0]   cq_last_slot;
  logic                  grant_valid;
  logic [6:0]            grant_queue;
  logic                  grant_done_valid;
  logic [6:0]            grant_done_queue;
  logic                  search_enable;
  logic [9:0]            free_tags;
  logic [7:0]            buffer_free;
  logic [7:0]            grant_entries;
  logic                  grant_coming;
  logic                  grant_coming_io;
  logic                  assemble_valid;
  logic [511:0]          assemble_data;
  logic [6:0]            oldest_sq;
  logic [6:0]            oldest_cq;
  logic                  entry_taken;

  // Every unit gets the one reset; the block below is the group's instantiation inside nqe
  localparam int QUEUE_PAIRS = QP;

  logic [15:0] core_reset;
  logic        scan_en = 1'b0;

  assign core_reset = {16{reset}};

  // Queue and fetch
  nqe_doorbell #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_doorbell (
    .clk                  (clk),
    .reset                (core_reset[0]),
    .core_ready           (core_ready),
    .db_valid             (db_valid),
    .db_ready             (db_ready),
    .db_data              (db_data),
    .sq_enabled           (sq_enabled),
    .cq_enabled           (cq_enabled),
    .sq_last_slot         (sq_last_slot),
    .cq_last_slot         (cq_last_slot),
    .config_valid         (config_valid),
    .config_is_cq         (config_is_cq),
    .config_queue         (config_queue),
    .config_data          (config_data),
    .doorbell_write_valid (doorbell_write_valid),
    .doorbell_write_is_cq (doorbell_write_is_cq),
    .doorbell_write_queue (doorbell_write_queue),
    .doorbell_write_value (doorbell_write_value),
    .invalid_doorbell     (invalid_doorbell)
  );

  nqe_queue_pointers #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_queue_pointers (
    .clk                   (clk),
    .reset                 (core_reset[1]),
    .scan_en               (scan_en),
    .config_valid          (config_valid),
    .config_is_cq          (config_is_cq),
    .config_queue          (config_queue),
    .config_data           (config_data),
    .config_refused        (config_refused),
    .doorbell_write_valid  (doorbell_write_valid),
    .doorbell_write_is_cq  (doorbell_write_is_cq),
    .doorbell_write_queue  (doorbell_write_queue),
    .doorbell_write_value  (doorbell_write_value),
    .fetch_advance_valid   (fetch_advance_valid),
    .fetch_advance_queue   (fetch_advance_queue),
    .fetch_advance_pointer (fetch_advance_pointer),
    .fetch_advance_count   (fetch_advance_count),
    .head_advance_valid    (head_advance_valid),
    .head_advance_queue    (head_advance_queue),
    .head_advance_count    (head_advance_count),
    .sq_fault_valid        (sq_fault_valid),
    .sq_fault_queue        (sq_fault_queue),
    .tag_return_valid      (tag_return_valid),
    .tag_return_sq         (tag_return_sq),
    .post_request_valid    (post_request_valid),
    .post_request_cq       (post_request_cq),
    .post_request_sq       (post_request_sq),
    .post_request_release  (post_request_release),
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

  nqe_arbiter #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_arbiter (
    .clk               (clk),
    .reset             (core_reset[2]),
    .search_enable     (search_enable),
    .sq_active         (sq_active),
    .sq_tail           (sq_tail),
    .sq_fetch_pointer  (sq_fetch_pointer),
    .sq_class          (sq_class),
    .sq_tags_held      (sq_tags_held),
    .tag_limit         (tag_limit),
    .free_tags         (free_tags),
    .buffer_free       (buffer_free),
    .grant_entries     (grant_entries),
    .arb_weight_high   (arb_weight_high),
    .arb_weight_medium (arb_weight_medium),
    .arb_weight_low    (arb_weight_low),
    .grant_done_valid  (grant_done_valid),
    .grant_done_queue  (grant_done_queue),
    .grant_valid       (grant_valid),
    .grant_queue       (grant_queue),
    .grant_coming      (grant_coming),
    .grant_coming_io   (grant_coming_io)
  );

  nqe_fetch #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_fetch (
    .clk                   (clk),
    .reset                 (core_reset[3]),
    .scan_en               (scan_en),
    .core_ready            (core_ready),
    .grant_valid           (grant_valid),
    .grant_queue           (grant_queue),
    .grant_done_valid      (grant_done_valid),
    .grant_done_queue      (grant_done_queue),
    .search_enable         (search_enable),
    .free_tags             (free_tags),
    .buffer_free           (buffer_free),
    .grant_entries         (grant_entries),
    .grant_coming          (grant_coming),
    .grant_coming_io       (grant_coming_io),
    .sq_active             (sq_active),
    .sq_tail               (sq_tail),
    .sq_fetch_pointer      (sq_fetch_pointer),
    .sq_last_slot          (sq_last_slot),
    .sq_tags_held          (sq_tags_held),
    .tag_limit             (tag_limit),
    .tag_return_valid      (tag_return_valid),
    .context_sq_read_valid (context_sq_read_valid),
    .context_sq_read_queue (context_sq_read_queue),
    .context_sq_base       (context_sq_base),
    .context_sq_attributes (context_sq_attributes),
    .fetch_advance_valid   (fetch_advance_valid),
    .fetch_advance_queue   (fetch_advance_queue),
    .fetch_advance_pointer (fetch_advance_pointer),
    .fetch_advance_count   (fetch_advance_count),
    .head_advance_valid    (head_advance_valid),
    .head_advance_queue    (head_advance_queue),
    .head_advance_count    (head_advance_count),
    .sq_fault_valid        (sq_fault_valid),
    .sq_fault_queue        (sq_fault_queue),
    .read_error            (read_error),
    .m_axi_arvalid         (m_axi_arvalid),
    .m_axi_arready         (m_axi_arready),
    .m_axi_araddr          (m_axi_araddr),
    .m_axi_arlen           (m_axi_arlen),
    .m_axi_rvalid          (m_axi_rvalid),
    .m_axi_rready          (m_axi_rready),
    .m_axi_rdata           (m_axi_rdata),
    .m_axi_rresp           (m_axi_rresp),
    .m_axi_rlast           (m_axi_rlast),
    .assemble_valid        (assemble_valid),
    .assemble_data         (assemble_data),
    .oldest_sq             (oldest_sq),
    .oldest_cq             (oldest_cq),
    .entry_taken           (entry_taken)
  );

  nqe_fetch_buffer #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_fetch_buffer (
    .clk            (clk),
    .reset          (core_reset[4]),
    .scan_en        (scan_en),
    .assemble_valid (assemble_valid),
    .assemble_data  (assemble_data),
    .oldest_sq      (oldest_sq),
    .oldest_cq      (oldest_cq),
    .entry_taken    (entry_taken),
    .sq_active      (sq_active),
    .entry_valid    (entry_valid),
    .entry_ready    (entry_ready),
    .entry_data     (entry_data),
    .entry_sq       (entry_sq),
    .entry_cq       (entry_cq),
    .entry_discard  (entry_discard)
  );

  // Busy query of the write unit, for the configured queue and the status queue
  assign cq_write_busy = {cq_writes_held[status_queue], cq_writes_held[config_queue]};

  // Cold context read, one cycle
  function automatic logic [63:0] sq_base_of(int queue);
    return 64'h0000_0001_0000_0000 + 64'(queue) * 64'h0010_0000;
  endfunction

  function automatic logic [6:0] cq_of(int queue);
    return 7'((queue % 5) + 20);
  endfunction

  always @(posedge clk) begin
    if (context_sq_read_valid) begin
      context_sq_base       <= sq_base_of(int'(context_sq_read_queue));
      context_sq_attributes <= {57'd0, cq_of(int'(context_sq_read_queue))};
    end
    else begin
      context_sq_base       <= 'x;
      context_sq_attributes <= 'x;
    end
  end

  // Host memory
  function automatic logic [255:0] beat_at(logic [63:0] address);
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) begin
      beat[32*word +: 32] = address[31:0] ^ {address[47:32], 16'h0} ^ 32'(word);
    end
    return beat;
  endfunction

  typedef struct {
    logic [63:0] address;
    int          beats;
    int          ready_cycle;
    logic        error;
  } read_t;

  read_t reads[$];
  int    host_latency = 20;
  int    host_latency_spread = 0;
  int    error_beat = 1;
  logic  ar_log_on = 1'b0;
  int    ar_log[$];
  int    arready_percent = 100;
  int    error_sq = -1;
  int    error_burst = 0;
  int    bursts_of_sq [QP];
  int    beat_number = 0;
  logic  read_started = 1'b0;

  initial m_axi_arready = 1'b0;
  initial m_axi_rvalid = 1'b0;

  // Expected fetch index per SQ, to check each read address
  int ar_index [QP];
  int sq_size [QP];

  always @(negedge clk) begin
    m_axi_arready <= ($urandom_range(99) < arready_percent);
  end

  always @(posedge clk) begin
    if (m_axi_arvalid && m_axi_arready) begin
      read_t     request;
      int        queue;
      int        entries;
      logic [63:0] offset;
      queue   = int'((m_axi_araddr - 64'h0000_0001_0000_0000) >> 20);
      offset  = m_axi_araddr - sq_base_of(queue);
      entries = (int'(m_axi_arlen) + 1) / 2;
      check("read_address", m_axi_arlen[0] && m_axi_arlen <= 8'd15,
            $sformatf("arlen %0d", m_axi_arlen));
      check("read_address", int'(m_axi_araddr[11:0]) + 32 * (int'(m_axi_arlen) + 1) <= 4096,
            $sformatf("burst at %h crosses 4 KB", m_axi_araddr));
      check("read_address", queue < QP && offset == 64'(ar_index[queue] * 64),
            $sformatf("SQ %0d read at index %0d, expected %0d", queue, offset / 64, ar_index[queue]));
      check("read_address", ar_index[queue] + entries <= sq_size[queue],
            $sformatf("SQ %0d burst passes the end of the queue", queue));
      ar_index[queue] = (ar_index[queue] + entries) % sq_size[queue];
      request.address     = m_axi_araddr;
      request.beats       = int'(m_axi_arlen) + 1;
      request.ready_cycle = cycle + host_latency
                            + ((host_latency_spread != 0) ? int'($urandom_range(host_latency_spread)) : 0);
      if (ar_log_on) ar_log.push_back(queue);
      request.error       = (queue == error_sq) && (bursts_of_sq[queue] == error_burst);
      bursts_of_sq[queue] = bursts_of_sq[queue] + 1;
      reads.push_back(request);
    end
  end

  always @(posedge clk) begin
    if (m_axi_rvalid && m_axi_rready) begin
      beat_number = beat_number + 1;
      if (beat_number == reads[0].beats) begin
        void'(reads.pop_front());
        beat_number = 0;
      end
    end
  end

  always @(negedge clk) begin
    if (reads.size() != 0 && reads[0].ready_cycle <= cycle) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rdata  <= beat_at(reads[0].address + 64'(32 * beat_number));
      m_axi_rresp  <= (reads[0].error && beat_number == error_beat) ? 2'b10 : 2'b00;
      m_axi_rlast  <= beat_number == reads[0].beats - 1;
    end
    else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rdata  <= 'x;
      m_axi_rresp  <= 'x;
      m_axi_rlast  <= 'x;
    end
  end

  // Validation stand-in: checks every entry and returns its reservation
  int   entry_index [QP];
  int   received [QP];
  int   discarded [QP];
  int   ready_percent = 80;
  logic hold_tags = 1'b0;
  int   tag_returns[$];

  // With take_alternate set, validation takes an entry every second cycle, the block's command rate
  logic take_alternate = 1'b0;
  int   entries_taken = 0;

  always @(negedge clk) begin
    if (take_alternate) entry_ready <= core_ready && !entry_ready;
    else entry_ready <= core_ready && ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (entry_valid && entry_ready) entries_taken = entries_taken + 1;
  end

  always @(posedge clk) begin
    if (entry_valid && entry_ready) begin
      int          queue;
      logic [63:0] address;
      queue   = int'(entry_sq);
      address = sq_base_of(queue) + 64'(entry_index[queue] * 64);
      check("entry_data", entry_cq == cq_of(queue),
            $sformatf("SQ %0d entry has CQ %0d", queue, entry_cq));
      if (entry_discard) begin
        discarded[queue] = discarded[queue] + 1;
      end
      else begin
        check("entry_data", entry_data == {beat_at(address + 64'd32), beat_at(address)},
              $sformatf("SQ %0d entry %0d has the wrong data", queue, entry_index[queue]));
      end
      received[queue]    = received[queue] + 1;
      entry_index[queue] = (entry_index[queue] + 1) % sq_size[queue];
      tag_returns.push_back(queue);
    end
  end

  always @(negedge clk) begin
    tag_return_valid <= '0;
    tag_return_sq    <= '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (!hold_tags && tag_returns.size() != 0 && $urandom_range(3) != 0) begin
        tag_return_valid[lane] <= 1'b1;
        tag_return_sq[lane]    <= 7'(tag_returns.pop_front());
      end
    end
  end

  // Grants by class
  int grants_of_class [5];
  int admin_grant_cycle = -1;

  always @(posedge clk) begin
    if (grant_valid) begin
      if (grant_queue == 7'd0) begin
        grants_of_class[4] = grants_of_class[4] + 1;
        if (admin_grant_cycle < 0) begin
          admin_grant_cycle = cycle;
        end
      end
      else begin
        grants_of_class[sq_class[grant_queue]] = grants_of_class[sq_class[grant_queue]] + 1;
      end
    end
  end

  // Grants and the bursts that fetch applies for them
  int grants_made = 0;
  int grants_applied = 0;

  always @(posedge clk) begin
    if (grant_valid) grants_made = grants_made + 1;
    if (fetch_advance_valid) grants_applied = grants_applied + 1;
  end

  // Every SQ head stays a slot of its queue
  always @(posedge clk) begin
    if (!reset) begin
      for (int queue = 0; queue <= 10; queue++) begin
        if (sq_enabled[queue]) begin
          check("head_wrap", u_queue_pointers.sq_head[queue] <= sq_last_slot[queue],
                $sformatf("SQ %0d head %0d past its last slot %0d", queue,
                          u_queue_pointers.sq_head[queue], sq_last_slot[queue]));
        end
      end
    end
  end

  // Pulses
  int invalid_doorbells = 0;
  int read_errors = 0;
  int refusals = 0;
  int head_events [QP];
  int flushes [QP];

  always @(posedge clk) begin
    if (invalid_doorbell) invalid_doorbells = invalid_doorbells + 1;
    if (read_error) read_errors = read_errors + 1;
    if (config_refused) refusals = refusals + 1;
    if (cq_head_event_valid) head_events[cq_head_event_cq] = head_events[cq_head_event_cq] + 1;
    if (cq_flush_valid) flushes[cq_flush_cq] = flushes[cq_flush_cq] + 1;
  end

  // Drivers
  task automatic configure(logic is_cq, int queue, int size, int class_number, logic enable);
    @(negedge clk);
    config_valid = 1'b1;
    config_is_cq = is_cq;
    config_queue = 7'(queue);
    config_data  = {enable, 17'd0, 2'(class_number), 12'(size - 1)};
    @(negedge clk);
    config_valid = 1'b0;
    if (!is_cq && enable) begin
      sq_size[queue]     = size;
      ar_index[queue]    = 0;
      entry_index[queue] = 0;
    end
  endtask

  task automatic doorbell(int offset, int value);
    @(negedge clk);
    while (!db_ready) @(negedge clk);
    db_valid = 1'b1;
    db_data  = {32'(offset), 32'(value)};
    @(negedge clk);
    db_valid = 1'b0;
  endtask

  int sq_host_tail [QP];
  int submitted [QP];

  task automatic submit(int queue, int entries);
    sq_host_tail[queue] = (sq_host_tail[queue] + entries) % sq_size[queue];
    submitted[queue]    = submitted[queue] + entries;
    doorbell(8 * queue, sq_host_tail[queue]);
  endtask

  task automatic read_status(int queue);
    @(negedge clk);
    status_queue = 7'(queue);
    @(negedge clk);
  endtask

  // Posting requests and their results
  typedef struct {
    logic [1:0]  action;
    logic [11:0] slot;
    logic        phase;
  } result_t;

  result_t expected_results[$];

  always @(posedge clk) begin
    if (post_result_valid) begin
      result_t expected;
      if (expected_results.size() == 0) begin
        check("cq_update", 1'b0, "unexpected posting result");
      end
      else begin
        expected = expected_results.pop_front();
        check("cq_update", post_result_action == expected.action
                           && (expected.action != 2'd0
                               || (post_result_slot == expected.slot
                                   && post_result_phase == expected.phase)),
              $sformatf("action %0d slot %0d phase %0d, expected %0d %0d %0d",
                        post_result_action, post_result_slot, post_result_phase,
                        expected.action, expected.slot, expected.phase));
        check("cq_update", post_result_sq_head == 12'd0, "SQ head of an idle SQ");
      end
    end
  end

  task automatic expect_result(int action, int slot, int phase);
    result_t expected;
    expected.action = 2'(action);
    expected.slot   = 12'(slot);
    expected.phase  = 1'(phase);
    expected_results.push_back(expected);
  endtask

  // Drive one request in the current cycle, starting at a negative edge
  task automatic request(int cq, logic is_release);
    post_request_valid   = 1'b1;
    post_request_cq      = 7'(cq);
    post_request_sq      = 7'd0;
    post_request_release = is_release;
    @(negedge clk);
    post_request_valid   = 1'b0;
    post_request_release = 1'b0;
  endtask

  // Tests
  task automatic test_cq_update();
    int post_cycles[$];
    int refusals_before;
    configure(1'b1, 3, 4, 0, 1'b1);
    configure(1'b1, 4, 8, 0, 1'b1);

    // Back to back, with a head doorbell applied in the cycle of the fourth update
    expect_result(0, 0, 1);
    expect_result(0, 1, 1);
    expect_result(0, 2, 1);
    expect_result(0, 3, 1);
    expect_result(0, 0, 0);
    expect_result(2'd1, 0, 0);
    expect_result(2'd1, 0, 0);
    expect_result(0, 0, 1);
    @(negedge clk);
    request(3, 1'b0);
    request(3, 1'b0);
    db_valid = 1'b1;
    db_data  = {32'(8 * 3 + 4), 32'd2};
    request(3, 1'b0);
    db_valid = 1'b0;
    request(3, 1'b0);
    request(3, 1'b0);
    request(3, 1'b0);
    request(3, 1'b0);
    request(4, 1'b0);
    repeat (4) @(negedge clk);
    check("cq_update", expected_results.size() == 0, "results missing");
    check("cq_update", head_events[3] == 1, "no head event");

    // Release with a head doorbell of the previous cycle
    expect_result(0, 1, 0);
    expect_result(0, 2, 0);
    expect_result(0, 3, 0);
    expect_result(2'd1, 0, 0);
    db_valid = 1'b1;
    db_data  = {32'(8 * 3 + 4), 32'd1};
    @(negedge clk);
    db_valid = 1'b0;
    @(negedge clk);
    request(3, 1'b1);
    request(3, 1'b1);
    request(3, 1'b0);
    request(3, 1'b0);
    repeat (4) @(negedge clk);
    check("cq_update", expected_results.size() == 0, "results missing");

    // Disable flushes, then drops
    configure(1'b1, 3, 4, 0, 1'b0);
    repeat (3) @(negedge clk);
    check("cq_update", flushes[3] == 1, "no flush after disable");
    expect_result(2'd2, 0, 0);
    request(3, 1'b0);
    repeat (3) @(negedge clk);

    // Write error faults and flushes
    cq_write_error_valid = 1'b1;
    cq_write_error_cq    = 7'd4;
    @(negedge clk);
    cq_write_error_valid = 1'b0;
    expect_result(2'd2, 0, 0);
    request(4, 1'b0);
    repeat (3) @(negedge clk);
    check("cq_update", flushes[4] == 1, "no flush after write error");
    read_status(4);
    check("cq_update", status_flags[3], "CQ not faulted");

    // Enable refused while a write of the CQ itself is held
    cq_writes_held[3] = 1'b1;
    read_status(3);
    check("refusal", status_flags[1], "CQ 3 not busy with its write held");
    refusals_before = refusals;
    configure(1'b1, 3, 4, 0, 1'b1);
    cq_writes_held[3] = 1'b0;
    @(negedge clk);
    check("refusal", refusals == refusals_before + 1 && !cq_enabled[3],
          "CQ enable not refused with its write held");

    // Enable refused while posting still empties the park list
    cq_flushing[3] = 1'b1;
    read_status(3);
    check("refusal", status_flags[1], "CQ 3 not busy while flushing");
    refusals_before = refusals;
    configure(1'b1, 3, 4, 0, 1'b1);
    cq_flushing[3] = 1'b0;
    @(negedge clk);
    check("refusal", refusals == refusals_before + 1 && !cq_enabled[3],
          "CQ enable not refused while flushing");

    // A write or flush of another CQ counts for that CQ alone
    cq_writes_held[4] = 1'b1;
    cq_flushing[4]    = 1'b1;
    read_status(3);
    check("refusal", !status_flags[1], "CQ 3 busy with CQ 4 writing and flushing");
    refusals_before = refusals;
    configure(1'b1, 3, 4, 0, 1'b1);
    cq_writes_held[4] = 1'b0;
    cq_flushing[4]    = 1'b0;
    read_status(3);
    check("refusal", refusals == refusals_before && cq_enabled[3]
                     && status_cq_pointers == 32'h8000_0000,
          "CQ enable after refusal");
    check("cq_update", expected_results.size() == 0, "results missing");
  endtask

  task automatic test_invalid_doorbells();
    int invalid_before;
    invalid_before = invalid_doorbells;
    doorbell(8 * 40, 1);
    doorbell(8 * 2 + 1, 1);
    doorbell(8 * QP, 0);
    configure(1'b0, 2, 100, 1, 1'b1);
    doorbell(8 * 2, 100);
    doorbell(8 * 2, 99);
    doorbell(8 * 2, 0);
    repeat (4) @(negedge clk);
    check("invalid_doorbell", invalid_doorbells - invalid_before == 4,
          $sformatf("%0d invalid doorbells, expected 4", invalid_doorbells - invalid_before));
    read_status(2);
    check("invalid_doorbell", status_sq_pointers[11:0] == 12'd0, "SQ tail moved");
    configure(1'b0, 2, 100, 1, 1'b0);
  endtask

  task automatic set_up_queues();
    configure(1'b0, 0, 16, 0, 1'b1);
    configure(1'b0, 1, 64, 0, 1'b1);
    for (int queue = 2; queue <= 4; queue++) configure(1'b0, queue, 100, 1, 1'b1);
    for (int queue = 5; queue <= 7; queue++) configure(1'b0, queue, 4096, 2, 1'b1);
    for (int queue = 8; queue <= 10; queue++) configure(1'b0, queue, 37, 3, 1'b1);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      logic idle;
      idle = reads.size() == 0 && !entry_valid && tag_returns.size() == 0;
      for (int queue = 0; queue < QP; queue++) begin
        idle = idle && received[queue] == submitted[queue];
      end
      if (idle) break;
      @(negedge clk);
      waited = waited + 1;
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic test_fetch();
    int grants_total;
    int ratio_high;
    int ratio_medium;
    int ratio_low;
    int admin_doorbell_cycle;

    // Weighted classes backlogged; the host returns reads after 200 cycles
    host_latency    = 200;
    arready_percent = 60;
    for (int queue = 2; queue <= 10; queue++) begin
      submit(queue, (queue <= 4) ? 99 : (queue <= 7 ? 800 : 36));
    end
    for (int class_number = 0; class_number < 5; class_number++) grants_of_class[class_number] = 0;
    repeat (400) @(negedge clk);
    ratio_high   = grants_of_class[1];
    ratio_medium = grants_of_class[2];
    ratio_low    = grants_of_class[3];
    grants_total = ratio_high + ratio_medium + ratio_low;
    $display("weighted grants in 400 cycles: high %0d medium %0d low %0d", ratio_high,
             ratio_medium, ratio_low);
    check("arbitration", grants_total > 30
          && ratio_high * 2 >= ratio_medium * 3 - 6 && ratio_high * 2 <= ratio_medium * 3 + 6
          && ratio_medium >= ratio_low * 2 - 4 && ratio_medium <= ratio_low * 2 + 4,
          "weighted round-robin off its 3:2:1 weights");

    // Admin goes first
    admin_grant_cycle = -1;
    admin_doorbell_cycle = cycle;
    submit(0, 5);
    submit(1, 40);
    repeat (30) @(negedge clk);
    check("arbitration", admin_grant_cycle >= 0 && admin_grant_cycle - admin_doorbell_cycle < 14,
          $sformatf("admin granted %0d cycles after its doorbell",
                    admin_grant_cycle - admin_doorbell_cycle));

    // Drain with a short host latency and some wraps
    host_latency = 6;
    arready_percent = 100;
    wait_idle(40000);
    for (int queue = 0; queue <= 10; queue++) begin
      submit(queue, sq_size[queue] - 1);
    end
    wait_idle(40000);
  endtask

  task automatic test_read_error();
    int refusals_before;
    // Second burst of SQ 9 returns SLVERR
    error_sq    = 9;
    error_burst = bursts_of_sq[9] + 1;
    discarded[9] = 0;
    submit(9, 20);
    wait_idle(4000);
    read_status(9);
    check("read_error", read_errors == 1, $sformatf("%0d read errors", read_errors));
    check("read_error", status_flags[2], "SQ not faulted");
    check("read_error", discarded[9] >= 1 && discarded[9] < 20,
          $sformatf("%0d entries discarded", discarded[9]));
    submit(8, 10);
    wait_idle(4000);
    check("read_error", discarded[8] == 0, "another SQ lost entries");

    // Disable clears the fault; enabling is refused while tags are held
    hold_tags = 1'b1;
    submit(8, 10);
    repeat (100) @(negedge clk);
    refusals_before = refusals;
    configure(1'b0, 8, 37, 3, 1'b0);
    configure(1'b0, 8, 37, 3, 1'b1);
    @(negedge clk);
    check("refusal", refusals == refusals_before + 1 && !sq_enabled[8], "SQ enable not refused");
    hold_tags = 1'b0;
    wait_idle(4000);
    refusals_before = refusals;
    configure(1'b0, 8, 37, 3, 1'b1);
    configure(1'b0, 9, 37, 3, 1'b0);
    configure(1'b0, 9, 37, 3, 1'b1);
    for (int queue = 8; queue <= 9; queue++) begin
      sq_host_tail[queue] = 0;
      submitted[queue]    = 0;
      received[queue]     = 0;
      discarded[queue]    = 0;
    end
    read_status(9);
    check("refusal", refusals == refusals_before && sq_enabled[8] && sq_enabled[9] && !status_flags[2],
          "SQ enable after refusal");
    submit(9, 12);
    wait_idle(4000);
    check("read_error", discarded[9] == 0 && received[9] == 12, "SQ 9 after re-enable");
  endtask


  // Weighted round-robin while the buffer and the tags run out: one class after another in the
  // order high, medium, low (each weight 1), the queues of a class in turn, and no grant that
  // fetches nothing
  function automatic int class_of_queue(int queue);
    return (queue - 3) / 2;
  endfunction

  task automatic check_turns(string phase, int count);
    int checked;
    checked = 0;
    for (int index = 1; index < ar_log.size() && index < count; index++) begin
      int previous;
      int current;
      previous = ar_log[index - 1];
      current  = ar_log[index];
      checked++;
      check("grant_turns", class_of_queue(current) == (class_of_queue(previous) + 1) % 3,
            $sformatf("%s: read %0d of SQ %0d (class %0d) after SQ %0d (class %0d)", phase, index,
                      current, class_of_queue(current), previous, class_of_queue(previous)));
      if (index >= 3) begin
        check("grant_turns", current != ar_log[index - 3],
              $sformatf("%s: read %0d of SQ %0d, and its class's read before was SQ %0d too",
                        phase, index, current, ar_log[index - 3]));
      end
    end
    check("grant_turns", checked == count - 1,
          $sformatf("%s: %0d reads, expected at least %0d", phase, ar_log.size(), count));
  endtask

  task automatic test_grant_turns();
    int made_before;
    int applied_before;
    wait_idle(4000);
    for (int queue = 0; queue <= 10; queue++) begin
      if (sq_enabled[queue]) configure(1'b0, queue, sq_size[queue], 0, 1'b0);
    end
    arb_weight_high     = 8'd0;
    arb_weight_medium   = 8'd0;
    arb_weight_low      = 8'd0;
    tag_limit           = 10'd0;
    host_latency        = 150;
    host_latency_spread = 100;
    arready_percent     = 100;
    for (int queue = 3; queue <= 8; queue++) begin
      configure(1'b0, queue, 1024, 1 + class_of_queue(queue), 1'b1);
      sq_host_tail[queue] = 0;
      submitted[queue]    = 0;
      received[queue]     = 0;
      discarded[queue]    = 0;
    end
    for (int queue = 3; queue <= 8; queue++) submit(queue, 100);

    // The buffer fills: 600 entries against 128 places, reads answered 150 to 250 cycles on
    made_before    = grants_made;
    applied_before = grants_applied;
    ar_log.delete();
    ar_log_on = 1'b1;
    @(negedge clk);
    tag_limit = 10'd128;
    wait_idle(40000);
    ar_log_on = 1'b0;
    $display("grant turns, buffer: %0d reads, %0d grants, %0d applied", ar_log.size(),
             grants_made - made_before, grants_applied - applied_before);
    check_turns("buffer", 60);
    check("grant_turns", grants_made - made_before == grants_applied - applied_before,
          $sformatf("buffer: %0d grants and %0d bursts", grants_made - made_before,
                    grants_applied - applied_before));

    // The tags run out: none comes back until 496 are held and the admin reserve is reached
    made_before    = grants_made;
    applied_before = grants_applied;
    ar_log.delete();
    hold_tags = 1'b1;
    tag_limit = 10'd0;
    for (int queue = 3; queue <= 8; queue++) submit(queue, 100);
    ar_log_on = 1'b1;
    @(negedge clk);
    tag_limit = 10'd128;
    repeat (4000) @(negedge clk);
    ar_log_on = 1'b0;
    check("grant_turns", free_tags == 10'd16,
          $sformatf("tags: %0d free with none returned, expected the 16 of the admin reserve",
                    free_tags));
    $display("grant turns, tags: %0d reads, %0d grants, %0d applied", ar_log.size(),
             grants_made - made_before, grants_applied - applied_before);
    check_turns("tags", 48);
    check("grant_turns", grants_made - made_before == grants_applied - applied_before,
          $sformatf("tags: %0d grants and %0d bursts", grants_made - made_before,
                    grants_applied - applied_before));
    hold_tags = 1'b0;
    wait_idle(40000);
    host_latency_spread = 0;
    for (int queue = 3; queue <= 8; queue++) begin
      check("grant_turns", received[queue] == 200 && discarded[queue] == 0,
            $sformatf("SQ %0d received %0d of 200, %0d discarded", queue, received[queue],
                      discarded[queue]));
    end
  endtask

  // SQ head after a read error: bursts issued behind the failing one advance the head past the
  // end of the queue unless their sum wraps
  task automatic test_head_wrap();
    configure(1'b0, 1, 17, 0, 1'b1);
    sq_host_tail[1] = 0;
    submitted[1]    = 0;
    received[1]     = 0;
    discarded[1]    = 0;
    host_latency    = 6;
    submit(1, 10);
    wait_idle(4000);
    read_status(1);
    check("head_wrap", status_sq_pointers[27:16] == 12'd10 && status_sq_pointers[11:0] == 12'd10,
          $sformatf("SQ 1 head %0d tail %0d, expected 10 and 10", status_sq_pointers[27:16],
                    status_sq_pointers[11:0]));

    // Entries 10 to 14 in one burst, then 15 and 16 and 0 to 7 in two more, all issued before
    // the first returns; the first burst fails on its fifth beat, the first of entry 12
    host_latency = 120;
    error_sq     = 1;
    error_burst  = bursts_of_sq[1];
    error_beat   = 4;
    submit(1, 5);
    repeat (12) @(negedge clk);
    check("head_wrap", bursts_of_sq[1] == error_burst + 1, "first burst of SQ 1 not issued");
    submit(1, 10);
    wait_idle(4000);
    read_status(1);
    check("head_wrap", status_flags[2], "SQ 1 not faulted");
    check("head_wrap", bursts_of_sq[1] == error_burst + 3,
          $sformatf("SQ 1 read in %0d bursts, expected 3", bursts_of_sq[1] - error_burst));
    check("head_wrap", status_sq_pointers[27:16] == 12'd3,
          $sformatf("SQ 1 head %0d, expected 3 (10 and the clean bursts of 2 and 8, wrapped at 17)",
                    status_sq_pointers[27:16]));
    check("head_wrap", received[1] - discarded[1] == 12,
          $sformatf("%0d entries of SQ 1 went on, expected 12 (10 before, then 10 and 11)",
                    received[1] - discarded[1]));
    error_sq   = -1;
    error_beat = 1;
    configure(1'b0, 1, 17, 0, 1'b0);
    check("head_wrap", free_tags == 10'd512 && buffer_free == 8'd128,
          $sformatf("free tags %0d, buffer %0d", free_tags, buffer_free));
  endtask

  // Command rate with one-entry bursts: SQs 1 to 16 of class high, each given one new entry as soon
  // as its previous one is fetched, reads answered 240 cycles after the address. The buffer's 128
  // entries cover the read latency only if every free entry is granted, so fetch must keep one
  // entry every two cycles, the rate at which validation takes them.
  task automatic test_fetch_rate();
    int made_before;
    int applied_before;
    int taken_before;
    int next_queue;
    wait_idle(4000);
    for (int queue = 0; queue <= 10; queue++) begin
      if (sq_enabled[queue]) configure(1'b0, queue, sq_size[queue], 0, 1'b0);
    end
    arb_weight_high     = 8'd0;
    arb_weight_medium   = 8'd0;
    arb_weight_low      = 8'd0;
    tag_limit           = 10'd128;
    // +rate_latency=N measures at another read latency; the check below stays that of 240 cycles
    if (!$value$plusargs("rate_latency=%d", host_latency)) host_latency = 240;
    host_latency_spread = 0;
    arready_percent     = 100;
    take_alternate      = 1'b1;
    for (int queue = 1; queue <= 16; queue++) begin
      configure(1'b0, queue, 4096, 1, 1'b1);
      sq_host_tail[queue] = 0;
      submitted[queue]    = 0;
      received[queue]     = 0;
      discarded[queue]    = 0;
    end
    made_before    = grants_made;
    applied_before = grants_applied;
    next_queue     = 1;

    // One doorbell a cycle at most, to the next SQ in turn whose entries are all fetched and whose
    // last doorbell has reached its tail
    for (int step = 0; step < 5500; step++) begin
      if (step == 1500) taken_before = entries_taken;
      db_valid = 1'b0;
      for (int offset = 0; offset < 16; offset++) begin
        int queue;
        queue = 1 + (next_queue - 1 + offset) % 16;
        if (!db_valid && db_ready && int'(sq_tail[queue]) == sq_host_tail[queue]
            && sq_fetch_pointer[queue] == sq_tail[queue]) begin
          sq_host_tail[queue] = (sq_host_tail[queue] + 1) % sq_size[queue];
          submitted[queue]    = submitted[queue] + 1;
          db_valid            = 1'b1;
          db_data             = {32'(8 * queue), 32'(sq_host_tail[queue])};
          next_queue          = 1 + queue % 16;
        end
      end
      @(negedge clk);
    end
    db_valid = 1'b0;
    $display("fetch rate: %0d entries taken in 4000 cycles with reads answered after %0d cycles",
             entries_taken - taken_before, host_latency);
    check("fetch_rate", entries_taken - taken_before >= 1960,
          $sformatf("%0d entries taken in 4000 cycles, expected at least 1960 (0.49 a cycle)",
                    entries_taken - taken_before));
    wait_idle(40000);
    check("fetch_rate", grants_made - made_before == grants_applied - applied_before,
          $sformatf("%0d grants and %0d bursts", grants_made - made_before,
                    grants_applied - applied_before));
    for (int queue = 1; queue <= 16; queue++) begin
      check("fetch_rate", received[queue] == submitted[queue] && discarded[queue] == 0,
            $sformatf("SQ %0d received %0d of %0d, %0d discarded", queue, received[queue],
                      submitted[queue], discarded[queue]));
      configure(1'b0, queue, 4096, 1, 1'b0);
    end
    take_alternate = 1'b0;
    check("fetch_rate", free_tags == 10'd512 && buffer_free == 8'd128,
          $sformatf("free tags %0d, buffer %0d", free_tags, buffer_free));
  endtask

  task automatic final_checks();
    for (int queue = 0; queue <= 10; queue++) begin
      read_status(queue);
      if (sq_enabled[queue]) begin
        check("completion", received[queue] == submitted[queue],
              $sformatf("SQ %0d received %0d of %0d", queue, received[queue], submitted[queue]));
        check("completion", status_sq_pointers[27:16] == status_sq_pointers[11:0],
              $sformatf("SQ %0d head %0d tail %0d", queue, status_sq_pointers[27:16],
                        status_sq_pointers[11:0]));
      end
      check("completion", !status_flags[0], $sformatf("SQ %0d still holds tags", queue));
    end
    check("completion", free_tags == 10'd512 && buffer_free == 8'd128,
          $sformatf("free tags %0d, buffer %0d", free_tags, buffer_free));
  endtask

  initial begin
    int passed;
    int failed;
    if (!$value$plusargs("break=%s", break_check)) break_check = "";
    repeat (10) @(negedge clk);
    reset = 1'b0;
    repeat (5) @(negedge clk);
    check("reset", !db_ready && !m_axi_rready && !m_axi_arvalid, "ready before the core");
    core_ready = 1'b1;
    repeat (3) @(negedge clk);
    check("reset", db_ready && m_axi_rready, "not ready after the core");

    test_cq_update();
    test_invalid_doorbells();
    set_up_queues();
    test_fetch();
    test_read_error();
    final_checks();
    test_grant_turns();
    test_head_wrap();
    test_fetch_rate();

    passed = 0;
    failed = 0;
    foreach (check_count[name]) begin
      $display("check %-18s %6d evaluated, %0d failed", name, check_count[name], check_errors[name]);
      if (check_errors[name] == 0) passed++;
      else failed++;
    end
    if (check_count.size() != 12) begin
      $display("FAIL %0d of 12 checks ran", check_count.size());
      failed++;
    end
    if (break_check != "" && !check_count.exists(break_check)) begin
      $display("FAIL no check named %s to break", break_check);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "queue and fetch unit test failed");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "time-out");
  end

endmodule
