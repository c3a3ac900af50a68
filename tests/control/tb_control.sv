// Unit-level testbench of the control group: reset tree, registers, interrupts, ring node and crossing

module tb_control;

  localparam int QUEUE_PAIRS = 128;
  localparam int CLK_PERIOD  = 909;
  localparam int RING_PERIOD = 10000;

  // Ring cycles from sending a flit to seeing it out: one through the node, one to sample it
  localparam longint NODE_DELAY = 1;

  localparam logic [2:0] KIND_READ           = 3'd0;
  localparam logic [2:0] KIND_WRITE          = 3'd1;
  localparam logic [2:0] KIND_READ_RESPONSE  = 3'd4;
  localparam logic [2:0] KIND_WRITE_RESPONSE = 3'd5;
  localparam logic [2:0] KIND_BUSY           = 3'd6;
  localparam logic [2:0] KIND_ERROR          = 3'd7;

  // Clocks, started apart so their edges drift against each other
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #311;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #3137;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Checks
  int    passed = 0;
  int    failed = 0;
  string flipped;

  task automatic check(input string name, input bit condition, input string detail);
    bit outcome;
    outcome = (name == flipped) ? !condition : condition;
    if (outcome) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // Design under test
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] core_reset;
  logic [1:0]  ring_reset;

  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;

  logic        irq_valid;
  logic [6:0]  irq_vector;
  logic        irq_ready = 1'b1;
  logic        core_ready;

  logic        ring_core_ready;
  logic        request_idle;
  logic        request_start;
  logic        request_write;
  logic [19:0] request_address;
  logic [31:0] request_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  logic        access_valid;
  logic        access_write;
  logic [19:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  logic        config_valid;
  logic        config_is_cq;
  logic [6:0]  config_queue;
  logic [31:0] config_data;
  logic        config_refused = 1'b0;
  logic [QUEUE_PAIRS-1:0] sq_enabled = '0;
  logic [QUEUE_PAIRS-1:0] cq_enabled = '0;
  logic [7:0]  arb_weight_high;
  logic [7:0]  arb_weight_medium;
  logic [7:0]  arb_weight_low;
  logic [9:0]  tag_limit;
  logic [6:0]  status_queue;
  logic [31:0] status_sq_config;
  logic [31:0] status_cq_config;
  logic [4:0]  status_flags;
  logic [31:0] status_sq_pointers;
  logic [31:0] status_cq_pointers;
  logic        context_sq_read_valid = 1'b0;
  logic [6:0]  context_sq_read_queue = '0;
  logic [63:0] context_sq_base;
  logic [63:0] context_sq_attributes;
  logic        context_cq_read_valid = 1'b0;
  logic [6:0]  context_cq_read_queue = '0;
  logic [63:0] context_cq_word;
  logic [31:0] namespace_count;
  logic [7:0]  coalesce_threshold;
  logic [7:0]  coalesce_time;
  logic [19:0] tick_cycles;
  logic        invalid_doorbell = 1'b0;
  logic        read_error = 1'b0;
  logic        cq_write_error_valid = 1'b0;
  logic        count_command = 1'b0;
  logic [1:0]  count_completion = 2'd0;
  logic        count_validation_error = 1'b0;
  logic        count_unknown_tag = 1'b0;
  logic        count_dropped = 1'b0;
  logic        diag_read_valid;
  logic [8:0]  diag_read_tag;
  logic        diag_read_done = 1'b0;
  logic [511:0] diag_read_data = '0;
  logic        irq_count_valid = 1'b0;
  logic [6:0]  irq_count_vector = '0;
  logic [1:0]  irq_count_entries = '0;

  nqe_reset_tree u_reset_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .core_reset (core_reset),
    .ring_reset (ring_reset)
  );

  nqe_ring_node #(.QUEUE_PAIRS(QUEUE_PAIRS)) u_ring_node (
    .ring_clk        (ring_clk),
    .reset           (ring_reset[0]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_core_ready (ring_core_ready),
    .request_idle    (request_idle),
    .request_start   (request_start),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  nqe_ring_crossing u_ring_crossing (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset[1]),
    .request_start     (request_start),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_idle      (request_idle),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_data     (response_data),
    .ring_core_ready   (ring_core_ready),
    .clk               (clk),
    .core_reset        (core_reset[12]),
    .core_ready        (core_ready),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  nqe_registers #(.QUEUE_PAIRS(QUEUE_PAIRS)) u_registers (
    .clk                    (clk),
    .reset                  (core_reset[11]),
    .scan_en                (scan_en),
    .access_valid           (access_valid),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_write_data      (access_write_data),
    .access_done            (access_done),
    .access_read_data       (access_read_data),
    .config_valid           (config_valid),
    .config_is_cq           (config_is_cq),
    .config_queue           (config_queue),
    .config_data            (config_data),
    .config_refused         (config_refused),
    .sq_enabled             (sq_enabled),
    .cq_enabled             (cq_enabled),
    .arb_weight_high        (arb_weight_high),
    .arb_weight_medium      (arb_weight_medium),
    .arb_weight_low         (arb_weight_low),
    .tag_limit              (tag_limit),
    .status_queue           (status_queue),
    .status_sq_config       (status_sq_config),
    .status_cq_config       (status_cq_config),
    .status_flags           (status_flags),
    .status_sq_pointers     (status_sq_pointers),
    .status_cq_pointers     (status_cq_pointers),
    .context_sq_read_valid  (context_sq_read_valid),
    .context_sq_read_queue  (context_sq_read_queue),
    .context_sq_base        (context_sq_base),
    .context_sq_attributes  (context_sq_attributes),
    .context_cq_read_valid  (context_cq_read_valid),
    .context_cq_read_queue  (context_cq_read_queue),
    .context_cq_word        (context_cq_word),
    .namespace_count        (namespace_count),
    .coalesce_threshold     (coalesce_threshold),
    .coalesce_time          (coalesce_time),
    .tick_cycles            (tick_cycles),
    .invalid_doorbell       (invalid_doorbell),
    .read_error             (read_error),
    .cq_write_error_valid   (cq_write_error_valid),
    .count_command          (count_command),
    .count_completion       (count_completion),
    .count_validation_error (count_validation_error),
    .count_unknown_tag      (count_unknown_tag),
    .count_dropped          (count_dropped),
    .diag_read_valid        (diag_read_valid),
    .diag_read_tag          (diag_read_tag),
    .diag_read_done         (diag_read_done),
    .diag_read_data         (diag_read_data)
  );

  nqe_interrupts u_interrupts (
    .clk                (clk),
    .reset              (core_reset[10]),
    .scan_en            (scan_en),
    .irq_count_valid    (irq_count_valid),
    .irq_count_vector   (irq_count_vector),
    .irq_count_entries  (irq_count_entries),
    .coalesce_threshold (coalesce_threshold),
    .coalesce_time      (coalesce_time),
    .tick_cycles        (tick_cycles),
    .irq_valid          (irq_valid),
    .irq_vector         (irq_vector),
    .irq_ready          (irq_ready),
    .core_ready         (core_ready)
  );

  // Queue pointer stand-in: enables, stored configuration and fixed status patterns
  logic [31:0] sq_config_store [QUEUE_PAIRS];
  logic [31:0] cq_config_store [QUEUE_PAIRS];
  int          config_count = 0;
  logic [31:0] last_config_data;
  logic        last_config_is_cq;
  logic [6:0]  last_config_queue;

  initial begin
    for (int queue = 0; queue < QUEUE_PAIRS; queue++) begin
      sq_config_store[queue] = '0;
      cq_config_store[queue] = '0;
    end
  end

  always @(posedge clk) begin
    if (config_valid) begin
      config_count      <= config_count + 1;
      last_config_data  <= config_data;
      last_config_is_cq <= config_is_cq;
      last_config_queue <= config_queue;
      if (config_is_cq) begin
        cq_enabled[config_queue] <= config_data[31];
        if (!cq_enabled[config_queue])
          cq_config_store[config_queue] <= config_data & 32'h8000_0FFF;
        else if (!config_data[31])
          cq_config_store[config_queue][31] <= 1'b0;
      end
      else begin
        sq_enabled[config_queue] <= config_data[31];
        if (!sq_enabled[config_queue])
          sq_config_store[config_queue] <= config_data & 32'h8000_3FFF;
        else if (!config_data[31])
          sq_config_store[config_queue][31] <= 1'b0;
      end
    end
  end

  assign status_sq_config   = sq_config_store[status_queue];
  assign status_cq_config   = cq_config_store[status_queue];
  assign status_flags       = status_queue[4:0];
  assign status_sq_pointers = {4'd0, 5'd0, status_queue, 4'd0, 5'd0, ~status_queue};
  assign status_cq_pointers = {1'b1, 3'd0, 5'd0, ~status_queue, 4'd0, 5'd0, status_queue};

  // Tag table stand-in for the diagnostic read
  int diag_delay = 0;
  int diag_requests = 0;
  logic [8:0] diag_tag_seen;

  function automatic logic [511:0] diag_row(input logic [8:0] tag);
    logic [511:0] row;
    for (int word = 0; word < 16; word++)
      row[32 * word +: 32] = {7'(word), tag, 16'hC0DE};
    return row;
  endfunction

  always @(posedge clk) begin
    diag_read_done <= 1'b0;
    if (diag_read_valid) begin
      diag_requests <= diag_requests + 1;
      diag_tag_seen <= diag_read_tag;
      diag_delay    <= 7;
    end
    else if (diag_delay > 1) begin
      diag_delay <= diag_delay - 1;
    end
    else if (diag_delay == 1) begin
      diag_delay     <= 0;
      diag_read_done <= 1'b1;
      diag_read_data <= diag_row(diag_tag_seen);
    end
  end

  // Fetch and posting readers of the cold context, checked against what the ring wrote
  logic [63:0] sq_base_shadow [QUEUE_PAIRS];
  logic [63:0] cq_word_shadow [QUEUE_PAIRS];
  bit          readers_on = 1'b0;
  int          reader_cycle = 0;
  int          reader_errors = 0;
  int          reader_reads = 0;
  logic        sq_read_last = 1'b0;
  logic [6:0]  sq_queue_last;
  logic        cq_read_last = 1'b0;
  logic [6:0]  cq_queue_last;

  always @(posedge clk) begin
    reader_cycle <= reader_cycle + 1;
    context_sq_read_valid <= readers_on && reader_cycle % 2 == 0;
    context_sq_read_queue <= 7'(reader_cycle % 8);
    context_cq_read_valid <= readers_on && reader_cycle % 4 != 3;
    context_cq_read_queue <= 7'((reader_cycle / 3) % 8);

    sq_read_last  <= context_sq_read_valid;
    sq_queue_last <= context_sq_read_queue;
    cq_read_last  <= context_cq_read_valid;
    cq_queue_last <= context_cq_read_queue;

    reader_reads  <= reader_reads + int'(sq_read_last) + int'(cq_read_last);
    reader_errors <= reader_errors
                   + int'(sq_read_last && context_sq_base !== sq_base_shadow[sq_queue_last])
                   + int'(cq_read_last && context_cq_word !== cq_word_shadow[cq_queue_last]);
  end

  // Interrupt port monitor
  int         irq_accepted = 0;
  logic [6:0] irq_list [256];
  int         irq_hold_errors = 0;
  logic       irq_waiting = 1'b0;
  logic [6:0] irq_waiting_vector;
  longint     irq_last_cycle = 0;
  longint     clk_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (irq_waiting && !(irq_valid && irq_vector == irq_waiting_vector))
      irq_hold_errors <= irq_hold_errors + 1;
    irq_waiting        <= irq_valid && !irq_ready;
    irq_waiting_vector <= irq_vector;
    if (irq_valid && irq_ready) begin
      irq_list[irq_accepted % 256] <= irq_vector;
      irq_accepted   <= irq_accepted + 1;
      irq_last_cycle <= clk_cycle;
    end
  end

  task automatic irq_event(input logic [6:0] vector, input logic [1:0] entries);
    @(posedge clk);
    irq_count_valid   <= 1'b1;
    irq_count_vector  <= vector;
    irq_count_entries <= entries;
    @(posedge clk);
    irq_count_valid <= 1'b0;
  endtask

  // Ring master
  logic [63:0] ring_seen [256];
  longint      ring_seen_cycle [256];
  int          ring_seen_count = 0;
  longint      ring_cycle = 0;
  int          ring_out_in_reset = 0;
  logic        ring_reset_before = 1'b1;
  logic [3:0]  sequence_next = 4'd0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_reset_before <= ring_reset[0];
    if (ring_reset_before && ring_out_valid)
      ring_out_in_reset <= ring_out_in_reset + 1;
    if (ring_out_valid) begin
      ring_seen[ring_seen_count % 256]       <= ring_out_data;
      ring_seen_cycle[ring_seen_count % 256] <= ring_cycle;
      ring_seen_count <= ring_seen_count + 1;
    end
  end

  function automatic logic [63:0] flit(input logic [2:0] kind, input logic [4:0] node,
                                       input logic [3:0] sequence_number, input logic [19:0] address,
                                       input logic [31:0] data);
    return {kind, node, sequence_number, address, data};
  endfunction

  // Sends one flit and returns the count of flits seen before it, so its answer can be found.
  // Ring inputs change on the falling edge to keep them clear of the node's sampling edge.
  task automatic ring_send(input logic [63:0] data, output int mark, output longint sent_cycle);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = data;
    mark          = ring_seen_count;
    sent_cycle    = ring_cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // Waits for the first flit after mark with this sequence number
  task automatic ring_wait(input int mark, input logic [3:0] sequence_number, input int limit,
                           output bit found, output logic [63:0] data, output longint cycle);
    found = 1'b0;
    data  = '0;
    cycle = 0;
    for (int wait_cycle = 0; wait_cycle < limit && !found; wait_cycle++) begin
      @(posedge ring_clk);
      #1;
      for (int index = mark; index < ring_seen_count; index++) begin
        if (!found && ring_seen[index % 256][55:52] == sequence_number) begin
          found = 1'b1;
          data  = ring_seen[index % 256];
          cycle = ring_seen_cycle[index % 256];
        end
      end
    end
  endtask

  // One access, retried on busy
  task automatic ring_access(input bit write, input logic [19:0] address, input logic [31:0] data,
                             output logic [2:0] kind, output logic [31:0] read_data);
    int          mark;
    longint      sent_cycle;
    bit          found;
    logic [63:0] answer;
    longint      answer_cycle;
    logic [3:0]  sequence_number;
    kind = KIND_BUSY;
    read_data = '0;
    for (int attempt = 0; attempt < 20 && kind == KIND_BUSY; attempt++) begin
      sequence_number = sequence_next;
      sequence_next = sequence_next + 4'd1;
      ring_send(flit(write ? KIND_WRITE : KIND_READ, 5'd1, sequence_number, address, data), mark, sent_cycle);
      ring_wait(mark, sequence_number, 400, found, answer, answer_cycle);
      kind      = found ? answer[63:61] : 3'd2;
      read_data = answer[31:0];
    end
  endtask

  task automatic ring_read(input logic [19:0] address, output logic [31:0] value);
    logic [2:0] kind;
    ring_access(1'b0, address, 32'd0, kind, value);
    if (kind != KIND_READ_RESPONSE)
      value = 32'hDEAD_DEAD;
  endtask

  task automatic ring_write(input logic [19:0] address, input logic [31:0] value);
    logic [2:0]  kind;
    logic [31:0] ignored;
    ring_access(1'b1, address, value, kind, ignored);
  endtask

  task automatic expect_read(input string name, input logic [19:0] address, input logic [31:0] value);
    logic [31:0] seen;
    ring_read(address, seen);
    check(name, seen == value, $sformatf("address 0x%03h read 0x%08h, expected 0x%08h", address, seen, value));
  endtask

  function automatic logic [19:0] queue_address(input int queue, input int field);
    return 20'(32'h100 + 16 * queue + field);
  endfunction

  task automatic wait_core_ready();
    while (!ring_core_ready)
      @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
  endtask

  // A request answered at once must come back in the next slot
  task automatic expect_immediate(input string name, input logic [63:0] request, input logic [2:0] kind);
    int          mark;
    longint      sent_cycle;
    bit          found;
    logic [63:0] answer;
    longint      answer_cycle;
    ring_send(request, mark, sent_cycle);
    ring_wait(mark, request[55:52], 4, found, answer, answer_cycle);
    check(name, found && answer[63:61] == kind && answer[60:56] == 5'd1 && answer_cycle == sent_cycle + NODE_DELAY,
          $sformatf("found %0d flit 0x%016h after %0d cycles", found, answer, answer_cycle - sent_cycle));
  endtask

  // Scenario
  longint rst_release_cycle;
  longint ready_cycle;
  logic [31:0] value;
  logic [2:0]  kind;

  initial begin
    if (!$value$plusargs("flip=%s", flipped))
      flipped = "";

    // Start-up
    repeat (130) @(posedge clk);
    ring_rst_n <= 1'b1;
    repeat (6) @(posedge ring_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    rst_release_cycle = clk_cycle;

    // Before the core is ready every request gets an error in its own slot
    expect_immediate("error_before_ready", flit(KIND_READ, 5'd1, 4'd3, 20'h000, 32'd0), KIND_ERROR);

    while (!core_ready)
      @(posedge clk);
    ready_cycle = clk_cycle;
    $display("core_ready rose %0d cycles after rst_n", ready_cycle - rst_release_cycle);
    check("ready_time", ready_cycle - rst_release_cycle <= 72 && ready_cycle - rst_release_cycle >= 66,
          $sformatf("core_ready after %0d cycles", ready_cycle - rst_release_cycle));
    wait_core_ready();

    // Reset values, including a swept context word and the diagnostic window
    expect_read("reset_values", 20'h000, 32'h4E51_4501);
    expect_read("reset_values", 20'h001, 32'(QUEUE_PAIRS));
    expect_read("reset_values", 20'h005, 32'd110000);
    expect_read("reset_values", 20'h006, 32'd128);
    expect_read("reset_values", 20'h008, 32'd0);
    expect_read("reset_values", queue_address(QUEUE_PAIRS - 1, 2), 32'd0);
    expect_read("reset_values", queue_address(5, 5), 32'd0);
    expect_read("reset_values", 20'h025, 32'd0);

    // Settings
    ring_write(20'h002, 32'h0003_0201);
    ring_write(20'h003, 32'h0000_0010);
    ring_write(20'h004, 32'h0000_0203);
    ring_write(20'h006, 32'h0000_0040);
    expect_read("settings", 20'h002, 32'h0003_0201);
    expect_read("settings", 20'h004, 32'h0000_0203);
    check("settings", arb_weight_high == 8'd1 && arb_weight_medium == 8'd2 && arb_weight_low == 8'd3
          && namespace_count == 32'h10 && coalesce_threshold == 8'd3 && coalesce_time == 8'd2
          && tag_limit == 10'h40, "setting outputs");

    // Unmapped addresses and flits for other nodes
    expect_immediate("unmapped", flit(KIND_READ, 5'd1, 4'd9, 20'h007, 32'd0), KIND_ERROR);
    expect_immediate("unmapped", flit(KIND_WRITE, 5'd1, 4'd10, 20'h011, 32'd0), KIND_ERROR);
    expect_immediate("unmapped", flit(KIND_READ, 5'd1, 4'd11, queue_address(3, 9), 32'd0), KIND_ERROR);
    expect_immediate("unmapped", flit(KIND_READ, 5'd1, 4'd12, queue_address(QUEUE_PAIRS, 0), 32'd0), KIND_ERROR);
    begin
      int          mark;
      longint      sent_cycle;
      bit          found;
      logic [63:0] answer;
      longint      answer_cycle;
      ring_send(flit(KIND_READ, 5'd3, 4'd13, 20'h000, 32'h1234_5678), mark, sent_cycle);
      ring_wait(mark, 4'd13, 4, found, answer, answer_cycle);
      check("forward", found && answer == flit(KIND_READ, 5'd3, 4'd13, 20'h000, 32'h1234_5678)
            && answer_cycle == sent_cycle + NODE_DELAY, "flit for node 3");
      ring_send(flit(KIND_READ_RESPONSE, 5'd1, 4'd14, 20'h000, 32'h0BAD_F00D), mark, sent_cycle);
      ring_wait(mark, 4'd14, 4, found, answer, answer_cycle);
      check("forward", found && answer == flit(KIND_READ_RESPONSE, 5'd1, 4'd14, 20'h000, 32'h0BAD_F00D),
            "response flit naming node 1");
    end

    // A second request in the next slot gets busy in its own slot, the first its response
    begin
      int          mark;
      int          mark_second;
      longint      sent_cycle;
      longint      second_cycle;
      bit          found;
      logic [63:0] answer;
      longint      answer_cycle;
      ring_send(flit(KIND_READ, 5'd1, 4'd1, 20'h000, 32'd0), mark, sent_cycle);
      ring_in_valid = 1'b1;
      ring_in_data  = flit(KIND_READ, 5'd1, 4'd2, 20'h001, 32'd0);
      mark_second   = ring_seen_count;
      second_cycle  = ring_cycle;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_wait(mark_second, 4'd2, 4, found, answer, answer_cycle);
      check("busy", found && answer[63:61] == KIND_BUSY && answer_cycle == second_cycle + NODE_DELAY,
            $sformatf("second request answer 0x%016h", answer));
      ring_wait(mark, 4'd1, 100, found, answer, answer_cycle);
      check("busy", found && answer[63:61] == KIND_READ_RESPONSE && answer[31:0] == 32'h4E51_4501,
            $sformatf("first request answer 0x%016h", answer));
    end

    // Context words, with fetch and posting reads running against the ring writes
    for (int queue = 0; queue < 8; queue++) begin
      sq_base_shadow[queue] = {32'h5100_0000 + 32'(queue), 20'h1_2000 + 20'(queue), 12'd0};
      cq_word_shadow[queue] = {32'hC100_0000 + 32'(queue), 20'h3_4000 + 20'(queue), 4'd0, 1'b1, 7'(queue + 40)};
      ring_write(queue_address(queue, 0), sq_base_shadow[queue][31:0]);
      ring_write(queue_address(queue, 1), sq_base_shadow[queue][63:32]);
      ring_write(queue_address(queue, 2), cq_word_shadow[queue][31:0] | 32'hFFF);
      ring_write(queue_address(queue, 3), cq_word_shadow[queue][63:32]);
      ring_write(queue_address(queue, 5), {8'd0, 1'b1, 7'(queue + 40), 16'd0});
    end
    readers_on = 1'b1;
    for (int queue = 8; queue < 12; queue++) begin
      ring_write(queue_address(queue, 0), 32'hABCD_E000 + 32'(queue << 12));
      ring_write(queue_address(queue, 3), 32'h7700_0000 + 32'(queue));
      ring_write(queue_address(queue, 5), {8'd0, 1'b1, 7'(queue), 16'd0});
      expect_read("context", queue_address(queue, 0), 32'hABCD_E000 + 32'(queue << 12));
      expect_read("context", queue_address(queue, 3), 32'h7700_0000 + 32'(queue));
    end
    for (int queue = 0; queue < 8; queue++) begin
      expect_read("context", queue_address(queue, 1), sq_base_shadow[queue][63:32]);
      expect_read("context", queue_address(queue, 2), {cq_word_shadow[queue][31:12], 12'd0});
    end
    readers_on = 1'b0;
    repeat (4) @(posedge clk);
    check("context", reader_errors == 0 && reader_reads > 1000,
          $sformatf("%0d of %0d fetch and posting reads wrong", reader_errors, reader_reads));

    // Configuration writes and the rules for enabled queues
    ring_write(queue_address(20, 4), {1'b0, 8'd0, 7'd33, 2'd0, 2'd2, 12'd63});
    check("config_forward", last_config_is_cq == 1'b0 && last_config_queue == 7'd20
          && last_config_data == {1'b0, 8'd0, 7'd33, 2'd0, 2'd2, 12'd63}, "SQ_CONFIG write");
    ring_write(queue_address(20, 0), 32'h0001_0000);
    ring_write(queue_address(20, 4), {1'b1, 8'd0, 7'd33, 2'd0, 2'd2, 12'd63});
    check("config_forward", sq_enabled[20] && last_config_data[31], "SQ enable");
    ring_write(queue_address(20, 0), 32'h0005_0000);
    ring_write(queue_address(20, 4), {1'b1, 8'd0, 7'd44, 2'd0, 2'd2, 12'd63});
    expect_read("enabled_ignore", queue_address(20, 0), 32'h0001_0000);
    expect_read("enabled_ignore", queue_address(20, 4), {1'b1, 8'd0, 7'd33, 2'd0, 2'd2, 12'd63});
    ring_write(queue_address(20, 4), {1'b0, 8'd0, 7'd44, 2'd0, 2'd2, 12'd63});
    check("enabled_ignore", !sq_enabled[20], "disable while enabled is taken");
    expect_read("enabled_ignore", queue_address(20, 4), {1'b0, 8'd0, 7'd33, 2'd0, 2'd2, 12'd63});
    ring_write(queue_address(21, 5), {1'b1, 7'd0, 1'b1, 7'd99, 4'd0, 12'd15});
    check("config_forward", last_config_is_cq && last_config_queue == 7'd21 && cq_enabled[21], "CQ enable");
    ring_write(queue_address(21, 2), 32'h0009_0000);
    expect_read("enabled_ignore", queue_address(21, 2), 32'd0);
    expect_read("queue_status", queue_address(21, 5), {1'b1, 7'd0, 1'b1, 7'd99, 4'd0, 12'd15});
    expect_read("queue_status", queue_address(21, 6), 32'd21);
    expect_read("queue_status", queue_address(21, 7), {9'd0, 7'd21, 9'd0, ~7'd21});
    expect_read("queue_status", queue_address(21, 8), {1'b1, 8'd0, ~7'd21, 9'd0, 7'd21});

    // Refused enable, status bits and write one to clear
    @(posedge clk);
    config_refused       <= 1'b1;
    invalid_doorbell     <= 1'b1;
    cq_write_error_valid <= 1'b1;
    @(posedge clk);
    config_refused       <= 1'b0;
    invalid_doorbell     <= 1'b0;
    cq_write_error_valid <= 1'b0;
    read_error           <= 1'b1;
    @(posedge clk);
    read_error <= 1'b0;
    expect_read("status_w1c", 20'h008, 32'h0F);
    ring_write(20'h008, 32'h05);
    expect_read("status_w1c", 20'h008, 32'h0A);

    // Counters
    for (int pulse = 0; pulse < 5; pulse++) begin
      @(posedge clk);
      count_command          <= 1'b1;
      count_completion       <= 2'(pulse % 3);
      count_dropped          <= pulse < 2;
      count_unknown_tag      <= pulse == 4;
      count_validation_error <= pulse >= 2;
    end
    @(posedge clk);
    count_command          <= 1'b0;
    count_completion       <= 2'd0;
    count_dropped          <= 1'b0;
    count_unknown_tag      <= 1'b0;
    count_validation_error <= 1'b0;
    expect_read("counters", 20'h009, 32'd1);
    expect_read("counters", 20'h00A, 32'd2);
    expect_read("counters", 20'h00B, 32'd1);
    expect_read("counters", 20'h00C, 32'd3);
    expect_read("counters", 20'h00D, 32'd5);
    expect_read("counters", 20'h00E, 32'd4);
    expect_read("counters", 20'h008, 32'h1A);

    // Diagnostic window
    ring_write(20'h010, 32'd301);
    check("diag", diag_requests == 1 && diag_tag_seen == 9'd301, "diagnostic read request");
    expect_read("diag", 20'h010, 32'd301);
    expect_read("diag", 20'h020, {7'd0, 9'd301, 16'hC0DE});
    expect_read("diag", 20'h02F, {7'd15, 9'd301, 16'hC0DE});

    // Count threshold 3: the fourth entry requests, back-to-back events forward
    ring_write(20'h005, 32'd1000);
    ring_write(20'h004, 32'h0000_FF03);
    repeat (200) @(posedge clk);
    irq_accepted = 0;
    fork
      begin
        @(posedge clk);
        irq_count_valid   <= 1'b1;
        irq_count_vector  <= 7'd9;
        irq_count_entries <= 2'd1;
        @(posedge clk);
        irq_count_entries <= 2'd2;
        @(posedge clk);
        irq_count_vector  <= 7'd10;
        irq_count_entries <= 2'd1;
        @(posedge clk);
        irq_count_valid   <= 1'b0;
      end
    join
    repeat (10) @(posedge clk);
    check("irq_count", irq_accepted == 0, $sformatf("%0d requests after 3 entries", irq_accepted));
    irq_event(7'd9, 2'd1);
    repeat (10) @(posedge clk);
    check("irq_count", irq_accepted == 1 && irq_list[0] == 7'd9,
          $sformatf("%0d requests after 4 entries, first vector %0d", irq_accepted, irq_list[0]));
    irq_event(7'd9, 2'd2);
    irq_event(7'd9, 2'd1);
    repeat (10) @(posedge clk);
    check("irq_count", irq_accepted == 1, "count was cleared by the request");

    // Lowest vector first, held while irq_ready is low, one request per waiting vector
    irq_accepted = 0;
    irq_ready <= 1'b0;
    irq_event(7'd20, 2'd2);
    irq_event(7'd20, 2'd2);
    irq_event(7'd3, 2'd2);
    irq_event(7'd3, 2'd2);
    irq_event(7'd64, 2'd2);
    irq_event(7'd64, 2'd2);
    irq_event(7'd3, 2'd2);
    irq_event(7'd3, 2'd2);
    repeat (20) @(posedge clk);
    irq_ready <= 1'b1;
    repeat (20) @(posedge clk);
    check("irq_order", irq_accepted == 3 && irq_list[0] == 7'd20 && irq_list[1] == 7'd3
          && irq_list[2] == 7'd64, $sformatf("%0d requests: %0d %0d %0d", irq_accepted,
          irq_list[0], irq_list[1], irq_list[2]));
    irq_accepted = 0;
    irq_ready <= 1'b0;
    irq_event(7'd100, 2'd2);
    irq_event(7'd100, 2'd2);
    repeat (4) @(posedge clk);
    irq_event(7'd50, 2'd2);
    irq_event(7'd50, 2'd2);
    irq_event(7'd5, 2'd2);
    irq_event(7'd5, 2'd2);
    repeat (8) @(posedge clk);
    irq_ready <= 1'b1;
    repeat (20) @(posedge clk);
    check("irq_order", irq_accepted == 3 && irq_list[0] == 7'd100 && irq_list[1] == 7'd5
          && irq_list[2] == 7'd50, $sformatf("%0d requests: %0d %0d %0d", irq_accepted,
          irq_list[0], irq_list[1], irq_list[2]));

    // Each vector alone raises a request for itself. The lowest vector is found in groups of
    // eight, so this reaches every bit of every group.
    begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int vector = 0; vector < 128; vector++) begin
        irq_accepted = 0;
        irq_event(7'(vector), 2'd2);
        irq_event(7'(vector), 2'd2);
        repeat (10) @(posedge clk);
        if (irq_accepted != 1 || irq_list[0] != 7'(vector)) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = vector;
        end
      end
      check("irq_every_vector", wrong == 0,
            $sformatf("%0d of 128 vectors alone did not raise one request for themselves, first %0d",
                      wrong, first_wrong));
    end

    // All 128 vectors waiting at once: the first one raised holds the port, the others leave
    // lowest first. They are raised in a scattered order, 61 first.
    irq_accepted = 0;
    irq_ready <= 1'b0;
    for (int index = 0; index < 128; index++) begin
      irq_event(7'((61 + 37 * index) % 128), 2'd2);
      irq_event(7'((61 + 37 * index) % 128), 2'd2);
    end
    repeat (8) @(posedge clk);
    irq_ready <= 1'b1;
    repeat (400) @(posedge clk);
    begin
      int out_of_order;
      int first_out;
      int expected;
      out_of_order = 0;
      first_out = -1;
      expected = 0;
      for (int index = 1; index < 128; index++) begin
        if (expected == 61)
          expected++;
        if (irq_list[index] != 7'(expected)) begin
          out_of_order++;
          if (first_out < 0)
            first_out = index;
        end
        expected++;
      end
      check("irq_order_all", irq_accepted == 128 && irq_list[0] == 7'd61 && out_of_order == 0,
            $sformatf("%0d requests, first %0d, %0d out of order from place %0d", irq_accepted,
                      irq_list[0], out_of_order, first_out));
    end
    check("irq_hold", irq_hold_errors == 0, $sformatf("%0d hold violations", irq_hold_errors));

    // Time threshold of 2 ticks of 100 cycles
    ring_write(20'h005, 32'd100);
    ring_write(20'h004, 32'h0000_02C8);
    repeat (300) @(posedge clk);
    irq_accepted = 0;
    irq_event(7'd33, 2'd1);
    begin
      longint event_cycle;
      event_cycle = clk_cycle;
      repeat (100) @(posedge clk);
      check("irq_time", irq_accepted == 0, "request before one tick");
      repeat (300) @(posedge clk);
      check("irq_time", irq_accepted == 1 && irq_list[0] == 7'd33
            && irq_last_cycle - event_cycle >= 100 && irq_last_cycle - event_cycle <= 300 + 128,
            $sformatf("%0d requests, %0d cycles after the entry", irq_accepted, irq_last_cycle - event_cycle));
    end

    // Core reset alone in each phase of a ring read: correct data or error, never other data
    ring_write(20'h003, 32'hABCD_1234);
    for (int offset = 0; offset < 90; offset += 6) begin
      logic [2:0]  reset_kind;
      logic [31:0] reset_data;
      fork
        ring_access(1'b0, 20'h003, 32'd0, reset_kind, reset_data);
        begin
          repeat (offset) @(posedge clk);
          rst_n <= 1'b0;
          repeat (128) @(posedge clk);
          rst_n <= 1'b1;
        end
      join
      check("core_reset", reset_kind == KIND_ERROR
            || (reset_kind == KIND_READ_RESPONSE && reset_data == 32'hABCD_1234),
            $sformatf("offset %0d: kind %0d data 0x%08h", offset, reset_kind, reset_data));
      wait_core_ready();
      expect_read("core_reset", 20'h003, 32'd0);
      ring_write(20'h003, 32'hABCD_1234);
    end

    // Ring reset alone after a write was taken: the write lands, the response is dropped
    for (int offset = 1; offset < 5; offset++) begin
      int          mark;
      longint      sent_cycle;
      bit          found;
      logic [63:0] answer;
      longint      answer_cycle;
      ring_send(flit(KIND_WRITE, 5'd1, 4'd7, 20'h003, 32'h6000_0000 + 32'(offset)), mark, sent_cycle);
      repeat (offset - 1) @(posedge ring_clk);
      ring_rst_n <= 1'b0;
      repeat (16) @(posedge ring_clk);
      ring_rst_n <= 1'b1;
      repeat (5) @(posedge ring_clk);
      check("ring_reset", ring_seen_count == mark
            || (ring_seen_count == mark + 1 && ring_seen[mark % 256][63:61] == KIND_WRITE_RESPONSE),
            $sformatf("offset %0d: %0d flits after the write", offset, ring_seen_count - mark));
      expect_read("ring_reset", 20'h003, 32'h6000_0000 + 32'(offset));
    end
    check("ring_reset", ring_out_in_reset == 0, $sformatf("%0d flits out in reset", ring_out_in_reset));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "control testbench failed");
    $finish;
  end

  // Time limit
  initial begin
    #(64'd200_000_000);
    $fatal(1, "control testbench timed out");
  end

endmodule
