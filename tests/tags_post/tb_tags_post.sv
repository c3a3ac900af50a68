// Unit testbench of the tags-and-posting group, with simple stand-ins for the other groups
module tb_tags_post;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int QP = 128;
  localparam int QUEUE_PAIRS = QP;
  localparam int COMMANDS = 700;
  localparam int NAMESPACES = 4;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic core_ready = 1'b0;

  always #0.5 clk = ~clk;

  // Named checks; +break=NAME flips one expectation of NAME, which must then fail
  string broken = "";
  bit    broken_done = 1'b0;
  int    errors = 0;
  int    checked [string];

  function automatic void check(string name, logic [127:0] got, logic [127:0] expected);
    if (broken == name && !broken_done) begin
      broken_done = 1'b1;
      expected[0] = ~expected[0];
    end
    checked[name]++;
    if (got !== expected) begin
      errors++;
      if (errors <= 10)
        $display("BENCH ERROR %s at %0t: got %h, expected %h", name, $time, got, expected);
    end
  endfunction

  // Group under test
  logic         entry_valid = 1'b0;
  logic         entry_ready;
  logic [511:0] entry_data = '0;
  logic [6:0]   entry_sq = '0;
  logic [6:0]   entry_cq = '0;
  logic         entry_discard = 1'b0;

  logic         cmd_valid;
  logic         cmd_ready = 1'b0;
  logic [511:0] cmd_data;
  logic         cpl_valid = 1'b0;
  logic [127:0] cpl_data = '0;
  logic         cpl_credit;

  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [63:0]  m_axi_awaddr;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp = 2'd0;

  logic [1:0]      tag_return_valid;
  logic [1:0][6:0] tag_return_sq;
  logic         post_request_valid;
  logic [6:0]   post_request_cq;
  logic [6:0]   post_request_sq;
  logic         post_request_release;
  logic         post_result_valid = 1'b0;
  logic [1:0]   post_result_action = '0;
  logic [11:0]  post_result_slot = '0;
  logic         post_result_phase = 1'b0;
  logic [11:0]  post_result_sq_head = '0;
  logic         cq_head_event_valid = 1'b0;
  logic [6:0]   cq_head_event_cq = '0;
  logic         cq_flush_valid = 1'b0;
  logic [6:0]   cq_flush_cq = '0;
  logic         cq_write_error_valid;
  logic [6:0]   cq_write_error_cq;
  logic [1:0][6:0] busy_query_cq = '0;
  logic [1:0]   busy_query_held;
  logic [QP-1:0] cq_flushing;
  logic         context_cq_read_valid;
  logic [6:0]   context_cq_read_queue;
  logic [63:0]  context_cq_word = '0;
  logic [31:0]  namespace_count = 32'(NAMESPACES);
  logic         irq_count_valid;
  logic [6:0]   irq_count_vector;
  logic [1:0]   irq_count_entries;
  logic         count_command;
  logic [1:0]   count_completion;
  logic         count_validation_error;
  logic         count_unknown_tag;
  logic         count_dropped;
  logic         diag_read_valid = 1'b0;
  logic [8:0]   diag_read_tag = '0;
  logic         diag_read_done;
  logic [511:0] diag_read_data;

  logic [15:0]  core_reset;

  assign core_reset = {16{reset}};

  // Tags and posting, internal
  logic            discard_valid;
  logic [6:0]      discard_sq;
  logic            validated_valid;
  logic            validated_ready;
  logic [511:0]    validated_data;
  logic [6:0]      validated_sq;
  logic [6:0]      validated_cq;
  logic            validated_failed;
  logic [14:0]     validated_status;
  logic [511:0]    tag_in_use;
  logic            intake_clear_valid;
  logic [8:0]      intake_clear_tag;
  logic            arrival_grant;
  logic            arrival_present;
  logic            arrival_valid;
  logic [8:0]      arrival_tag;
  logic [127:0]    arrival_data;
  logic            error_completion_valid;
  logic            error_completion_taken;
  logic [8:0]      error_completion_tag;
  logic [6:0]      error_completion_sq;
  logic [6:0]      error_completion_cq;
  logic [15:0]     error_completion_cid;
  logic [14:0]     error_completion_status;
  logic            tag_context_read_valid;
  logic [8:0]      tag_context_read_tag;
  logic [38:0]     tag_context_read_data;
  logic            park_link_write_valid;
  logic [8:0]      park_link_write_tag;
  logic [8:0]      park_link_write_next;
  logic            park_write_valid;
  logic [8:0]      park_write_tag;
  logic [127:0]    park_write_data;
  logic            release_read_valid;
  logic [8:0]      release_read_tag;
  logic            release_read_grant;
  logic [127:0]    release_read_data;
  logic            tag_free_valid;
  logic [8:0]      tag_free_tag;
  logic            completion_write_valid;
  logic [6:0]      completion_write_cq;
  logic [11:0]     completion_write_slot;
  logic [63:5]     completion_write_address;
  logic [127:0]    completion_write_entry;
  logic [6:0]      completion_write_vector;
  logic            completion_write_irq_enable;
  logic [1:0]      completion_write_dequeue;

  // Tags and posting
  nqe_validate u_validate (
    .clk             (clk),
    .reset           (core_reset[5]),
    .entry_valid     (entry_valid),
    .entry_ready     (entry_ready),
    .entry_data      (entry_data),
    .entry_sq        (entry_sq),
    .entry_cq        (entry_cq),
    .entry_discard   (entry_discard),
    .namespace_count (namespace_count),
    .discard_valid   (discard_valid),
    .discard_sq      (discard_sq),
    .command_valid   (validated_valid),
    .command_ready   (validated_ready),
    .command_data    (validated_data),
    .command_sq      (validated_sq),
    .command_cq      (validated_cq),
    .command_failed  (validated_failed),
    .command_status  (validated_status)
  );

  nqe_tags u_tags (
    .clk                    (clk),
    .reset                  (core_reset[6]),
    .scan_en                (scan_en),
    .command_valid          (validated_valid),
    .command_ready          (validated_ready),
    .command_data           (validated_data),
    .command_sq             (validated_sq),
    .command_cq             (validated_cq),
    .command_failed         (validated_failed),
    .command_status         (validated_status),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_data               (cmd_data),
    .tag_in_use             (tag_in_use),
    .intake_clear_valid     (intake_clear_valid),
    .intake_clear_tag       (intake_clear_tag),
    .free_valid             (tag_free_valid),
    .free_tag               (tag_free_tag),
    .context_read_valid     (tag_context_read_valid),
    .context_read_tag       (tag_context_read_tag),
    .context_read_data      (tag_context_read_data),
    .link_write_valid       (park_link_write_valid),
    .link_write_tag         (park_link_write_tag),
    .link_write_next        (park_link_write_next),
    .park_write_valid       (park_write_valid),
    .park_write_tag         (park_write_tag),
    .park_write_data        (park_write_data),
    .release_read_valid     (release_read_valid),
    .release_read_tag       (release_read_tag),
    .release_read_grant     (release_read_grant),
    .release_read_data      (release_read_data),
    .error_valid            (error_completion_valid),
    .error_taken            (error_completion_taken),
    .error_tag              (error_completion_tag),
    .error_sq               (error_completion_sq),
    .error_cq               (error_completion_cq),
    .error_cid              (error_completion_cid),
    .error_status           (error_completion_status),
    .diag_read_valid        (diag_read_valid),
    .diag_read_tag          (diag_read_tag),
    .diag_read_done         (diag_read_done),
    .diag_read_data         (diag_read_data),
    .count_command          (count_command),
    .count_validation_error (count_validation_error)
  );

  nqe_completion_in u_completion_in (
    .clk                (clk),
    .reset              (core_reset[7]),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .cpl_valid          (cpl_valid),
    .cpl_data           (cpl_data),
    .cpl_credit         (cpl_credit),
    .tag_in_use         (tag_in_use),
    .intake_clear_valid (intake_clear_valid),
    .intake_clear_tag   (intake_clear_tag),
    .arrival_grant      (arrival_grant),
    .arrival_present    (arrival_present),
    .arrival_valid      (arrival_valid),
    .arrival_tag        (arrival_tag),
    .arrival_data       (arrival_data),
    .count_unknown_tag  (count_unknown_tag)
  );

  nqe_post #(
    .QUEUE_PAIRS       (QUEUE_PAIRS),
    .WRITE_QUEUE_DEPTH (8)
  ) u_post (
    .clk                   (clk),
    .reset                 (core_reset[8]),
    .arrival_grant         (arrival_grant),
    .arrival_present       (arrival_present),
    .arrival_valid         (arrival_valid),
    .arrival_tag           (arrival_tag),
    .arrival_data          (arrival_data),
    .error_valid           (error_completion_valid),
    .error_taken           (error_completion_taken),
    .error_tag             (error_completion_tag),
    .error_sq              (error_completion_sq),
    .error_cq              (error_completion_cq),
    .error_cid             (error_completion_cid),
    .error_status          (error_completion_status),
    .context_read_valid    (tag_context_read_valid),
    .context_read_tag      (tag_context_read_tag),
    .context_read_data     (tag_context_read_data),
    .link_write_valid      (park_link_write_valid),
    .link_write_tag        (park_link_write_tag),
    .link_write_next       (park_link_write_next),
    .park_write_valid      (park_write_valid),
    .park_write_tag        (park_write_tag),
    .park_write_data       (park_write_data),
    .release_read_valid    (release_read_valid),
    .release_read_tag      (release_read_tag),
    .release_read_grant    (release_read_grant),
    .release_read_data     (release_read_data),
    .free_valid            (tag_free_valid),
    .free_tag              (tag_free_tag),
    .discard_valid         (discard_valid),
    .discard_sq            (discard_sq),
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
    .context_cq_read_valid (context_cq_read_valid),
    .context_cq_read_queue (context_cq_read_queue),
    .context_cq_word       (context_cq_word),
    .write_valid           (completion_write_valid),
    .write_cq              (completion_write_cq),
    .write_slot            (completion_write_slot),
    .write_address         (completion_write_address),
    .write_entry           (completion_write_entry),
    .write_vector          (completion_write_vector),
    .write_irq_enable      (completion_write_irq_enable),
    .write_dequeue         (completion_write_dequeue),
    .count_dropped         (count_dropped),
    .cq_flushing           (cq_flushing)
  );

  nqe_axi_write #(
    .WRITE_QUEUE_DEPTH (8)
  ) u_axi_write (
    .clk                  (clk),
    .reset                (core_reset[9]),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .write_valid          (completion_write_valid),
    .write_cq             (completion_write_cq),
    .write_slot           (completion_write_slot),
    .write_address        (completion_write_address),
    .write_entry          (completion_write_entry),
    .write_vector         (completion_write_vector),
    .write_irq_enable     (completion_write_irq_enable),
    .write_dequeue        (completion_write_dequeue),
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
    .busy_query_cq        (busy_query_cq),
    .busy_query_held      (busy_query_held)
  );

  // Queue set-up of the stand-ins
  int     cq_size [4] = '{16, 4, 32, 2};
  logic   cq_irq_enable [4] = '{1'b1, 1'b0, 1'b1, 1'b1};
  logic   cq_enabled [QP];
  int     cq_tail [QP];
  int     cq_head [QP];
  logic   cq_phase [QP];
  int     cq_parked [QP];

  function automatic logic [63:0] cq_word(int queue);
    return {32'h0000_0001, 4'(queue), 16'd0, 4'd0, cq_irq_enable[queue & 3], 7'(queue + 32)};
  endfunction

  function automatic logic [63:0] cq_base(int queue);
    return {cq_word(queue)[63:12], 12'd0};
  endfunction

  // Registers stand-in: base word in cycle 4
  always @(posedge clk) begin
    if (context_cq_read_valid)
      context_cq_word <= cq_word(int'(context_cq_read_queue));
  end

  // Queue pointers stand-in: update in cycle 4, result in cycle 5
  logic       update_valid = 1'b0;
  logic [6:0] update_cq;
  logic [6:0] update_sq;
  logic       update_release;
  int         doorbell_queue [$];
  int         doorbell_value [$];
  int         disable_request = -1;
  int         flushed_expected = 0;

  always @(posedge clk) begin
    int  queue;
    int  action;
    bit  full;

    cq_head_event_valid <= 1'b0;
    cq_flush_valid      <= 1'b0;
    if (doorbell_queue.size() != 0) begin
      queue = doorbell_queue.pop_front();
      cq_head[queue] = doorbell_value.pop_front();
      cq_head_event_valid <= 1'b1;
      cq_head_event_cq    <= 7'(queue);
    end
    if (disable_request >= 0) begin
      flushed_expected += cq_parked[disable_request];
      cq_enabled[disable_request] = 1'b0;
      cq_parked[disable_request]  = 0;
      cq_flush_valid <= 1'b1;
      cq_flush_cq    <= 7'(disable_request);
      disable_request = -1;
    end

    post_result_valid <= 1'b0;
    if (update_valid) begin
      queue = int'(update_cq);
      full  = ((cq_tail[queue] + 1) % cq_size[queue & 3]) == cq_head[queue];
      if (!cq_enabled[queue])
        action = 2;
      else if (!update_release && (full || cq_parked[queue] != 0)) begin
        action = 1;
        cq_parked[queue]++;
      end
      else if (update_release && full)
        action = 1;
      else
        action = 0;
      post_result_valid   <= 1'b1;
      post_result_action  <= 2'(action);
      post_result_slot    <= 12'(cq_tail[queue]);
      post_result_phase   <= cq_phase[queue];
      post_result_sq_head <= {update_sq[3:0], 8'(cq_tail[queue])};
      if (action == 0) begin
        if (update_release)
          cq_parked[queue]--;
        cq_tail[queue] = (cq_tail[queue] + 1) % cq_size[queue & 3];
        if (cq_tail[queue] == 0)
          cq_phase[queue] = ~cq_phase[queue];
      end
    end
    update_valid   <= post_request_valid;
    update_cq      <= post_request_cq;
    update_sq      <= post_request_sq;
    update_release <= post_request_release;
  end

  // Expected completions, by SQ and CID
  logic [63:0]  expected_result [4][int];
  logic [14:0]  expected_status [4][int];
  bit           expected_error  [4][int];
  int           arrival_order [4][$];
  int           tag_owner_sq [512];
  int           tag_owner_cid [512];
  bit           tag_east [512];
  int           unknown_sent = 0;

  // Entry source: one SQ per CQ, a mix of good, failed and discarded entries
  typedef struct {
    int           sq;
    logic [15:0]  cid;
    logic [511:0] data;
    bit           discard;
    bit           failed;
    logic [14:0]  status;
  } entry_t;

  entry_t entries [$];
  int     returns = 0;
  entry_t passed [$];
  int     next_cid [4] = '{0, 0, 0, 0};
  int     entries_sent = 0;
  int     entries_discarded = 0;
  int     entries_failed = 0;

  function automatic entry_t make_entry();
    entry_t entry;
    int     kind;
    entry.sq      = $urandom_range(3);
    entry.cid     = 16'(next_cid[entry.sq]++);
    entry.discard = 1'b0;
    entry.failed  = 1'b0;
    entry.status  = '0;
    for (int word = 0; word < 16; word++)
      entry.data[32*word +: 32] = $urandom;
    entry.data[15:0]    = 16'd0;
    entry.data[31:16]   = entry.cid;
    entry.data[63:32]   = 32'($urandom_range(NAMESPACES, 1));
    entry.data[193:192] = 2'd0;
    entry.data[257:256] = 2'd0;
    entry.data[7:0]     = (entry.sq == 0) ? 8'h06 : 8'h02;
    kind = $urandom_range(19);
    case (kind)
      0: begin
        entry.data[7:0] = (entry.sq == 0) ? 8'h03 : 8'h06;
        entry.failed = 1'b1;
        entry.status = 15'h4001;
      end
      1: begin
        entry.data[9:8] = 2'd1;
        entry.failed = 1'b1;
        entry.status = 15'h4002;
      end
      2: begin
        entry.data[192] = 1'b1;
        entry.failed = 1'b1;
        entry.status = 15'h4013;
      end
      3: begin
        entry.data[63:32] = 32'(NAMESPACES + 1);
        entry.failed = entry.sq != 0;
        entry.status = 15'h400B;
      end
      4: begin
        entry.data[7:0]   = (entry.sq == 0) ? 8'h06 : 8'h00;
        entry.data[63:32] = 32'hFFFF_FFFF;
        entry.failed = 1'b0;
      end
      5: entry.discard = 1'b1;
      default: ;
    endcase
    return entry;
  endfunction

  always @(posedge clk) begin
    entry_t entry;
    if (entry_valid && entry_ready) begin
      entry = entries.pop_front();
      if (entry.discard)
        entries_discarded++;
      else if (entry.failed) begin
        entries_failed++;
        expected_result[entry.sq][int'(entry.cid)] = '0;
        expected_status[entry.sq][int'(entry.cid)] = entry.status;
        expected_error[entry.sq][int'(entry.cid)]  = 1'b1;
      end
      else
        passed.push_back(entry);
      entries_sent++;
    end
    if (!reset && core_ready && entries.size() == 0
        && next_cid[0] + next_cid[1] + next_cid[2] + next_cid[3] < COMMANDS)
      entries.push_back(make_entry());
    // Tags are reserved at the fetch grant, so no entry is offered without one
    entry_valid <= 1'b0;
    if (entries.size() != 0 && $urandom_range(3) != 0 && entries_sent - returns < 500) begin
      entry = entries[0];
      entry_valid   <= 1'b1;
      entry_data    <= entry.data;
      entry_sq      <= 7'(entry.sq);
      entry_cq      <= 7'(entry.sq);
      entry_discard <= entry.discard;
    end
  end

  // East stand-in: takes commands, answers them out of order on the credit link
  int credits = 0;
  int east_tags [$];
  int commands_seen = 0;
  logic [511:0] diag_expected;
  int last_tag = -1;

  always @(posedge clk) begin
    entry_t entry;
    int     tag;
    int     pick;
    logic [127:0] data;

    if (cpl_credit)
      credits++;

    diag_read_valid <= 1'b0;
    if (cmd_valid && cmd_ready) begin
      tag = int'(cmd_data[24:16]);
      entry = passed.pop_front();
      check("command", cmd_data[127:0], {entry.data[127:32], 7'd0, 9'(tag), entry.data[15:0]});
      check("command", cmd_data[511:128], entry.data[511:128]);
      check("tag", 128'(tag_east[tag]), 128'(0));
      tag_east[tag]      = 1'b1;
      tag_owner_sq[tag]  = entry.sq;
      tag_owner_cid[tag] = int'(entry.cid);
      east_tags.push_back(tag);
      if (commands_seen++ == 10) begin
        diag_read_valid <= 1'b1;
        diag_read_tag   <= 9'(tag);
        diag_expected   = cmd_data;
      end
    end
    if (diag_read_done)
      check("diag", diag_read_data[511:128], diag_expected[511:128]);
    cmd_ready <= $urandom_range(4) != 0;

    cpl_valid <= 1'b0;
    if (credits > 0 && last_tag >= 0 && $urandom_range(5) == 0) begin
      // A repeat of the tag sent in the cycle before
      data = {$urandom, $urandom, $urandom, $urandom};
      data[104:96] = 9'(last_tag);
      cpl_valid <= 1'b1;
      cpl_data  <= data;
      credits--;
      unknown_sent++;
      last_tag = -1;
    end
    else if (credits > 0 && east_tags.size() != 0 && $urandom_range(2) != 0) begin
      pick = $urandom_range(east_tags.size() - 1);
      tag  = east_tags[pick];
      east_tags.delete(pick);
      data = {$urandom, $urandom, $urandom, $urandom};
      data[104:96] = 9'(tag);
      expected_result[tag_owner_sq[tag]][tag_owner_cid[tag]] = data[63:0];
      expected_status[tag_owner_sq[tag]][tag_owner_cid[tag]] = data[127:113];
      expected_error[tag_owner_sq[tag]][tag_owner_cid[tag]]  = 1'b0;
      arrival_order[tag_owner_sq[tag]].push_back(tag_owner_cid[tag]);
      tag_east[tag] = 1'b0;
      cpl_valid <= 1'b1;
      cpl_data  <= data;
      credits--;
      last_tag = tag;
    end
    else begin
      last_tag = -1;
    end
    check("credit", 128'(credits < 0 || credits > 64), 128'(0));
  end

  // Command handshake
  // cmd_valid stays low for a cycle after every transfer, and a waiting command holds its data.
  bit           command_taken = 1'b0;
  bit           command_waiting = 1'b0;
  logic [511:0] command_held;
  int           commands_waited = 0;

  always @(posedge clk) begin
    if (command_taken)
      check("dispatch", 128'(cmd_valid), 128'(0));
    if (command_waiting) begin
      check("dispatch", 128'(cmd_valid), 128'(1));
      check("dispatch", 128'(cmd_data == command_held), 128'(1));
    end
    if (cmd_valid && cmd_ready && command_waiting)
      commands_waited++;
    command_taken   = cmd_valid && cmd_ready;
    command_waiting = cmd_valid && !cmd_ready;
    command_held    = cmd_data;
  end

  // AXI slave: independent AW and W, in-order B after a random delay
  logic [63:0]  aw_queue [$];
  logic [255:0] w_queue [$];
  logic [31:0]  strobe_queue [$];
  longint       b_due [$];
  int           posted_tail [4];
  logic         posted_phase [4];
  logic [127:0] cq_memory [4][32];
  bit           cq_written [4][32];
  int           posted = 0;
  int           posted_irq = 0;
  int           completed [4][int];
  longint       cycle = 0;

  always @(posedge clk) begin
    logic [63:0]  address;
    logic [255:0] data;
    logic [31:0]  strobe;
    logic [127:0] cqe;
    int           queue;
    int           slot;
    int           sq;
    int           cid;

    cycle++;
    if (m_axi_awvalid && m_axi_awready)
      aw_queue.push_back(m_axi_awaddr);
    if (m_axi_wvalid && m_axi_wready) begin
      w_queue.push_back(m_axi_wdata);
      strobe_queue.push_back(m_axi_wstrb);
    end
    while (aw_queue.size() != 0 && w_queue.size() != 0) begin
      address = aw_queue.pop_front();
      data    = w_queue.pop_front();
      strobe  = strobe_queue.pop_front();
      check("beat", 128'(address[4:0]), 128'(0));
      check("beat", 128'(strobe == 32'h0000_FFFF || strobe == 32'hFFFF_0000 || strobe == '1), 128'(1));
      queue = int'(address[31:28]);
      for (int half = 0; half < 2; half++) begin
        if (strobe[16*half]) begin
          cqe  = data[128*half +: 128];
          slot = int'((address - cq_base(queue)) >> 4) + half;
          check("order", 128'(slot), 128'(posted_tail[queue]));
          check("phase", 128'(cqe[112]), 128'(posted_phase[queue]));
          posted_tail[queue] = (posted_tail[queue] + 1) % cq_size[queue];
          if (posted_tail[queue] == 0)
            posted_phase[queue] = ~posted_phase[queue];
          sq  = int'(cqe[95:80]);
          cid = int'(cqe[111:96]);
          check("entry", 128'(sq), 128'(queue));
          check("entry", 128'(cqe[79:64]), 128'({sq[3:0], 8'(slot)}));
          check("entry", 128'(cqe[63:0]), 128'(expected_result[sq][cid]));
          check("entry", 128'(cqe[127:113]), 128'(expected_status[sq][cid]));
          check("complete", 128'(completed[sq].exists(cid)), 128'(0));
          completed[sq][cid] = 1;
          if (!expected_error[sq][cid]) begin
            check("order", 128'(cid), 128'(arrival_order[sq].pop_front()));
          end
          cq_memory[queue][slot]  = cqe;
          cq_written[queue][slot] = 1'b1;
          posted++;
          if (cq_irq_enable[queue])
            posted_irq++;
        end
      end
      b_due.push_back(cycle + longint'($urandom_range(30, 1)));
    end
    m_axi_awready <= $urandom_range(3) != 0;
    m_axi_wready  <= $urandom_range(3) != 0;

    if (m_axi_bvalid && m_axi_bready)
      void'(b_due.pop_front());
    m_axi_bvalid <= 1'b0;
    if (b_due.size() != 0 && b_due[0] <= cycle && !(m_axi_bvalid && !m_axi_bready)) begin
      m_axi_bvalid <= 1'b1;
      m_axi_bresp  <= 2'd0;
    end
    else if (m_axi_bvalid && !m_axi_bready)
      m_axi_bvalid <= 1'b1;
  end

  // Host: reads its CQs, CQ 1 slowly, CQ 3 never, and rings the head doorbell
  int  host_head [4];
  logic host_phase [4];

  always @(posedge clk) begin
    for (int queue = 0; queue < 3; queue++) begin
      if (cq_written[queue][host_head[queue]]
          && cq_memory[queue][host_head[queue]][112] == host_phase[queue]
          && $urandom_range(queue == 1 ? 12 : 2) == 0) begin
        cq_written[queue][host_head[queue]] = 1'b0;
        host_head[queue] = (host_head[queue] + 1) % cq_size[queue];
        if (host_head[queue] == 0)
          host_phase[queue] = ~host_phase[queue];
        doorbell_queue.push_back(queue);
        doorbell_value.push_back(host_head[queue]);
      end
    end
  end

  // Park list flush of CQ 3
  bit flushing_seen = 1'b0;

  always @(posedge clk)
    if (cq_flushing[3])
      flushing_seen = 1'b1;

  // Counter pulses and tag returns
  int commands_counted = 0;
  int validation_errors = 0;
  int unknown_counted = 0;
  int dropped = 0;
  int completions_counted = 0;
  int irq_counted = 0;
  int write_errors = 0;

  always @(posedge clk) begin
    if (!reset) begin
      returns             += int'(tag_return_valid[0]) + int'(tag_return_valid[1]);
      commands_counted    += int'(count_command);
      validation_errors   += int'(count_validation_error);
      unknown_counted     += int'(count_unknown_tag);
      dropped             += int'(count_dropped);
      completions_counted += int'(count_completion);
      write_errors        += int'(cq_write_error_valid);
      if (irq_count_valid) begin
        irq_counted += int'(irq_count_entries);
        check("irq", 128'(irq_count_vector == 7'd32 || irq_count_vector == 7'd34 || irq_count_vector == 7'd35), 128'(1));
      end
    end
  end

  // Tags free or waiting in a head register, whose held bits are already set
  function automatic int free_tags();
    int count;
    count = $countones(~u_tags.tag_held);
    for (int head = 0; head < int'(u_tags.free_head_count); head++)
      count += int'(u_tags.tag_held[u_tags.free_head[head]]);
    return count;
  endfunction

  // Run
  int waited;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%s", broken));
    void'($urandom(seed));
    for (int queue = 0; queue < QP; queue++) begin
      cq_enabled[queue] = queue < 4;
      cq_tail[queue]    = 0;
      cq_head[queue]    = 0;
      cq_phase[queue]   = 1'b1;
      cq_parked[queue]  = 0;
    end
    for (int queue = 0; queue < 4; queue++) begin
      posted_tail[queue]  = 0;
      posted_phase[queue] = 1'b1;
      host_head[queue]    = 0;
      host_phase[queue]   = 1'b1;
    end

    repeat (10) @(posedge clk);
    reset <= 1'b0;
    repeat (20) @(posedge clk);
    core_ready <= 1'b1;

    // Traffic until every entry has left and every completion but those of CQ 3 is posted
    waited = 0;
    while (waited < 200000 && (entries_sent < COMMANDS || passed.size() != 0 || east_tags.size() != 0
                               || posted + cq_parked[3] < entries_sent - entries_discarded
                               || b_due.size() != 0)) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);

    // Disable CQ 3, whose parked completions are flushed
    check("flush", 128'(cq_parked[3] > 0), 128'(1));
    disable_request = 3;
    repeat (2000) @(posedge clk);

    check("flush", 128'(dropped), 128'(flushed_expected));
    check("flush", 128'(flushing_seen), 128'(1));
    check("flush", 128'(cq_flushing), 128'(0));
    check("complete", 128'(posted + dropped), 128'(entries_sent - entries_discarded));
    check("return", 128'(returns), 128'(entries_sent));
    check("free", 128'(free_tags()), 128'(512));
    check("free", 128'(u_tags.free_head_count), 128'(2));
    check("unknown", 128'(unknown_counted), 128'(unknown_sent));
    check("dispatch", 128'(commands_waited > 20), 128'(1));
    check("credit", 128'(credits), 128'(64));
    check("counter", 128'(commands_counted), 128'(entries_sent - entries_discarded - entries_failed));
    check("counter", 128'(validation_errors), 128'(entries_failed));
    check("counter", 128'(completions_counted), 128'(posted));
    check("irq", 128'(irq_counted), 128'(posted_irq));
    check("counter", 128'(write_errors), 128'(0));

    $display("entries %0d, failed %0d, discarded %0d, posted %0d, dropped %0d, unknown %0d, cycles %0d",
             entries_sent, entries_failed, entries_discarded, posted, dropped, unknown_sent, cycle);
    $display("commands taken after waiting for cmd_ready %0d", commands_waited);
    foreach (checked[name])
      $display("check %s: %0d comparisons", name, checked[name]);
    if (checked.size() != 16) begin
      errors++;
      $display("BENCH ERROR %0d of 16 checks ran", checked.size());
    end
    if (broken != "" && !broken_done) begin
      errors++;
      $display("BENCH ERROR no check named %s to break", broken);
    end
    if (errors != 0)
      $fatal(1, "BENCH FAIL %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
