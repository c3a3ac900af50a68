// Test phases of nqe_tb, included in its module

  int configured[$];

  task automatic step(string name);
    $display("STEP %s at cycle %0d", name, cycle);
  endtask

  function automatic void quiet_neighbours();
    read_latency = 40;
    arready_stall_percent = 0;
    arready_stretches = 0;
    awready_stall_percent = 0;
    wready_stall_percent = 0;
    b_delay_low = 2;
    b_delay_high = 8;
    cmd_ready_stall_percent = 0;
    irq_ready_stall_percent = 0;
    irq_ready_hold_low = 0;
    east_delay_low = 5;
    east_delay_high = 40;
    east_hold = 0;
    east_status_percent = 10;
    east_send_percent = 100;
    ring_foreign_percent = 0;
    /*verilator unroll_disable*/
    for (int q = 0; q < MAX_QUEUES; q++) begin
      read_error_bursts[q] = 0;
      write_error_writes[q] = 0;
    end
  endfunction

  function automatic void busy_neighbours();
    quiet_neighbours();
    read_latency = run_random.range(20, 120);
    arready_stall_percent = 30;
    awready_stall_percent = 30;
    wready_stall_percent = 30;
    b_delay_low = 1;
    b_delay_high = 30;
    cmd_ready_stall_percent = 30;
    irq_ready_stall_percent = 40;
    east_delay_low = 0;
    east_delay_high = 200;
    ring_foreign_percent = 30;
  endfunction

  task automatic setup_pairs(int first, int last, int sq_size, int cq_size);
    /*verilator unroll_disable*/
    for (int q = first; q <= last; q++) begin
      setup_pair(q, sq_size, cq_size, 1 + q % 3, q % 32, 1'b0);
      configured.push_back(q);
    end
  endtask

  // Rest, then counters, STATUS, credits and a few queues' registers against the model
  task automatic end_phase_checks(bit allow_parked = 0);
    int checked;
    wait_quiet(200000, allow_parked);
    if (credits != CREDITS || inject("credits_returned"))
      bench_error($sformatf("the east holds %0d credits at rest, expected all 64 back", credits));
    check_counters();
    checked = 0;
    foreach (configured[i]) begin
      if (checked < 3 || i == configured.size() - 1)
        check_queue_registers(configured[i]);
      checked++;
    end
  endtask

  // Cycles per event over the middle 80% of a saturated stretch
  function automatic real cycles_per_event(longint times[$]);
    int low;
    int high;
    if (times.size() < 20)
      return 1.0e9;
    low = times.size() / 10;
    high = times.size() - 1 - times.size() / 10;
    return real'(times[high] - times[low]) / real'(high - low);
  endfunction

  task automatic wait_east_holds(int count, int limit = 50000);
    longint started;
    started = cycle;
    while (model.east.size() < count) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        bench_error($sformatf("the east holds %0d commands, expected %0d", model.east.size(), count));
        return;
      end
    end
    if (inject("east_holds"))
      bench_error($sformatf("the east holds %0d commands, expected %0d", model.east.size(), count + 1));
  endtask

  // Sustained workload
  task automatic test_workload();
    real command_rate_single;
    real command_rate_eight;
    real completion_rate;
    start_phase("workload");
    quiet_neighbours();
    read_latency = 200;
    east_delay_low = 10;
    east_delay_high = 60;
    setup_pairs(1, 32, 256, 256);
    setup_pairs(33, 36, 1024, 1024);
    /*verilator unroll_disable*/
    for (int q = 1; q <= 36; q++)
      host_cq_batch[q] = 8;

    step("One-entry bursts from many queues");
    model.command_cycles.delete();
    model.record_cycles = 1;
    /*verilator unroll_disable*/
    for (int q = 1; q <= 32; q++)
      submit(q, 24, 1, 1);
    wait_quiet(100000);
    command_rate_single = cycles_per_event(model.command_cycles);

    step("Eight-entry bursts from few queues");
    model.command_cycles.delete();
    /*verilator unroll_disable*/
    for (int q = 33; q <= 36; q++)
      submit(q, 192, 64);
    wait_quiet(100000);
    command_rate_eight = cycles_per_event(model.command_cycles);

    step("Completions every cycle from a full east");
    east_hold = 1;
    east_delay_low = 0;
    east_delay_high = 0;
    /*verilator unroll_disable*/
    for (int q = 1; q <= 32; q++)
      submit(q, 13, 13);
    wait_submitted();
    wait_east_holds(416);
    wait_cycles(20);
    model.posted_cycles.delete();
    east_hold = 0;
    wait_quiet(100000);
    completion_rate = cycles_per_event(model.posted_cycles);
    model.record_cycles = 0;

    $display("one-entry bursts: %0.3f cycles per command, eight-entry bursts: %0.3f", command_rate_single,
             command_rate_eight);
    $display("FIGURE cmd_cycles_per_command %0.3f",
             command_rate_single > command_rate_eight ? command_rate_single : command_rate_eight);
    $display("FIGURE cpl_cycles_per_completion %0.3f", completion_rate);
    end_phase_checks();
  endtask

  // Uncontended latency
  task automatic test_latency();
    start_phase("latency");
    quiet_neighbours();
    read_latency = 30;
    east_delay_low = 0;
    east_delay_high = 2;
    east_status_percent = 0;
    setup_pair(0, 64, 64);
    configured.push_back(0);
    setup_pairs(1, 4, 64, 64);
    model.command_latency_worst = 0;
    model.completion_latency_worst = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 48; i++) begin
      submit(run_random.below(5), 1, 1, 1);
      wait_quiet(5000);
    end
    $display("FIGURE cmd_latency_cycles %0d", model.command_latency_worst);
    $display("FIGURE cpl_latency_cycles %0d", model.completion_latency_worst);
    if (model.command_latency_worst > 10 - (inject("command_latency") ? 10 : 0))
      bench_error($sformatf("command latency %0d cycles, the cap is 10", model.command_latency_worst));
    if (model.completion_latency_worst > 10 - (inject("completion_latency") ? 10 : 0))
      bench_error($sformatf("completion latency %0d cycles, the cap is 10", model.completion_latency_worst));
    end_phase_checks();
  endtask

  // Ring read of ID while rst_n falls: the right data or the error response
  task automatic ring_read_through_reset(int offset);
    int        id;
    longint    started;
    bit [31:0] value;
    id = ring_next_id++;
    ring_requests.push_back('{id, KIND_READ, REG_ID, 32'h0, 1'b0});
    started = cycle;
    while (ring_requests.size() > 0 && ring_requests[0].id == id && ring_in_slot == 0 && cycle - started < 2000)
      @(posedge clk);
    wait_cycles(offset);
    core_reset(128);
    started = cycle;
    while (!ring_result_kind.exists(id) && cycle - started < 20000)
      @(posedge clk);
    if (!ring_result_kind.exists(id) || inject("reset_read_answer"))
      bench_error($sformatf("ring read with rst_n at core cycle %0d never answered", offset));
    else begin
      if (ring_result_kind[id] == KIND_READ_RESPONSE && (ring_result_data[id] != ID_VALUE || inject("reset_read_data")))
        bench_error($sformatf("ring read with rst_n at core cycle %0d returned %08h, expected ID or the error response",
                              offset, ring_result_data[id]));
      else if (ring_result_kind[id] != KIND_READ_RESPONSE && ring_result_kind[id] != KIND_ERROR)
        bench_error($sformatf("ring read with rst_n at core cycle %0d ended with kind %0d", offset, ring_result_kind[id]));
      ring_result_kind.delete(id);
      ring_result_data.delete(id);
    end
    wait_core_ready();
  endtask

  task automatic traffic(int first, int last, int entries, int batch);
    /*verilator unroll_disable*/
    for (int q = first; q <= last; q++)
      submit(q, entries, run_random.range(1, batch));
  endtask

  task automatic test_reset();
    bit [31:0] value;
    int        kind;
    int        id;
    longint    started;
    int        read_cycles;

    step("Both resets at minimum length from the start; a doorbell and a ring read wait for the first cycles");
    $display("PHASE reset start at cycle %0d", cycle);
    fork
      begin
        core_reset(128);
        ring_doorbell(1, 0, 1);
      end
      ring_reset(16);
      begin
        wait (ring_rst_n === 1'b0);
        ring_requests.push_back('{ring_next_id++, KIND_READ, REG_ID, 32'h0, 1'b0});
      end
    join
    reset_acted = 1;
    ring_reset_acted = 1;
    wait_core_ready();
    wait_cycles(4);
    if (doorbell_accepted_at.size() != 1 || doorbell_accepted_at[0] != core_ready_at || inject("first_doorbell"))
      bench_error($sformatf("the doorbell waiting for start-up was not accepted in the first ready cycle (%0d)",
                            core_ready_at));
    wait (ring_requests.size() == 0);
    if (ring_first_flit_at != ring_release_at + 5)
      bench_error($sformatf("bench: the first ring flit went at ring cycle %0d, the reset ended at %0d", ring_first_flit_at, ring_release_at));
    wait_cycles(400);
    ring_read(REG_QUEUE_PAIRS, value);
    model.queue_pairs = int'(value);
    check_counters();
    ring_write(REG_NN, 16);

    step("Core reset alone in mid-traffic, with reads of ID going on over the ring");
    busy_neighbours();
    ring_foreign_percent = 0;
    setup_pairs(1, 6, 64, 16);
    traffic(1, 6, 60, 8);
    wait_cycles(1500);
    fork
      core_reset(128);
      begin
        repeat (6) begin
          ring_access(KIND_READ, REG_ID, 0, kind, value);
          if (kind == KIND_READ_RESPONSE && (value != ID_VALUE || inject("reset_id_read")))
            bench_error($sformatf("ID read across a core reset returned %08h", value));
        end
      end
    join
    configured.delete();
    wait_core_ready();
    quiet_neighbours();
    check_register(queue_register(1, SQ_CONFIG));
    check_register(queue_register(1, CQ_POINTERS));
    check_register(REG_TICK_CYCLES);
    check_register(REG_TAG_LIMIT);
    check_counters();
    ring_write(REG_NN, 16);
    busy_neighbours();
    setup_pairs(1, 4, 64, 16);
    traffic(1, 4, 50, 8);
    end_phase_checks();

    step("Ring reset alone in mid-traffic, with a write in flight; the core goes on");
    traffic(1, 4, 80, 8);
    wait_cycles(500);
    id = ring_next_id++;
    ring_requests.push_back('{id, KIND_WRITE, REG_NN, 32'd77, 1'b0});
    while (!ring_outstanding)
      @(posedge ring_clk);
    repeat (run_random.range(0, 3)) @(posedge ring_clk);
    ring_reset(16);
    if (ring_result_kind.exists(id) && ring_result_kind[id] != RING_LOST && ring_result_kind[id] != KIND_WRITE_RESPONSE)
      bench_error($sformatf("ring write across a ring reset ended with kind %0d", ring_result_kind[id]));
    ring_result_kind.delete(id);
    ring_read(REG_NN, value);
    if ((value != 77 && value != 16) || inject("ring_reset_write"))
      bench_error($sformatf("NN reads %0d after a ring reset during its write, expected 16 or 77", value));
    model.namespaces = value;
    if (ring_first_flit_at != ring_release_at + 5)
      bench_error("bench: the first ring flit after the ring reset did not go in the first permitted slot");
    check_register(REG_ID);
    ring_write(REG_NN, 16);
    end_phase_checks();

    step("Ring reset alone while idle; the first flit reads ID");
    ring_reset(16);
    check_register(REG_ID);

    step("rst_n asserted in each core cycle of a ring read");
    quiet_neighbours();
    configured.delete();
    started = cycle;
    ring_read(REG_ID, value);
    read_cycles = int'(cycle - started);
    $display("a ring read takes %0d core cycles; rst_n falls at each of them", read_cycles);
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= read_cycles; offset++)
      ring_read_through_reset(offset);

    step("Both resets at minimum length in mid-traffic");
    ring_write(REG_NN, 16);
    busy_neighbours();
    setup_pairs(1, 3, 32, 8);
    traffic(1, 3, 40, 8);
    wait_cycles(800);
    fork
      core_reset(128);
      ring_reset(16);
    join
    wait_core_ready();
    quiet_neighbours();
    configured.delete();
    wait_cycles(200);
    ring_write(REG_NN, 16);
    setup_pairs(1, 3, 32, 8);
    traffic(1, 3, 40, 8);
    end_phase_checks();
  endtask

  // DIAG_DATA of parked tags, even and odd in turn. A parked completion fills one 128-bit quarter
  // of its tag's row, and the command stays in the other three.
  task automatic check_parked_rows(int q, int count);
    nqe_completion parked[$];
    int            checked;
    parked = model.cq_east[q];
    checked = 0;
    /*verilator unroll_disable*/
    foreach (parked[i]) begin
      int         tag;
      int         replaced;
      bit [31:0]  value;
      bit [511:0] row;
      bit [511:0] command;
      bit [127:0] quarter;
      tag = parked[i].command.tag;
      if (checked == count || tag % 2 != checked % 2)
        continue;
      ring_write(REG_DIAG_TAG, 32'(tag));
      /*verilator unroll_disable*/
      for (int word = 0; word < 16; word++) begin
        ring_read(REG_DIAG_DATA + 20'(word), value);
        row[32 * word +: 32] = value;
      end
      if (inject("diag_parked"))
        row[500] = ~row[500];
      command = parked[i].command.data;
      command[31:16] = 16'(tag);
      replaced = 0;
      /*verilator unroll_disable*/
      for (int part = 0; part < 4; part++) begin
        quarter = row[128 * part +: 128];
        if (quarter == command[128 * part +: 128])
          continue;
        if (quarter[63:0] == parked[i].result && quarter[104:96] == 9'(tag) && quarter[127:113] == parked[i].status)
          replaced++;
        else
          replaced += 4;
      end
      if (replaced != 1)
        bench_error($sformatf("DIAG_DATA of parked tag %0d reads %0h, expected its command %0h with one quarter holding the completion (result %0h)",
                              tag, row, command, parked[i].result));
      checked++;
    end
    if (checked < count)
      bench_error($sformatf("bench: found %0d parked tags of CQ %0d to read, wanted %0d", checked, q, count));
  endtask

  // CQ full, parking, release and flush
  task automatic test_cqfull();
    longint started;
    longint posted_before;
    int     parked_count;
    start_phase("cq full");
    quiet_neighbours();
    ring_write(REG_TAG_LIMIT, 200);
    setup_pair(0, 64, 64);
    setup_pair(1, 256, 16);
    setup_pair(2, 256, 16);
    setup_pair(3, 64, 64);
    configured = '{0, 1, 2, 3};

    step("CQ 1 fills and parks 64 or more while CQ 0 goes on");
    host_consume[1] = 0;
    east_delay_low = 0;
    east_delay_high = 20;
    submit(1, 100, 8);
    started = cycle;
    while (model.parked(1) < 85 && cycle - started < 20000)
      @(posedge clk);
    if (model.parked(1) < 85 || inject("parked_count"))
      bench_error($sformatf("CQ 1 holds %0d completions waiting, expected 85", model.parked(1)));
    posted_before = model.cq_posted[0];
    submit(0, 40, 4);
    submit(3, 40, 4);
    wait_submitted();
    wait_quiet(20000, 1);
    if (model.cq_posted[0] != posted_before + 40 || inject("cq0_posts"))
      bench_error($sformatf("CQ 0 posted %0d of 40 while CQ 1 was full", model.cq_posted[0] - posted_before));
    if (credits != CREDITS || inject("parked_credits"))
      bench_error($sformatf("the east holds %0d credits while CQ 1 parks, expected 64", credits));
    check_register(queue_register(1, QUEUE_STATUS));
    check_parked_rows(1, 4);

    step("Head doorbells release them in arrival order");
    host_consume[1] = 1;
    host_cq_batch[1] = 4;
    wait_quiet(40000);
    check_counters();

    step("Releases go ahead of new arrivals, which wait in staging");
    host_consume[1] = 0;
    submit(1, 60, 8);
    started = cycle;
    while (model.parked(1) < 40 && cycle - started < 20000)
      @(posedge clk);
    wait_quiet(20000, 1);
    east_hold = 1;
    submit(3, 40, 8);
    submit(1, 10, 5);
    wait_submitted();
    wait_east_holds(50);
    east_delay_low = 0;
    east_delay_high = 0;
    east_send_percent = 60;
    host_cq_batch[1] = 15;
    host_consume[1] = 1;
    wait_cycles(2);
    east_hold = 0;
    wait_quiet(20000);
    east_send_percent = 100;
    east_delay_high = 20;
    check_counters();

    step("Park again, then disable the CQ: the parked ones are dropped and every tag comes back");
    host_consume[2] = 0;
    submit(2, 60, 8);
    started = cycle;
    while ((model.parked(2) < 45 || model.east.size() > 0) && cycle - started < 20000)
      @(posedge clk);
    wait_cycles(100);
    disable_sq(2);
    disable_cq(2);
    wait_quiet(20000);
    check_counters();
    check_queue_registers(2);
    setup_pair(2, 256, 16);
    check_register(REG_STATUS);
    check_register(queue_register(2, SQ_CONFIG));
    host_consume[2] = 1;
    submit(2, 20, 4);
    wait_quiet(20000);

    step("Back-to-back completions to one CQ post on consecutive cycles");
    east_hold = 1;
    submit(3, 40, 8);
    wait_submitted();
    wait_east_holds(40);
    wait_cycles(20);
    model.posted_cycles.delete();
    model.record_cycles = 1;
    east_hold = 0;
    east_delay_low = 0;
    east_delay_high = 0;
    wait_quiet(20000);
    model.record_cycles = 0;
    if (cycles_per_event(model.posted_cycles) > 1.0 || inject("consecutive_posts"))
      bench_error($sformatf("back-to-back completions to one CQ posted at %0.2f cycles each",
                            cycles_per_event(model.posted_cycles)));

    step("Head doorbells in the cycles around a completion to a full CQ");
    east_delay_low = 0;
    east_delay_high = 0;
    /*verilator unroll_disable*/
    for (int offset = -3; offset <= 6; offset++) begin
      longint sent;
      int     free_slots;
      host_consume[1] = 0;
      free_slots = model.cq_size(1) - 1 - (model.cq_tail[1] - model.cq_head[1] + model.cq_size(1)) % model.cq_size(1);
      submit(1, free_slots, 8);
      wait_quiet(10000);
      east_hold = 1;
      submit(1, 1, 1);
      wait_submitted();
      wait_east_holds(1);
      wait_cycles(20);
      posted_before = model.cq_posted[1];
      if (offset < 0) begin
        host_cq_head[1] = model.cq_acknowledged[1];
        ring_doorbell(1, 1, host_cq_head[1]);
        wait_cycles(-offset);
      end
      sent = cycle;
      east_hold = 0;
      @(posedge clk);
      east_hold = 1;
      if (offset >= 0) begin
        wait_cycles(offset);
        host_cq_head[1] = model.cq_acknowledged[1];
        ring_doorbell(1, 1, host_cq_head[1]);
      end
      started = cycle;
      while (model.cq_posted[1] == posted_before && cycle - started < 200)
        @(posedge clk);
      if (model.cq_posted[1] == posted_before || inject("doorbell_post"))
        bench_error($sformatf("completion to a full CQ with a head doorbell %0d cycles from it was not posted", offset));
      else if (cycle - sent > 40 + (offset > 0 ? offset : 0) || inject("doorbell_release"))
        bench_error($sformatf("completion with a head doorbell %0d cycles from it posted after %0d cycles",
                              offset, cycle - sent));
      east_hold = 0;
      host_consume[1] = 1;
      wait_quiet(5000);
    end

    step("CQ 8 releases its parked completions while CQ 6 keeps parking and releasing");
    release_turns();

    step("A CQ that the host stops reading while other queues and the admin queue go on");
    ring_write(REG_TAG_LIMIT, 128);
    setup_pair(4, 1024, 64);
    setup_pair(5, 1024, 64);
    host_consume[4] = 0;
    ring_write(queue_register(5, SQ_CONFIG), model.sq_config[5] & 32'h7FFF_FFFF);
    ring_write(queue_register(5, SQ_CONFIG), {1'b1, 8'b0, 7'd4, 2'b0, 2'd2, 12'd1023});
    submit(4, 400, 8);
    submit(5, 400, 8);
    submit(3, 200, 4);
    submit(0, 60, 2);
    started = cycle;
    while ((host_remaining[3] > 0 || host_remaining[0] > 0) && cycle - started < 60000)
      @(posedge clk);
    wait_cycles(2000);
    if (host_remaining[3] > 0 || host_remaining[0] > 0 || inject("others_go_on"))
      bench_error("queues 0 and 3 stopped while the host did not read CQ 4");
    if (model.sq_held[4] > 128 || model.sq_held[5] > 128 || inject("stuck_tag_limit"))
      bench_error($sformatf("SQs 4 and 5 hold %0d and %0d tags with a limit of 128", model.sq_held[4], model.sq_held[5]));
    if (model.sq_held[4] + model.sq_held[5] < 200 || inject("stuck_tags"))
      bench_error($sformatf("SQs of the unread CQ hold only %0d tags", model.sq_held[4] + model.sq_held[5]));
    host_consume[4] = 1;
    host_cq_batch[4] = 16;
    end_phase_checks();
  endtask

  // Both CQs park, then the host reads both while SQ 6 keeps sending. The release engine serves
  // one parked completion about every 12 cycles, and CQ 8 must get every other turn while both
  // have releases due, so its 40 or more take about 2 x 40 x 12 = 960 cycles. The bound is three
  // times that, for the doorbells that the host sends after each B response.
  task automatic release_turns();
    longint started;
    longint release_bound;
    setup_pair(6, 1024, 16);
    setup_pair(8, 1024, 16);
    configured.push_back(8);
    host_consume[6] = 0;
    host_consume[8] = 0;
    east_delay_low = 0;
    east_delay_high = 20;
    submit(6, 120, 8);
    submit(8, 60, 8);
    started = cycle;
    while ((model.parked(6) < 90 || model.parked(8) < 40 || model.east.size() > 0) && cycle - started < 20000)
      @(posedge clk);
    release_bound = 3 * 2 * model.parked(8) * 12;
    host_cq_batch[6] = 1;
    host_cq_batch[8] = 1;
    host_consume[6] = 1;
    host_consume[8] = 1;
    submit(6, 300, 8);
    started = cycle;
    while (model.parked(8) > 0 && cycle - started < release_bound)
      @(posedge clk);
    $display("CQ 8 released its parked completions in %0d cycles with %0d of CQ 6 still waiting",
             cycle - started, model.parked(6));
    if (model.parked(8) > 0 || inject("release_turns"))
      bench_error($sformatf("CQ 8 still holds %0d parked completions %0d cycles after the host read it, while CQ 6 released",
                            model.parked(8), cycle - started));
    if (model.parked(6) < 16 || inject("release_contention"))
      bench_error($sformatf("bench: CQ 6 holds only %0d completions when CQ 8 is done, so its releases did not compete",
                            model.parked(6)));
    wait_quiet(40000);
    check_counters();
  endtask

  // Validation, read, write and tag errors, and invalid doorbells
  task automatic test_errors();
    int        tag;
    longint    started;
    bit [31:0] value;
    bit [31:0] invalid_before;
    int        sent;
    int        beyond[7] = '{48, 49, 63, 64, 65, 127, 129};
    start_phase("errors");
    quiet_neighbours();
    setup_pair(0, 64, 64);
    setup_pairs(1, 4, 64, 64);
    configured.push_front(0);

    step("Every validation failure, on the admin and an NVM queue");
    /*verilator unroll_disable*/
    for (int kind = ENTRY_BAD_OPCODE; kind <= ENTRY_FLUSH_ALL; kind++) begin
      if (kind != ENTRY_BAD_NSID_ZERO && kind != ENTRY_BAD_NSID_HIGH && kind != ENTRY_FLUSH_ALL) begin
        host_next_kind[0].push_back(entry_kind_t'(kind));
        host_next_kind[0].push_back(ENTRY_VALID);
      end
      host_next_kind[1].push_back(entry_kind_t'(kind));
      host_next_kind[1].push_back(ENTRY_VALID);
      host_next_kind[1].push_back(entry_kind_t'(kind));
    end
    submit(0, host_next_kind[0].size(), 3);
    submit(1, host_next_kind[1].size(), 5);
    host_error_percent[2] = 50;
    submit(2, 80, 8);
    end_phase_checks();

    step("Read error on the first beat of a burst: the SQ faults and fetches nothing more");
    read_error_bursts[3] = 1;
    read_error_beat = 0;
    submit(3, 30, 8);
    wait_cycles(3000);
    if (!model.sq_faulted[3] || inject("read_fault"))
      bench_error("SQ 3 not faulted after a read error");
    host_remaining[3] = 0;
    wait_quiet(20000);
    check_register(REG_STATUS);
    check_queue_registers(3);
    ring_write(REG_STATUS, 32'h1F);
    disable_sq(3);
    setup_sq(3, 64, 3);
    check_register(queue_register(3, QUEUE_STATUS));
    submit(3, 20, 4);
    step("A one-entry burst with the error on its last beat");
    wait_quiet(20000);
    read_error_bursts[4] = 1;
    read_error_beat = 1;
    submit(4, 1, 1, 1);
    wait_quiet(20000);
    check_register(queue_register(4, QUEUE_STATUS));
    disable_sq(4);
    setup_sq(4, 64, 4);
    end_phase_checks();

    step("Write error with completions parked behind it: the CQ faults, drops them and all later ones");
    setup_pair(5, 64, 4);
    host_consume[5] = 0;
    b_delay_low = 300;
    b_delay_high = 300;
    write_error_writes[5] = 1;
    submit(5, 3, 3);
    wait_quiet(20000, 1);
    b_delay_low = 2;
    b_delay_high = 8;
    submit(5, 2, 2);
    wait_quiet(20000, 1);
    check_register(queue_register(5, QUEUE_STATUS));
    check_counters();
    disable_cq(5);
    disable_sq(5);
    setup_pair(5, 64, 4);
    host_consume[5] = 1;
    submit(5, 6, 2);
    end_phase_checks();
    ring_write(REG_STATUS, 32'h1F);

    step("Repeated tags back to back, an unknown tag, and a repeat 500 cycles later with the CQ full");
    east_hold = 1;
    submit(1, 2, 2);
    wait_submitted();
    wait_east_holds(2);
    wait_quiet_fetch();
    tag = east_tags[0];
    forced_completions.push_back(completion_data(run_random, tag));
    forced_completions.push_back(completion_data(run_random, tag));
    east_tags.delete(0);
    east_release.delete(0);
    /*verilator unroll_disable*/
    for (int t = 0; t < TAGS; t++)
      if (!model.tag_in_east(t) && t != tag) begin
        forced_completions.push_back(completion_data(run_random, t));
        break;
      end
    wait_cycles(100);
    east_hold = 0;
    wait_quiet(20000);
    check_counters();

    setup_pair(6, 64, 2);
    configured.push_back(6);
    host_consume[6] = 0;
    submit(6, 1, 1);
    wait_quiet(20000);
    east_hold = 1;
    submit(6, 1, 1);
    wait_submitted();
    wait_east_holds(1);
    wait_quiet_fetch();
    tag = east_tags[0];
    forced_completions.push_back(completion_data(run_random, tag));
    east_tags.delete(0);
    east_release.delete(0);
    wait_cycles(500);
    forced_completions.push_back(completion_data(run_random, tag));
    wait_cycles(100);
    check_register(REG_UNKNOWN_TAGS);
    host_consume[6] = 1;
    east_hold = 0;
    end_phase_checks();

    step("Invalid doorbells: misaligned, past the queue pairs, disabled queue, value too large");
    ring_doorbell(1, 0, 0);
    raw_doorbell(8 * 1 + 1, 0);
    raw_doorbell(8 * 1 + 6, 0);
    raw_doorbell(32'(8 * model.queue_pairs), 0);
    raw_doorbell(32'(8 * model.queue_pairs + 4), 0);
    raw_doorbell(32'hFFFF_FFF8, 0);
    ring_doorbell(9, 0, 1);
    ring_doorbell(9, 1, 1);
    ring_doorbell(1, 0, 64);
    ring_doorbell(1, 1, 64);
    ring_doorbell(1, 0, 32'hFFFF_FFFF);
    wait_quiet(2000);
    check_counters();
    ring_write(REG_STATUS, 32'h1);
    check_register(REG_STATUS);

    step("Doorbells to queues from QUEUE_PAIRS to 127, and to 129, which is queue 1 in 7 bits");
    ring_read(REG_INVALID_DOORBELLS, value);
    invalid_before = value;
    sent = 0;
    /*verilator unroll_disable*/
    foreach (beyond[i]) begin
      if (beyond[i] < model.queue_pairs)
        continue;
      // A queue number cut to 6 or 7 bits would hit enabled SQ 1 with a tail it does not have yet
      ring_doorbell(beyond[i], 0, (model.sq_tail[1] + 1) % model.sq_size(1));
      ring_doorbell(beyond[i], 1, 1);
      sent += 2;
    end
    wait_quiet(2000);
    ring_read(REG_INVALID_DOORBELLS, value);
    if (value != invalid_before + 32'(sent) || inject("beyond_doorbells"))
      bench_error($sformatf("INVALID_DOORBELLS went from %0d to %0d after %0d doorbells to queues past QUEUE_PAIRS",
                            invalid_before, value, sent));
    check_counters();
    check_queue_registers(1);
    ring_write(REG_STATUS, 32'h1);

    step("Tag pool: non-admin queues get 496 tags, the admin queue the last 16, all distinct");
    ring_write(REG_TAG_LIMIT, 128);
    // SQ 2 still draws invalid entries from the first step, and their tags would come back
    /*verilator unroll_disable*/
    for (int q = 1; q <= 4; q++) begin
      host_error_percent[q] = 0;
      disable_sq(q);
    end
    /*verilator unroll_disable*/
    for (int q = 1; q <= 4; q++)
      setup_sq(q, 256, q);
    east_hold = 1;
    /*verilator unroll_disable*/
    for (int q = 1; q <= 4; q++)
      submit(q, 200, 8);
    wait_cycles(4000);
    if (model.east.size() != TAGS - ADMIN_RESERVE || inject("tag_pool"))
      bench_error($sformatf("the east holds %0d commands of non-admin SQs, expected 496", model.east.size()));
    /*verilator unroll_disable*/
    for (int q = 1; q <= 4; q++)
      if (model.sq_held[q] > 128 || inject("pool_limit"))
        bench_error($sformatf("SQ %0d holds %0d tags, past its limit of 128", q, model.sq_held[q]));
    submit(0, 20, 4);
    wait_cycles(1500);
    if (model.east.size() != TAGS || inject("pool_admin"))
      bench_error($sformatf("the east holds %0d commands with the admin queue, expected all 512 tags", model.east.size()));
    east_hold = 0;
    end_phase_checks();

    start_phase("errors, unknown tags as a tag is taken");
    stray_tags();
  endtask

  // A completion of an unknown tag that equals the tag the next command takes, sent 0 to 12
  // cycles after the entry's last R beat, so that one of them meets the tag's allocation. After a
  // reset the free list hands out tags in order, and the bench checks that the command took the
  // tag it guessed. The real completion, with the same data, follows as soon as the command has
  // left. Exactly one of the two must post and the other count as unknown.
  task automatic stray_tags();
    longint     started;
    longint     posted_before;
    int         tag;
    bit [31:0]  unknown_before;
    bit [31:0]  unknown_after;
    bit [127:0] data;
    quiet_neighbours();
    read_latency = 10;
    setup_pair(1, 64, 64);
    configured = '{1};
    wait_quiet(2000);
    ring_read(REG_UNKNOWN_TAGS, unknown_before);
    east_hold = 1;
    tag = 0;
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= 12; offset++) begin
      posted_before = model.cq_posted[1];
      data = completion_data(run_random, tag);
      submit(1, 1, 1, 1);
      started = cycle;
      while (!(m_axi_rvalid && m_axi_rready && m_axi_rlast) && cycle - started < 2000)
        @(posedge clk);
      wait_cycles(offset);
      forced_completions.push_back(data);
      started = cycle;
      while (east_tags.size() == 0 && cycle - started < 200)
        @(posedge clk);
      if (east_tags.size() == 0 || east_tags[0] != tag || inject("stray_tag")) begin
        bench_error($sformatf("bench: the command after the stray of tag %0d took tag %0d, so the case is not reached",
                              tag, east_tags.size() > 0 ? east_tags[0] : -1));
        break;
      end
      forced_completions.push_back(data);
      east_tags.delete(0);
      east_release.delete(0);
      started = cycle;
      while (model.cq_posted[1] == posted_before && cycle - started < 200)
        @(posedge clk);
      if (model.cq_posted[1] == posted_before || inject("stray_posts"))
        bench_error($sformatf("command with tag %0d not posted after a completion of that tag came %0d cycles after its last R beat",
                              tag, offset));
      wait_quiet(5000);
      tag++;
    end
    east_hold = 0;
    ring_read(REG_UNKNOWN_TAGS, unknown_after);
    if (unknown_after - unknown_before != 13 || inject("stray_unknown"))
      bench_error($sformatf("UNKNOWN_TAGS rose by %0d for 13 completions of tags not in use", unknown_after - unknown_before));
    end_phase_checks();
  endtask

  task automatic wait_quiet_fetch();
    longint started;
    started = cycle;
    while ((model.bursts.size() > 0 || model.expected_commands.size() > 0) && cycle - started < 20000)
      @(posedge clk);
    wait_cycles(20);
  endtask

  // SQ identifier of a CQ entry as the host sees it in memory
  function automatic int cq_entry_sq(int q, int slot);
    bit [63:0]  address;
    bit [255:0] line;
    address = model.cq_base(q) + 64'(16 * slot);
    line = memory_line(address);
    return int'(line[128 * (slot % 2) + 80 +: 16]);
  endfunction

  // Interrupts by count, by time, merged and lowest first
  task automatic test_interrupts();
    longint first;
    longint seen;
    int     count_before;
    longint posted_before;
    longint other_posted_before;
    longint vector_four_before;
    longint vector_five_before;
    int     first_slot;
    start_phase("interrupts");
    quiet_neighbours();
    east_status_percent = 0;
    setup_pair(1, 64, 64, 1, 5, 1);
    setup_pair(2, 64, 64, 1, 2, 1);
    setup_pair(3, 64, 64, 1, 9, 1);
    setup_pair(4, 64, 64, 1, 7, 0);
    configured = '{1, 2, 3, 4};

    step("Count threshold of 4, time out of reach");
    ring_write(REG_TICK_CYCLES, 20'hFFFFF);
    ring_write(REG_COALESCE, {8'd255, 8'd3});
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) begin
      submit(1, 1, 1, 1);
      wait_quiet(5000);
      count_before = model.irq_log_vector.size();
      if (i % 4 == 3 && (count_before != (i + 1) / 4 || inject("irq_count_threshold")))
        bench_error($sformatf("%0d entries to vector 5 with a threshold of 4 gave %0d requests", i + 1, count_before));
      if (i % 4 != 3 && count_before != i / 4)
        bench_error($sformatf("%0d entries to vector 5 with a threshold of 4 gave %0d requests", i + 1, count_before));
    end

    step("Two completions to one vector in consecutive cycles both count");
    east_hold = 1;
    submit(1, 4, 4);
    wait_submitted();
    wait_east_holds(4);
    east_delay_low = 0;
    east_delay_high = 0;
    east_hold = 0;
    wait_quiet(5000);
    if (model.irq_log_vector.size() != 4 || inject("irq_threshold"))
      bench_error($sformatf("4 entries in consecutive cycles gave %0d requests in all, expected 4", model.irq_log_vector.size()));

    step("Time: 3 ticks of 200 cycles, count out of reach");
    ring_write(REG_TICK_CYCLES, 200);
    ring_write(REG_COALESCE, {8'd3, 8'd255});
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      count_before = model.irq_log_vector.size();
      submit(2, 1, 1, 1);
      wait_quiet(5000);
      first = model.irq_last_count_at[2];
      seen = first;
      while (model.irq_log_vector.size() == count_before && cycle - first < 3000)
        @(posedge clk);
      if (model.irq_log_vector.size() == count_before || inject("irq_timed"))
        bench_error("no timed request for vector 2");
      else begin
        seen = model.irq_log_cycle[$] - first;
        if (seen < 2 * 200 - 10 || seen > 4 * 200 + 200 || inject("irq_time"))
          bench_error($sformatf("timed request came %0d cycles after the entry, expected 3 ticks of 200", seen));
      end
    end

    step("Time across more than 256 ticks of 8 cycles, on odd and even vectors");
    ring_write(REG_TICK_CYCLES, 7);
    ring_write(REG_COALESCE, {8'd20, 8'd255});
    /*verilator unroll_disable*/
    for (int i = 0; i < 9; i++) begin
      int q;
      int vector;
      q = i % 3 + 1;
      vector = model.cq_vector(q);
      count_before = model.irq_log_vector.size();
      submit(q, 1, 1, 1);
      wait_quiet(5000);
      first = model.irq_last_count_at[vector];
      while (model.irq_log_vector.size() == count_before && cycle - first < 3000)
        @(posedge clk);
      if (model.irq_log_vector.size() == count_before)
        bench_error($sformatf("no timed request for vector %0d", vector));
      else begin
        seen = model.irq_log_cycle[$] - first;
        if (seen < 19 * 8 - 10 || seen > 21 * 8 + 128 + 40 || inject("irq_time_long"))
          bench_error($sformatf("timed request for vector %0d came %0d cycles after the entry, expected 20 ticks of 8",
                                vector, seen));
      end
      wait_cycles(run_random.range(600, 1200));
    end

    step("Time 0 asks at the next check, within 128 cycles");
    ring_write(REG_COALESCE, {8'd0, 8'd255});
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      count_before = model.irq_log_vector.size();
      submit(3, 1, 1, 1);
      wait_quiet(5000);
      first = model.irq_last_count_at[9];
      while (model.irq_log_vector.size() == count_before && cycle - first < 1000)
        @(posedge clk);
      if (model.irq_log_vector.size() == count_before || model.irq_log_cycle[$] - first > 128 + 16 || inject("irq_time_zero"))
        bench_error($sformatf("aggregation time 0 request for vector 9 came %0d cycles after the entry",
                              model.irq_log_cycle[$] - first));
    end

    step("Requests that wait are merged and leave lowest vector first");
    ring_write(REG_COALESCE, {8'd255, 8'd0});
    // The first request may already be on the port, so only the ones behind it must be in vector order
    irq_ready_hold_low = 1;
    count_before = model.irq_log_vector.size();
    submit(3, 3, 1);
    wait_quiet(5000);
    submit(1, 2, 1);
    wait_quiet(5000);
    submit(2, 2, 1);
    submit(4, 2, 1);
    wait_quiet(5000);
    wait_cycles(300);
    irq_ready_hold_low = 0;
    wait_cycles(100);
    if (model.irq_log_vector.size() != count_before + 3 || inject("irq_merge"))
      bench_error($sformatf("merged requests: %0d requests, expected one each for vectors 2, 5 and 9",
                            model.irq_log_vector.size() - count_before));
    else begin
      longint order[$];
      /*verilator unroll_disable*/
      for (int i = count_before; i < count_before + 3; i++)
        order.push_back(model.irq_log_vector[i]);
      if (inject("irq_order"))
        order = '{order[0], order[2], order[1]};
      if (!(order[0] inside {2, 5, 9}) || order[1] >= order[2] || order[1] == order[0] || order[2] == order[0]
          || !(order[1] inside {2, 5, 9}) || !(order[2] inside {2, 5, 9}))
        bench_error($sformatf("waiting requests left as vectors %0d, %0d, %0d; after the first, lowest must go first",
                              order[0], order[1], order[2]));
    end

    step("Random traffic with interrupts by time and count");
    busy_neighbours();
    ring_write(REG_TICK_CYCLES, 64);
    ring_write(REG_COALESCE, {8'd2, 8'd5});
    traffic(1, 4, 60, 8);
    end_phase_checks();
    wait_cycles(600);
    /*verilator unroll_disable*/
    for (int v = 0; v < MAX_QUEUES; v++)
      if (model.irq_counted[v] > 0 && (model.irq_first_pending_at[v] >= 0 || inject("irq_pending_left")))
        bench_error($sformatf("vector %0d has counted entries since cycle %0d with no request", v,
                              model.irq_first_pending_at[v]));
    if (model.irq_requests[7] != 0 || inject("irq_disabled"))
      bench_error("vector 7 requested although its CQ has interrupts disabled");

    step("SQs 1 and 2 on CQ 1 with vector 4, CQ 2 on vector 5, SQ 3 on CQ 4 with interrupts disabled");
    quiet_neighbours();
    east_status_percent = 0;
    ring_write(REG_TICK_CYCLES, 20'hFFFFF);
    ring_write(REG_COALESCE, {8'd255, 8'd0});
    /*verilator unroll_disable*/
    for (int q = 1; q <= 3; q++)
      disable_sq(q);
    disable_cq(1);
    disable_cq(2);
    setup_cq(1, 64, 4, 1);
    setup_cq(2, 64, 5, 1);
    setup_sq(1, 64, 1);
    setup_sq(2, 64, 1);
    setup_sq(3, 64, 4);
    check_register(queue_register(2, SQ_CONFIG));
    check_register(queue_register(3, SQ_CONFIG));
    check_register(queue_register(1, CQ_CONFIG));
    check_register(queue_register(2, CQ_CONFIG));

    // One entry at a time, so that every entry gives exactly one request
    count_before = model.irq_log_vector.size();
    vector_four_before = model.irq_requests[4];
    vector_five_before = model.irq_requests[5];
    posted_before = model.cq_posted[1];
    other_posted_before = model.cq_posted[2];
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      submit(2, 1, 1, 1);
      wait_quiet(5000);
    end
    wait_cycles(100);
    begin
      int expected_vector;
      int wrong;
      expected_vector = 4;
      if (inject("irq_shared_vector"))
        expected_vector = 5;
      wrong = 0;
      /*verilator unroll_disable*/
      for (int i = count_before; i < model.irq_log_vector.size(); i++)
        if (model.irq_log_vector[i] != expected_vector)
          wrong++;
      if (model.irq_log_vector.size() - count_before != 6 || wrong > 0)
        bench_error($sformatf("6 entries of SQ 2 through CQ 1 gave %0d requests, %0d of them not for vector %0d",
                              model.irq_log_vector.size() - count_before, wrong, expected_vector));
    end

    step("SQs 1 and 2 together into CQ 1");
    submit(1, 4, 4);
    submit(2, 4, 4);
    wait_quiet(5000);
    wait_cycles(100);
    begin
      int expected_sq;
      int mismatches;
      int from_first;
      expected_sq = 2;
      if (inject("irq_shared_entries"))
        expected_sq = 1;
      mismatches = 0;
      from_first = 0;
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 14; slot++) begin
        if (slot < 6 && cq_entry_sq(1, slot) != expected_sq)
          mismatches++;
        if (slot >= 6 && cq_entry_sq(1, slot) == 1)
          from_first++;
        if (slot >= 6 && !(cq_entry_sq(1, slot) inside {1, 2}))
          mismatches++;
      end
      if (model.cq_posted[1] - posted_before != 14 || model.cq_posted[2] != other_posted_before
          || mismatches > 0 || from_first != 4)
        bench_error($sformatf("CQ 1 got %0d of 14 entries with %0d wrong SQ identifiers and %0d of 4 from SQ 1, CQ 2 got %0d",
                              model.cq_posted[1] - posted_before, mismatches, from_first,
                              model.cq_posted[2] - other_posted_before));
    end
    if (model.irq_requests[4] - vector_four_before < 7 || model.irq_requests[5] != vector_five_before
        || model.irq_log_vector.size() - count_before != model.irq_requests[4] - vector_four_before
        || inject("irq_shared_requests"))
      bench_error($sformatf("CQ 1 entries gave %0d requests for vector 4, %0d for vector 5 and %0d in all, expected vector 4 alone",
                            model.irq_requests[4] - vector_four_before, model.irq_requests[5] - vector_five_before,
                            model.irq_log_vector.size() - count_before));

    step("SQ 3 into CQ 4, whose interrupt enable is clear");
    count_before = model.irq_log_vector.size();
    posted_before = model.cq_posted[4];
    first_slot = model.cq_tail[4];
    submit(3, 6, 2);
    wait_quiet(5000);
    wait_cycles(300);
    begin
      int mismatches;
      int expected_count;
      expected_count = count_before;
      if (inject("irq_mapped_disabled"))
        expected_count++;
      mismatches = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 6; i++)
        if (cq_entry_sq(4, (first_slot + i) % model.cq_size(4)) != 3)
          mismatches++;
      if (model.cq_posted[4] - posted_before != 6 || mismatches > 0 || model.irq_log_vector.size() != expected_count)
        bench_error($sformatf("SQ 3 through CQ 4: %0d of 6 entries posted, %0d with a wrong SQ identifier, %0d requests where none may be",
                              model.cq_posted[4] - posted_before, mismatches, model.irq_log_vector.size() - count_before));
    end

    // The lowest waiting vector is found in groups of eight, and the steps above raise no vector
    // at the top of a group other than 7
    step("Each vector at the top of a group of eight alone, then 15, 16 and 23 waiting behind 127");
    /*verilator unroll_disable*/
    for (int group = 0; group < 16; group++)
      setup_pair(20 + group, 64, 64, 1, 8 * group + 7, 1);
    setup_pair(36, 64, 64, 1, 16, 1);
    /*verilator unroll_disable*/
    for (int group = 0; group < 16; group++) begin
      int expected_vector;
      count_before = model.irq_log_vector.size();
      submit(20 + group, 1, 1, 1);
      wait_quiet(5000);
      wait_cycles(100);
      expected_vector = 8 * group + 7;
      if (inject("irq_group_top"))
        expected_vector--;
      if (model.irq_log_vector.size() != count_before + 1 || model.irq_log_vector[$] != expected_vector)
        bench_error($sformatf("an entry to vector %0d alone gave %0d requests, the last for vector %0d", expected_vector,
                              model.irq_log_vector.size() - count_before, model.irq_log_vector[$]));
    end
    irq_ready_hold_low = 1;
    count_before = model.irq_log_vector.size();
    submit(35, 1, 1, 1);
    wait_quiet(5000);
    submit(22, 1, 1, 1);
    submit(36, 1, 1, 1);
    submit(21, 1, 1, 1);
    wait_quiet(5000);
    wait_cycles(100);
    irq_ready_hold_low = 0;
    wait_cycles(100);
    begin
      longint expected[$];
      longint order[$];
      expected = '{127, 15, 16, 23};
      if (inject("irq_group_order"))
        expected = '{127, 16, 15, 23};
      /*verilator unroll_disable*/
      for (int i = count_before; i < model.irq_log_vector.size(); i++)
        order.push_back(model.irq_log_vector[i]);
      if (order != expected)
        bench_error($sformatf("vectors 15, 16 and 23 behind a waiting 127 left as %p, expected 127, 15, 16, 23", order));
    end
    end_phase_checks();
  endtask

  // Register map, busy responses, forwarding and the diagnostic window
  task automatic test_ring();
    bit [31:0] value;
    int        kind;
    int        first_id;
    int        second_id;
    bit [19:0] address;
    bit [19:0] unmapped[9];
    int        last_tag;
    start_phase("ring");
    quiet_neighbours();
    ring_foreign_percent = 40;

    step("Reset values");
    check_register(REG_ID);
    check_register(REG_QUEUE_PAIRS);
    /*verilator unroll_disable*/
    for (address = REG_ARB_WEIGHTS; address <= REG_TAG_LIMIT; address++)
      if (address != REG_NN)
        check_register(address);
    check_counters();
    check_register(REG_DIAG_TAG);
    check_queue_registers(0);
    check_queue_registers(model.queue_pairs - 1);

    step("Read and write of every global RW register, unused bits read 0");
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      ring_write(REG_ARB_WEIGHTS, 32'(run_random.next64()));
      ring_write(REG_NN, 32'(run_random.next64()));
      ring_write(REG_COALESCE, 32'(run_random.next64()));
      ring_write(REG_TICK_CYCLES, 32'(run_random.next64()));
      ring_write(REG_TAG_LIMIT, 32'(run_random.next64()) | 32'h200);
      ring_write(REG_DIAG_TAG, 32'(run_random.next64()));
      /*verilator unroll_disable*/
      for (address = REG_ARB_WEIGHTS; address <= REG_TAG_LIMIT; address++)
        check_register(address);
      check_register(REG_DIAG_TAG);
    end
    ring_write(REG_NN, 16);
    ring_write(REG_TAG_LIMIT, 128);
    ring_write(REG_TICK_CYCLES, TICK_RESET);

    step("Writes to read-only registers change nothing");
    ring_write(REG_ID, 32'h1234_5678);
    ring_write(REG_QUEUE_PAIRS, 7);
    ring_write(REG_COMMANDS, 99);
    ring_write(queue_register(3, SQ_POINTERS), 32'h0555_0555);
    check_register(REG_ID);
    check_register(REG_QUEUE_PAIRS);
    check_register(REG_COMMANDS);
    check_register(queue_register(3, SQ_POINTERS));

    step("Queue registers of disabled queues take any value; fields without bits read 0");
    /*verilator unroll_disable*/
    for (int q = 0; q < model.queue_pairs; q += 13) begin
      /*verilator unroll_disable*/
      for (int offset = SQ_BASE_LO; offset <= CQ_CONFIG; offset++)
        ring_write(queue_register(q, offset), 32'(run_random.next64()) & 32'h7FFF_FFFF);
      /*verilator unroll_disable*/
      for (int offset = SQ_BASE_LO; offset <= CQ_CONFIG; offset++)
        check_register(queue_register(q, offset));
    end
    /*verilator unroll_disable*/
    for (int q = 0; q < model.queue_pairs; q += 13)
      for (int offset = SQ_BASE_LO; offset <= CQ_CONFIG; offset++)
        ring_write(queue_register(q, offset), 0);

    step("Unmapped addresses give the error response");
    unmapped = '{20'h007, 20'h00F, 20'h011, 20'h01F, 20'h030, 20'h0FF, 20'h109, 20'h10F, 20'hFFFFF};
    /*verilator unroll_disable*/
    for (int i = 0; i < 9; i++) begin
      ring_access(KIND_READ, unmapped[i], 0, kind, value);
      if (kind != KIND_ERROR || inject("ring_unmapped"))
        bench_error($sformatf("read of unmapped address %05h ended with kind %0d, expected error", unmapped[i], kind));
      ring_access(KIND_WRITE, unmapped[i], 32'hFFFF_FFFF, kind, value);
      if (kind != KIND_ERROR || inject("ring_unmapped_write"))
        bench_error($sformatf("write of unmapped address %05h ended with kind %0d, expected error", unmapped[i], kind));
    end
    ring_access(KIND_READ, queue_register(model.queue_pairs, 0), 0, kind, value);
    if (kind != KIND_ERROR || inject("ring_past_queues"))
      bench_error($sformatf("read past the last queue pair ended with kind %0d, expected error", kind));

    step("Two requests in consecutive slots: the second is busy and is retried");
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      first_id = ring_next_id++;
      second_id = ring_next_id++;
      ring_requests.push_back('{first_id, KIND_READ, REG_ID, 32'h0, 1'b0});
      ring_requests.push_back('{second_id, KIND_WRITE, REG_NN, 32'(20 + i), 1'b1});
      while (!ring_result_kind.exists(first_id) || !ring_result_kind.exists(second_id))
        @(posedge clk);
      if (ring_result_kind[first_id] != KIND_READ_RESPONSE || ring_result_data[first_id] != ID_VALUE || inject("ring_pair_first"))
        bench_error("first of two back-to-back requests failed");
      if (ring_result_kind[second_id] != KIND_WRITE_RESPONSE || inject("ring_pair_second"))
        bench_error("retried second request failed");
      else
        model.register_write(REG_NN, 32'(20 + i));
      ring_result_kind.delete(first_id);
      ring_result_kind.delete(second_id);
      check_register(REG_NN);
    end
    ring_write(REG_NN, 16);

    step("Diagnostic window on commands held in the east");
    setup_pair(1, 64, 64);
    setup_pair(2, 64, 64);
    configured = '{1, 2};
    east_hold = 1;
    submit(1, 6, 3);
    submit(2, 6, 6);
    wait_submitted();
    wait_east_holds(12);
    // Commands at full rate from another SQ keep the tag table busy while the window is read
    foreach (east_tags[i])
      east_pinned[east_tags[i]] = 1;
    east_hold = 0;
    setup_pair(3, 1024, 1024);
    host_cq_batch[3] = 16;
    east_delay_low = 0;
    east_delay_high = 20;
    submit(3, 1600, 64);
    wait_cycles(300);
    last_tag = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      int         tag;
      nqe_entry   entry;
      bit [511:0] expected;
      tag = east_tags[run_random.below(east_tags.size())];
      while (!east_pinned.exists(tag) || tag == last_tag)
        tag = east_tags[run_random.below(east_tags.size())];
      last_tag = tag;
      entry = model.east[tag];
      expected = entry.data;
      ring_write(REG_DIAG_TAG, 32'(tag));
      /*verilator unroll_disable*/
      for (int word = 0; word < 16; word += (i == 0 ? 1 : 4)) begin
        ring_read(REG_DIAG_DATA + 20'(word), value);
        if (word == 4 && inject("diag_data"))
          value = ~value;
        // Word 0 holds the opcode and the command identifier field, which may hold the tag
        if (word == 0 ? value[15:0] != expected[15:0] : value != expected[32 * word +: 32])
          bench_error($sformatf("DIAG_DATA word %0d of tag %0d reads %08h, the command has %08h", word, tag,
                                value, expected[32 * word +: 32]));
      end
      check_register(REG_DIAG_TAG);
    end

    step("Diagnostic reads while commands wait for the east in both tag-table banks");
    // With cmd_ready stalled, dispatch reads join allocations on the tag table, so many
    // DIAG_TAG writes find their bank taken in the first cycle and must wait for a free one
    cmd_ready_stall_percent = 50;
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      int         tag;
      int         word;
      nqe_entry   entry;
      if (host_remaining[3] < 200)
        submit(3, 400, 64);
      tag = east_tags[run_random.below(east_tags.size())];
      while (!east_pinned.exists(tag))
        tag = east_tags[run_random.below(east_tags.size())];
      entry = model.east[tag];
      word = 1 + run_random.below(15);
      ring_write(REG_DIAG_TAG, 32'(tag));
      ring_read(REG_DIAG_DATA + 20'(word), value);
      if (inject("diag_traffic"))
        value = ~value;
      if (value != entry.data[32 * word +: 32])
        bench_error($sformatf("DIAG_DATA word %0d of tag %0d reads %08h under traffic, the command has %08h", word,
                              tag, value, entry.data[32 * word +: 32]));
    end
    cmd_ready_stall_percent = 0;
    host_remaining[3] = 0;
    east_pinned.delete();
    east_hold = 0;

    step("Base writes to an enabled queue are ignored, a write with enable clear disables it");
    ring_write(queue_register(1, SQ_BASE_LO), 32'h1234_5000);
    ring_write(queue_register(1, CQ_BASE_HI), 32'h0000_0077);
    ring_write(queue_register(1, SQ_CONFIG), model.sq_config[1] ^ 32'h0000_0003);
    check_queue_registers(1);
    submit(1, 10, 2);
    busy_neighbours();
    ring_foreign_percent = 50;
    submit(2, 30, 4);
    end_phase_checks();
  endtask

  // Longest run of grants to others, skipping the SQ itself and the SQ allowed to pass it, from the
  // first grant of that SQ to its last
  function automatic int longest_wait(int from, int queue, int allowed);
    int first;
    int last;
    int run;
    int longest;
    first = -1;
    last = -1;
    for (int i = from; i < model.grant_log_queue.size(); i++)
      if (model.grant_log_queue[i] == queue) begin
        if (first < 0)
          first = i;
        last = i;
      end
    longest = 0;
    run = 0;
    for (int i = first; i >= 0 && i <= last; i++) begin
      if (model.grant_log_queue[i] == queue || model.grant_log_queue[i] == allowed)
        run = 0;
      else
        run++;
      if (run > longest)
        longest = run;
    end
    return longest;
  endfunction

  // Arbitration: weights, priority classes and round-robin
  task automatic test_arbitration();
    longint grants_before[MAX_QUEUES];
    longint total;
    real    share;
    real    expected_share[MAX_QUEUES];
    int     weight_total;
    int     first_grant;
    int     longest;
    start_phase("arbitration");
    quiet_neighbours();
    read_latency = 60;
    east_delay_low = 0;
    east_delay_high = 10;
    ring_write(REG_TAG_LIMIT, 512);

    step("Weights 4, 2 and 1 on two SQs a class");
    ring_write(REG_ARB_WEIGHTS, {8'd0, 8'd0, 8'd1, 8'd3});
    setup_pair(0, 256, 256);
    setup_pair(1, 4096, 4096, 1);
    setup_pair(2, 4096, 4096, 2);
    setup_pair(3, 4096, 4096, 3);
    setup_pair(4, 4096, 4096, 1);
    setup_pair(5, 4096, 4096, 0);
    setup_pair(6, 4096, 4096, 2);
    setup_pair(7, 4096, 4096, 3);
    configured = '{0, 1, 2, 3, 4, 5, 6, 7};
    /*verilator unroll_disable*/
    for (int q = 1; q <= 7; q++)
      if (q != 5)
        submit(q, 1200, 64);
    wait_cycles(600);
    /*verilator unroll_disable*/
    for (int q = 0; q < 8; q++)
      grants_before[q] = model.sq_grants[q];
    wait_cycles(1600);
    total = 0;
    /*verilator unroll_disable*/
    for (int q = 1; q <= 7; q++)
      total += model.sq_grants[q] - grants_before[q];
    expected_share[1] = 2.0 / 7.0;
    expected_share[4] = 2.0 / 7.0;
    expected_share[2] = 1.0 / 7.0;
    expected_share[6] = 1.0 / 7.0;
    expected_share[3] = 0.5 / 7.0;
    expected_share[7] = 0.5 / 7.0;
    expected_share[5] = 0.0;
    if (inject("arbitration_share"))
      expected_share[1] = 0.9;
    /*verilator unroll_disable*/
    for (int q = 1; q <= 7; q++) begin
      if (q == 5)
        continue;
      share = real'(model.sq_grants[q] - grants_before[q]) / real'(total);
      $display("SQ %0d class %0d: %0d of %0d grants (%0.3f, expected %0.3f)", q, model.sq_class(q),
               model.sq_grants[q] - grants_before[q], total, share, expected_share[q]);
      if (share < expected_share[q] * 0.8 || share > expected_share[q] * 1.2)
        bench_error($sformatf("SQ %0d took %0.3f of the grants, expected %0.3f", q, share, expected_share[q]));
    end

    step("The admin queue goes first, then the urgent class");
    // A granted SQ may be masked for the next grant, so the check is that a single admin or urgent
    // SQ with entries waits for no more than one other grant at a time.
    first_grant = model.grant_log_queue.size();
    submit(0, 64, 64);
    while (host_remaining[0] > 0)
      @(posedge clk);
    while (model.sq_fetch[0] != host_tail[0] && cycle < cycle_limit)
      @(posedge clk);
    longest = longest_wait(first_grant, 0, -1);
    if (longest > 1 || inject("admin_first"))
      bench_error($sformatf("the admin SQ with entries waited through %0d grants to other SQs", longest));
    first_grant = model.grant_log_queue.size();
    submit(5, 400, 400);
    while (host_remaining[5] > 0)
      @(posedge clk);
    while (model.sq_fetch[5] != host_tail[5] && cycle < cycle_limit)
      @(posedge clk);
    longest = longest_wait(first_grant, 5, 0);
    if (longest > 1 || inject("urgent_first"))
      bench_error($sformatf("the urgent SQ with entries waited through %0d grants to weighted classes", longest));
    if ($test$plusargs("grants"))
      foreach (model.grant_log_queue[i])
        if (i >= first_grant - 40)
          $display("grant %0d: SQ %0d, %0d entries", model.grant_log_cycle[i], model.grant_log_queue[i],
                   model.grant_log_entries[i]);
    /*verilator unroll_disable*/
    for (int q = 1; q <= 6; q++)
      host_remaining[q] = 0;
    end_phase_checks();

    step("One busy queue with ARREADY held low in stretches");
    arready_stretches = 1;
    read_latency = 20;
    submit(1, 1500, 64);
    end_phase_checks();
    arready_stretches = 0;
  endtask

  // Wrap at sizes 2 and 4096, fetch pointers near 4 KB, odd CQ tails, disable and re-enable
  task automatic test_queues();
    int        kind;
    bit [31:0] value;
    bit [31:0] dropped_before;
    int        fetched;
    int        beyond[5] = '{48, 49, 64, 65, 127};
    longint    started;
    start_phase("queues");
    busy_neighbours();
    ring_foreign_percent = 0;
    read_latency = 30;
    east_delay_high = 30;
    setup_pair(1, 2, 2);
    setup_pair(2, 4096, 4096);
    setup_pair(3, 256, 5);
    setup_pair(4, 128, 7);
    configured = '{1, 2, 3, 4};

    step("Size 2 both ways, and an odd CQ size where pairs must not pass the end");
    submit(1, 30, 1);
    host_cq_batch[3] = 1;
    submit(3, 200, 9);
    submit(4, 150, 5);
    wait_quiet(60000);

    step("Fetch pointers 57 to 63 mod 64 with longer bursts behind them");
    /*verilator unroll_disable*/
    for (int start = 57; start <= 63; start++) begin
      int position;
      position = model.sq_fetch[3] % 64;
      submit(3, (start - position + 64) % 64, 8);
      wait_quiet(20000);
      submit(3, 12, 12);
      wait_quiet(20000);
    end

    step("Size 4096 past its wrap");
    quiet_neighbours();
    read_latency = 40;
    east_delay_low = 0;
    east_delay_high = 20;
    host_cq_batch[2] = 64;
    submit(2, 4200, 256);
    wait_quiet(100000);
    check_queue_registers(2);

    step("Disable with work in the east: re-enable refused until it has finished, then old entries are gone");
    busy_neighbours();
    ring_foreign_percent = 0;
    east_hold = 1;
    submit(4, 20, 4);
    wait_submitted();
    wait_east_holds(20);
    read_latency = 400;
    submit(4, 40, 4);
    wait_submitted();
    wait_cycles(100);
    disable_sq(4);
    host_remaining[4] = 0;
    wait_cycles(400);
    read_latency = 30;
    setup_sq(4, 128, 4);
    check_register(REG_STATUS);
    check_register(queue_register(4, SQ_CONFIG));
    ring_write(REG_STATUS, 32'h2);
    east_hold = 0;
    wait_quiet(20000);
    setup_sq(4, 128, 4);
    check_register(queue_register(4, SQ_CONFIG));
    check_register(queue_register(4, SQ_POINTERS));
    submit(4, 30, 4);
    wait_quiet(20000);

    step("Completions to a disabled CQ are dropped and give their tags back");
    east_hold = 1;
    submit(3, 5, 5);
    wait_submitted();
    wait_east_holds(5);
    disable_sq(3);
    disable_cq(3);
    east_hold = 0;
    wait_quiet(20000);
    check_counters();
    setup_cq(3, 5);
    setup_sq(3, 256, 3);
    check_register(queue_register(3, QUEUE_STATUS));
    check_register(queue_register(3, SQ_CONFIG));
    submit(3, 4, 2);
    wait_quiet(20000);

    step("An SQ whose CQ is past QUEUE_PAIRS: completions and error completions are dropped and counted");
    ring_read(REG_DROPPED_COMPLETIONS, value);
    dropped_before = value;
    fetched = 0;
    /*verilator unroll_disable*/
    foreach (beyond[i]) begin
      if (beyond[i] < model.queue_pairs)
        continue;
      setup_sq(5, 64, beyond[i]);
      host_error_percent[5] = 25;
      submit(5, 12, 4);
      wait_quiet(20000);
      fetched += 12;
      check_register(queue_register(5, QUEUE_STATUS));
      check_register(queue_register(5, SQ_POINTERS));
      disable_sq(5);
    end
    host_error_percent[5] = 0;
    ring_read(REG_DROPPED_COMPLETIONS, value);
    if (value != dropped_before + 32'(fetched) || inject("beyond_dropped"))
      bench_error($sformatf("DROPPED_COMPLETIONS went from %0d to %0d after %0d entries of an SQ mapped past QUEUE_PAIRS",
                            dropped_before, value, fetched));
    check_counters();
    // Every tag came back, so the SQ enables again
    setup_sq(5, 64, beyond[0]);
    check_register(REG_STATUS);
    check_register(queue_register(5, SQ_CONFIG));
    disable_sq(5);

    step("CQ disable while a write waits for B: the enable is refused");
    b_hold = 1;
    submit(3, 1, 1);
    while (model.writes.size() == 0)
      @(posedge clk);
    disable_sq(3);
    disable_cq(3);
    setup_cq(3, 5);
    check_register(REG_STATUS);
    check_register(queue_register(3, CQ_CONFIG));
    ring_write(REG_STATUS, 32'h2);
    b_hold = 0;
    wait_quiet(20000);
    setup_cq(3, 5);
    setup_sq(3, 256, 3);
    check_register(queue_register(3, CQ_CONFIG));
    submit(3, 20, 3);
    end_phase_checks();

    step("CQ 6 disabled with 300 parked completions stays busy until they are dropped, then takes new ones");
    enable_after_flush();

    // The last slot, 299, is 0x12B, so its bit 8 decides both the wrap and the head doorbell limit
    step("CQ 14 of 300 entries to slot 280, then past its end three times");
    setup_pair(14, 256, 300);
    check_register(queue_register(14, CQ_CONFIG));
    host_cq_batch[14] = 16;
    east_delay_low = 0;
    east_delay_high = 20;
    submit(14, 280, 8);
    wait_quiet(20000);
    check_register(queue_register(14, CQ_POINTERS));
    submit(14, 670, 8);
    wait_quiet(20000);
    check_register(queue_register(14, CQ_CONFIG));
    check_register(queue_register(14, CQ_POINTERS));
    check_register(REG_STATUS);

    step("CQ 26 parks while its head stays, then releases ahead of new arrivals");
    setup_pair(26, 64, 8);
    host_consume[26] = 0;
    east_delay_high = 40;
    submit(26, 30, 2);
    started = cycle;
    while ((model.parked(26) < 20 || model.east.size() > 0) && cycle - started < 20000)
      @(posedge clk);
    wait_quiet(20000, 1);
    if (model.parked(26) < 20)
      bench_error($sformatf("bench: CQ 26 holds %0d completions waiting, wanted 20", model.parked(26)));
    check_register(queue_register(26, QUEUE_STATUS));
    east_hold = 1;
    submit(26, 10, 2);
    wait_submitted();
    wait_east_holds(10);
    east_send_percent = 60;
    host_cq_batch[26] = 1;
    host_consume[26] = 1;
    wait_cycles(2);
    east_hold = 0;
    wait_quiet(20000);
    east_send_percent = 100;
    check_register(queue_register(26, QUEUE_STATUS));
  endtask

  task automatic enable_after_flush();
    longint    started;
    longint    posted_before;
    int        reads;
    bit [31:0] status;
    bit [31:0] config_value;
    quiet_neighbours();
    ring_write(REG_TAG_LIMIT, 400);
    setup_cq(6, 16);
    setup_sq(6, 1024, 6);
    setup_sq(7, 64, 6);
    configured.push_back(6);
    host_consume[6] = 0;
    east_delay_low = 0;
    east_delay_high = 20;
    submit(6, 330, 8);
    started = cycle;
    while ((model.parked(6) < 300 || model.east.size() > 0) && cycle - started < 30000)
      @(posedge clk);
    if (model.parked(6) < 300)
      bench_error($sformatf("bench: CQ 6 holds %0d completions waiting, wanted 300", model.parked(6)));

    // The flush returns at most one tag a cycle, so 300 parked completions keep CQ 6 busy well
    // past the enable written right after the disable, which arrives about 140 cycles later.
    disable_sq(6);
    disable_sq(7);
    disable_cq(6);
    setup_cq(6, 2);
    ring_read(REG_STATUS, status);
    ring_read(queue_register(6, CQ_CONFIG), config_value);
    if (!status[STATUS_ENABLE_REFUSED] || config_value[31] || inject("flush_enable_refused"))
      bench_error($sformatf("CQ 6 enabled while its parked completions were being dropped (STATUS %08h, CQ_CONFIG %08h)",
                            status, config_value));
    ring_write(REG_STATUS, 32'h2);

    reads = 0;
    do begin
      ring_read(queue_register(6, QUEUE_STATUS), status);
      reads++;
    end while (status[1] && reads < 100);
    $display("CQ 6 busy for %0d QUEUE_STATUS reads after its disable", reads);
    if (status[1] || inject("flush_busy_end"))
      bench_error($sformatf("CQ 6 still busy after %0d QUEUE_STATUS reads since its disable", reads));

    // A CQ of two entries holds one, so four of the five completions park
    setup_cq(6, 2);
    setup_sq(7, 64, 6);
    posted_before = model.cq_posted[6];
    submit(7, 5, 1);
    started = cycle;
    while ((model.parked(6) + int'(model.cq_posted[6] - posted_before) < 5 || model.east.size() > 0)
           && cycle - started < 5000)
      @(posedge clk);
    wait_cycles(200);
    host_consume[6] = 1;
    host_cq_batch[6] = 1;
    started = cycle;
    while (model.cq_posted[6] < posted_before + 5 && cycle - started < 3000)
      @(posedge clk);
    if (model.cq_posted[6] < posted_before + 5 || inject("flush_new_posts"))
      bench_error($sformatf("CQ 6 posted %0d of the 5 completions it took after it was enabled again",
                            model.cq_posted[6] - posted_before));
    end_phase_checks();
  endtask

  // Everything at once, with stalls everywhere
  task automatic test_random();
    start_phase("random, every queue pair");
    busy_neighbours();
    ring_foreign_percent = 10;
    ring_write(REG_TICK_CYCLES, 100);
    ring_write(REG_COALESCE, {8'd2, 8'd3});
    configured.delete();
    /*verilator unroll_disable*/
    for (int q = 0; q < model.queue_pairs; q++) begin
      setup_pair(q, run_random.range(2, 16), run_random.range(2, 8), run_random.below(4), run_random.below(16), run_random.percent(50));
      host_error_percent[q] = 5;
      host_cq_batch[q] = run_random.range(1, 4);
    end
    configured = '{0, model.queue_pairs - 1};
    /*verilator unroll_disable*/
    for (int q = 0; q < model.queue_pairs; q++)
      submit(q, model.sq_size(q) + model.cq_size(q) + run_random.range(2, 6), run_random.range(1, 4));
    end_phase_checks();
    /*verilator unroll_disable*/
    for (int q = 0; q < model.queue_pairs; q++) begin
      disable_cq(q);
      void'(ring_post(KIND_READ, queue_register(q, CQ_POINTERS), 0, CHECK_MODEL));
      check_register(queue_register(q, QUEUE_STATUS));
    end

    start_phase("random, ten queue pairs");
    busy_neighbours();
    ring_write(REG_TICK_CYCLES, 100);
    ring_write(REG_COALESCE, {8'd2, 8'd3});
    ring_write(REG_ARB_WEIGHTS, {8'(run_random.next64()), 8'(run_random.next64()), 8'(run_random.next64())} & 24'h070707);
    configured.delete();
    /*verilator unroll_disable*/
    for (int q = 0; q < 10; q++) begin
      setup_pair(q, 2 << run_random.below(8), 2 << run_random.below(6), run_random.below(4), run_random.below(8), run_random.percent(70));
      configured.push_back(q);
      host_error_percent[q] = 10;
      host_cq_batch[q] = run_random.range(1, 8);
    end
    /*verilator unroll_disable*/
    for (int q = 0; q < 10; q++)
      submit(q, run_random.range(20, 80), run_random.range(1, 8));
    end_phase_checks();
  endtask

  // Commands sent east and entries posted since a base, against a count, by a deadline
  task automatic expect_flow(longint commands_base, longint entries_base, int count, int limit, string when,
                             output bit short);
    longint started;
    longint commands;
    longint entries;
    started = cycle;
    commands = model.total_commands - commands_base;
    entries = model.total_entries - entries_base;
    while ((commands < count || entries < count) && cycle - started < limit) begin
      @(posedge clk);
      commands = model.total_commands - commands_base;
      entries = model.total_entries - entries_base;
    end
    if (inject("flow_short"))
      entries--;
    short = commands < count || entries < count;
    if (commands < count)
      bench_error($sformatf("%0d of %0d commands sent east within %0d cycles %s", commands, count, limit, when));
    if (entries < count)
      bench_error($sformatf("%0d of %0d completions posted within %0d cycles %s", entries, count, limit, when));
  endtask

  task automatic expect_east_holds(int count, int limit, string what);
    longint started;
    int     missing;
    started = cycle;
    while (model.east.size() < count && cycle - started < limit)
      @(posedge clk);
    wait_cycles(1000);
    if (model.east.size() != count || inject("wrap_pool")) begin
      missing = -1;
      for (int tag = TAGS - 1; tag >= 0; tag--)
        if (!model.tag_in_east(tag))
          missing = tag;
      bench_error($sformatf("the east holds %0d commands %s, expected %0d (lowest tag not held %0d)",
                            model.east.size(), what, count, missing));
    end
  endtask

  // Well past 512 tags since the reset: every command leaves and posts, then the whole pool is taken
  task automatic test_tag_wrap();
    longint    commands_base;
    longint    entries_base;
    bit        short;
    bit [31:0] value;
    start_phase("tag wrap");
    quiet_neighbours();
    cmd_ready_stall_percent = 20;
    east_delay_low = 0;
    east_delay_high = 120;
    setup_pair(0, 64, 64);
    setup_pairs(1, 8, 256, 256);
    configured.push_front(0);
    commands_base = model.total_commands;
    entries_base = model.total_entries;

    step("1200 commands from eight SQs, more than twice round the 512 tags");
    traffic(1, 8, 150, 8);
    expect_flow(commands_base, entries_base, 1200, 30000, "of the first doorbells", short);
    if (short)
      return;
    wait_quiet(20000);

    step("Tag pool after the wrap: 496 tags for the NVM SQs, then the last 16 for the admin SQ");
    east_hold = 1;
    /*verilator unroll_disable*/
    for (int q = 1; q <= 4; q++)
      submit(q, 200, 8);
    expect_east_holds(TAGS - ADMIN_RESERVE, 5000, "of NVM SQs with every tag returned");
    submit(0, 20, 4);
    expect_east_holds(TAGS, 3000, "with the admin SQ");
    east_hold = 0;
    expect_flow(commands_base, entries_base, 2020, 20000, "of the release of the east", short);
    if (short)
      return;
    end_phase_checks();

    ring_read(REG_COMMANDS, value);
    if (value != 2020 || inject("wrap_commands"))
      bench_error($sformatf("COMMANDS reads %0d after 2020 commands", value));
    ring_read(REG_COMPLETIONS, value);
    if (value != 2020 || inject("wrap_completions"))
      bench_error($sformatf("COMPLETIONS reads %0d after 2020 completions", value));
  endtask

  // SQ busy while it holds tags
  task automatic expect_sq_busy(int q, bit busy, string reason);
    bit [31:0] value;
    ring_read(queue_register(q, QUEUE_STATUS), value);
    if (value[0] != busy || inject("sq_busy_bit"))
      bench_error($sformatf("QUEUE_STATUS of SQ %0d reads %08h, SQ busy %0b %s", q, value, value[0], reason));
    ring_compare(queue_register(q, QUEUE_STATUS), value);
  endtask

  // SQ_CONFIG and STATUS read back after an enable with the SQ's own fields
  task automatic expect_sq_enable(int q, bit taken, string reason);
    bit [31:0] value;
    ring_write(queue_register(q, SQ_CONFIG), model.sq_config[q] | 32'h8000_0000);
    ring_read(queue_register(q, SQ_CONFIG), value);
    if (value[31] != taken || inject("sq_enable")) begin
      if (value[31])
        bench_error($sformatf("enable of SQ %0d taken %s", q, reason));
      else
        bench_error($sformatf("enable of SQ %0d refused %s", q, reason));
    end
    ring_compare(queue_register(q, SQ_CONFIG), value);
    ring_read(REG_STATUS, value);
    if (value[STATUS_ENABLE_REFUSED] == taken)
      bench_error($sformatf("STATUS reads %08h after the enable of SQ %0d %s", value, q, reason));
    ring_compare(REG_STATUS, value);
    if (taken)
      host_tail[q] = 0;
    else
      ring_write(REG_STATUS, 32'h2);
  endtask

  // Only the last read is compared with the model. The engine can show the SQ idle a few cycles
  // before the model sees the write of its last completion.
  task automatic wait_queue_idle(int q, int reads = 50);
    bit [31:0] value;
    int        count;
    count = 0;
    do begin
      ring_read(queue_register(q, QUEUE_STATUS), value);
      count++;
    end while (value[1:0] != 0 && count < reads);
    if (value[1:0] != 0 || inject("queue_idle"))
      bench_error($sformatf("QUEUE_STATUS of queue pair %0d still reads %08h after %0d reads", q, value, count));
    ring_compare(queue_register(q, QUEUE_STATUS), value);
  endtask

  task automatic test_sq_busy();
    int     queues[3];
    longint posted_before[3];
    longint posted;
    longint started;
    start_phase("sq_busy");
    quiet_neighbours();
    queues = '{0, 22, model.queue_pairs - 1};
    foreach (queues[i])
      setup_pair(queues[i], 64, 64);
    setup_pairs(1, 2, 256, 256);
    configured = '{0, 22, model.queue_pairs - 1};

    step("Commands of SQs 0, 22 and the last held in the east: each SQ reads busy and refuses its enable");
    east_hold = 1;
    foreach (queues[i])
      submit(queues[i], 3 + 2 * i, 4);
    wait_submitted();
    wait_east_holds(15);
    foreach (east_tags[i])
      east_pinned[east_tags[i]] = 1;
    east_hold = 0;
    // Traffic of SQs 1 and 2 takes and returns other tags meanwhile
    submit(1, 300, 8);
    submit(2, 300, 8);
    foreach (queues[i]) begin
      disable_sq(queues[i]);
      expect_sq_busy(queues[i], 1, "with its commands held in the east");
      expect_sq_enable(queues[i], 0, "while its commands were held in the east");
      expect_sq_busy(queues[i], 1, "after its enable was refused");
    end

    step("Completions released: each SQ reads idle, enables and takes new commands");
    east_pinned.delete();
    foreach (queues[i]) begin
      wait_queue_idle(queues[i]);
      expect_sq_enable(queues[i], 1, "once QUEUE_STATUS read idle");
      posted_before[i] = model.cq_posted[queues[i]];
      submit(queues[i], 10, 4);
    end
    wait_quiet(20000);
    foreach (queues[i])
      if (model.cq_posted[queues[i]] != posted_before[i] + 10 || inject("sq_busy_flow"))
        bench_error($sformatf("SQ %0d posted %0d of 10 commands after it was enabled again", queues[i],
                              model.cq_posted[queues[i]] - posted_before[i]));

    step("SQ 22 disabled with completions parked on its full CQ: busy until the host reads the CQ");
    disable_sq(22);
    disable_cq(22);
    setup_pair(22, 64, 4);
    host_consume[22] = 0;
    submit(22, 10, 4);
    started = cycle;
    while ((model.parked(22) < 7 || model.east.size() > 0) && cycle - started < 5000)
      @(posedge clk);
    wait_quiet(5000, 1);
    if (model.parked(22) != 7)
      bench_error($sformatf("bench: CQ 22 holds %0d completions waiting, wanted 7", model.parked(22)));
    disable_sq(22);
    expect_sq_busy(22, 1, "with completions parked on its full CQ");
    expect_sq_enable(22, 0, "while completions of its commands were parked");
    host_consume[22] = 1;
    wait_queue_idle(22);
    expect_sq_enable(22, 1, "once its parked completions had posted");
    posted = model.cq_posted[22];
    submit(22, 10, 4);
    wait_quiet(20000);
    if (model.cq_posted[22] != posted + 10)
      bench_error($sformatf("SQ 22 posted %0d of 10 commands after it was enabled again", model.cq_posted[22] - posted));
    end_phase_checks();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "latency":     test_latency();
      "reset":       test_reset();
      "cqfull":      test_cqfull();
      "errors":      test_errors();
      "interrupts":  test_interrupts();
      "ring":        test_ring();
      "arbitration": test_arbitration();
      "queues":      test_queues();
      "random":      test_random();
      "protocol":    test_protocol();
      "cq_busy":     test_cq_busy();
      "tag_wrap":    test_tag_wrap();
      "sq_busy":     test_sq_busy();
      default:       bench_error($sformatf("no test named %s", name));
    endcase
  endtask

  // Counterexamples of the protocol models, replayed at the ports
  task automatic test_protocol();
    longint    grants_before;
    bit [31:0] value;
    int        tag_a;
    int        tag_b;
    longint    a_sent;
    longint    a_written;
    longint    b_written;
    int        writes_before;

    start_phase("protocol stale SQ doorbell");
    step("tests/cases/protocol_stale_sq_doorbell.txt");
    quiet_neighbours();
    setup_pair(1, 3, 2);
    configured = '{1};
    disable_sq(1);
    ring_doorbell(1, 0, 1);
    wait_cycles(20);
    setup_sq(1, 3, 1);
    grants_before = model.sq_grants[1];
    wait_cycles(200);
    if (model.sq_grants[1] != grants_before || inject("stale_doorbell_fetch"))
      bench_error("SQ 1 fetched after its enable with no doorbell since");
    check_register(REG_STATUS);
    check_register(queue_register(1, SQ_POINTERS));
    host_cid[1] = 5;
    submit(1, 1, 1);
    wait_quiet(5000);
    if (model.sq_grants[1] != grants_before + 1)
      bench_error($sformatf("SQ 1 was granted %0d times for one entry", model.sq_grants[1] - grants_before));
    end_phase_checks();

    start_phase("protocol SQ re-enable with a completion write open");
    step("tests/cases/protocol_sq_reenable_stale_head.txt");
    quiet_neighbours();
    setup_pair(1, 3, 2);
    configured = '{1};
    b_hold = 1;
    host_cid[1] = 0;
    host_next_kind[1].push_back(ENTRY_BAD_OPCODE);
    submit(1, 1, 1);
    while (model.writes.size() == 0)
      @(posedge clk);
    disable_sq(1);
    setup_sq(1, 3, 1);
    check_register(queue_register(1, SQ_CONFIG));
    check_register(queue_register(1, SQ_POINTERS));
    check_register(REG_STATUS);
    b_hold = 0;
    wait_quiet(5000);
    ring_write(queue_register(1, SQ_CONFIG), model.sq_config[1] | 32'h8000_0000);
    check_register(queue_register(1, SQ_CONFIG));
    end_phase_checks();

    start_phase("protocol doorbell bypass");
    step("tests/cases/protocol_doorbell_bypass.txt");
    quiet_neighbours();
    east_delay_low = 0;
    east_delay_high = 0;
    east_status_percent = 0;
    setup_pair(1, 3, 3);
    configured = '{1};
    /*verilator unroll_disable*/
    for (int offset = -8; offset <= 4; offset++) begin
      // CQ 1 full at tail 2 and head 0, two commands waiting in the east
      disable_cq(1);
      setup_cq(1, 3);
      host_consume[1] = 0;
      submit(1, 2, 2);
      wait_quiet(5000);
      east_hold = 1;
      submit(1, 2, 2);
      wait_submitted();
      wait_east_holds(2);
      wait_cycles(10);
      tag_a = east_tags[0];
      tag_b = east_tags[1];
      east_tags.delete();
      east_release.delete();
      writes_before = aw_accepted_at.size();
      if (offset < 0) begin
        host_cq_head[1] = 2;
        ring_doorbell(1, 1, 2);
        wait_cycles(-offset);
      end
      forced_completions.push_back(completion_data(run_random, tag_a));
      forced_completions.push_back(completion_data(run_random, tag_b));
      if (offset >= 0) begin
        wait_cycles(offset);
        host_cq_head[1] = 2;
        ring_doorbell(1, 1, 2);
      end
      east_hold = 0;
      wait_quiet(5000);
      check_register(queue_register(1, CQ_POINTERS));
      if (aw_accepted_at.size() != writes_before + 2)
        bench_error($sformatf("doorbell %0d cycles from A: %0d writes for two completions", offset,
                              aw_accepted_at.size() - writes_before));
      else begin
        a_sent = completion_sampled_at[$ - 1];
        a_written = aw_accepted_at[writes_before];
        b_written = aw_accepted_at[writes_before + 1];
        $display("doorbell %0d cycles from A: A written %0d cycles after it arrived, B %0d after A", offset,
                 a_written - a_sent, b_written - a_written);
        if (a_written - a_sent <= 10 && (b_written != a_written + 1 || inject("bypass_consecutive")))
          bench_error($sformatf("doorbell %0d cycles from A: A posted without parking but B followed %0d cycles later",
                                offset, b_written - a_written));
      end
      host_consume[1] = 1;
      wait_quiet(5000);
    end
    end_phase_checks();
  endtask

  // Per-CQ busy state
  function automatic bit [31:0] cq_enable_word(int size);
    return {1'b1, 19'b0, 12'(size - 1)};
  endfunction

  task automatic enable_cq_again(int q, int size);
    ring_write(queue_register(q, CQ_CONFIG), cq_enable_word(size));
    host_cq_head[q] = 0;
  endtask

  // CQ_CONFIG read back after an enable, checked if an outcome is expected, and given to the model
  task automatic read_cq_enable(int q, output bit taken, input int expected = -1, input string reason = "");
    bit [31:0] value;
    ring_read(queue_register(q, CQ_CONFIG), value);
    taken = value[31];
    if (expected >= 0 && taken != 1'(expected)) begin
      if (taken)
        bench_error($sformatf("enable of CQ %0d taken %s", q, reason));
      else
        bench_error($sformatf("enable of CQ %0d refused %s", q, reason));
    end
    model.cq_enable_read(q, taken);
    ring_compare(queue_register(q, CQ_CONFIG), value);
    if (taken)
      host_cq_head[q] = 0;
  endtask

  task automatic expect_cq_enable(int q, bit taken, string reason);
    bit outcome;
    read_cq_enable(q, outcome, int'(taken), reason);
  endtask

  task automatic expect_cq_busy(int q, bit busy, string reason);
    bit [31:0] value;
    ring_read(queue_register(q, QUEUE_STATUS), value);
    if (value[1] != busy)
      bench_error($sformatf("QUEUE_STATUS of CQ %0d reads CQ busy %0b %s", q, value[1], reason));
    ring_compare(queue_register(q, QUEUE_STATUS), value);
  endtask

  task automatic wait_write_open(int q);
    longint started;
    started = cycle;
    while (model.cq_writes_open(q) == 0 && cycle - started < 5000)
      @(posedge clk);
    if (model.cq_writes_open(q) == 0)
      bench_error($sformatf("bench: no write of CQ %0d awaits B", q));
  endtask

  // Cycle in which the last CQ_CONFIG write of a queue left the ring master
  task automatic wait_config_sent(int q, longint previous, output longint sent);
    longint started;
    started = cycle;
    while (model.cq_config_sent_at[q] == previous && cycle - started < 5000)
      @(negedge clk);
    sent = model.cq_config_sent_at[q];
    if (sent == previous)
      bench_error($sformatf("bench: the CQ_CONFIG write of CQ %0d never left the ring master", q));
  endtask

  // Let one held B response through so that it is accepted in cycle 'at'. The knob changes at a
  // falling edge, so the write slave reads it at the next rising edge whatever the process order.
  task automatic release_b_response(longint at);
    int open;
    open = model.writes.size();
    while (cycle < at - 1)
      @(negedge clk);
    if (cycle != at - 1)
      bench_error($sformatf("bench: B response planned for cycle %0d, but cycle %0d has begun", at, cycle));
    b_hold = 0;
    @(negedge clk);
    b_hold = 1;
    @(negedge clk);
    if (model.writes.size() != open - 1)
      bench_error($sformatf("bench: the held B response was not accepted in cycle %0d", at));
  endtask

  // Put the completion of one command of an SQ that the east holds next in line
  function automatic void force_completion(int q);
    foreach (east_tags[i])
      if (model.east[east_tags[i]].sq == q) begin
        forced_completions.push_back(completion_data(run_random, east_tags[i]));
        east_tags.delete(i);
        east_release.delete(i);
        return;
      end
    bench_error($sformatf("bench: the east holds no command of SQ %0d", q));
  endfunction

  // CQ 3 disabled with its one write held, then enabled with the B response accepted 'offset'
  // cycles after the enable left the ring master
  task automatic own_write_probe(int offset, output bit refused, output longint response_at);
    int     operation;
    longint sent;
    bit     taken;
    b_hold = 1;
    submit(3, 1, 1);
    wait_write_open(3);
    disable_cq(3);
    sent = model.cq_config_sent_at[3];
    operation = ring_post(KIND_WRITE, queue_register(3, CQ_CONFIG), model.cq_config[3] | 32'h8000_0000,
                          CHECK_WRITE);
    wait_config_sent(3, sent, sent);
    response_at = -1;
    if (offset < 0) begin
      ring_wait(operation);
      response_at = cycle - sent;
      @(negedge clk);
      release_b_response(cycle + 1);
    end
    else begin
      release_b_response(sent + offset);
      ring_wait(operation);
    end
    read_cq_enable(3, taken);
    refused = !taken;
    if (refused)
      enable_cq_again(3, 32);
  endtask

  // Busy state of each CQ on its own writes, parks and flushes
  task automatic test_cq_busy();
    int        order[24] = '{3, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 4, 5, 1, 2, 1, 2, 1, 2, 6};
    int        operation;
    longint    started;
    longint    sent;
    longint    posted_before;
    longint    response_delay;
    int        low;
    int        high;
    int        take_offset;
    bit        refused;
    start_phase("cq_busy");
    quiet_neighbours();
    /*verilator unroll_disable*/
    for (int q = 1; q <= 6; q++)
      setup_pair(q, 32, 32);
    configured = '{5};

    step("Write queue full and 16 writes awaiting B: every CQ with a write in the AXI write unit refuses its enable");
    east_hold = 1;
    b_hold = 1;
    submit(1, 10, 8);
    submit(2, 10, 8);
    /*verilator unroll_disable*/
    for (int q = 3; q <= 6; q++)
      submit(q, 1, 1);
    wait_submitted();
    wait_east_holds(24);
    // The first 16 become the writes awaiting B: CQ 3 alone first, CQs 1 and 2 in turn, CQ 4
    // alone last. The other 8 fill the write queue with CQ 5 alone at its head and CQ 6 alone at
    // its tail. Taking CQs in turn keeps two entries of one CQ from sharing a write.
    foreach (order[i])
      force_completion(order[i]);
    started = cycle;
    while ((forced_completions.size() > 0 || model.writes.size() < 16) && cycle - started < 2000)
      @(posedge clk);
    wait_cycles(40);
    if (model.writes.size() != 16)
      bench_error($sformatf("bench: %0d writes await B, expected 16", model.writes.size()));
    else
      foreach (model.writes[i])
        if (model.writes[i].cq != order[i] || model.writes[i].entries.size() != 1)
          bench_error($sformatf("bench: write %0d awaiting B is for CQ %0d with %0d entries, expected CQ %0d alone",
                                i, model.writes[i].cq, model.writes[i].entries.size(), order[i]));
    disable_cq(1);
    disable_cq(3);
    disable_cq(4);
    disable_cq(5);
    disable_cq(6);
    foreach (order[i])
      if (i == 0 || i == 15 || i == 16 || i == 23)
        void'(ring_post(KIND_WRITE, queue_register(order[i], CQ_CONFIG), cq_enable_word(32), CHECK_WRITE));
    void'(ring_post(KIND_WRITE, queue_register(1, CQ_CONFIG), cq_enable_word(32), CHECK_WRITE));
    ring_write(queue_register(7, CQ_CONFIG), cq_enable_word(16));
    expect_cq_enable(3, 0, "while its only write was the oldest of the 16 awaiting B");
    expect_cq_enable(4, 0, "while its only write was the newest of the 16 awaiting B");
    expect_cq_enable(5, 0, "while its only write was at the head of the full write queue");
    expect_cq_enable(6, 0, "while its only write was at the tail of the full write queue");
    expect_cq_enable(1, 0, "while it had writes both queued and awaiting B");
    expect_cq_enable(7, 1, "with no write of its own in the AXI write unit");
    expect_cq_busy(6, 1, "with its only write at the tail of the full write queue");
    expect_cq_busy(7, 0, "with no write of its own in the AXI write unit");
    check_register(REG_STATUS);
    ring_write(REG_STATUS, 32'h2);
    b_hold = 0;
    east_hold = 0;
    wait_quiet(20000);
    /*verilator unroll_disable*/
    foreach (order[i])
      if (i == 0 || i == 15 || i == 23)
        enable_cq_again(order[i], 32);
    enable_cq_again(1, 32);

    step("Steady completions on CQ 2: enables of other CQs are taken and their busy bit reads clear");
    submit(2, 600, 4);
    posted_before = model.cq_posted[2];
    started = cycle;
    while (model.cq_posted[2] < posted_before + 20 && cycle - started < 5000)
      @(posedge clk);
    ring_write(queue_register(8, CQ_CONFIG), cq_enable_word(16));
    expect_cq_enable(8, 1, "during completion traffic on CQ 2 alone");
    expect_cq_busy(8, 0, "with completion traffic on CQ 2 alone");
    b_hold = 1;
    wait_cycles(300);
    expect_cq_busy(2, 1, "with its writes awaiting B");
    expect_cq_busy(8, 0, "with writes of CQ 2 alone awaiting B");
    ring_write(queue_register(9, CQ_CONFIG), cq_enable_word(16));
    expect_cq_enable(9, 1, "with writes of CQ 2 alone awaiting B");
    host_remaining[2] = 0;
    b_hold = 0;
    wait_quiet(20000);

    step("Own write awaiting B: the enable is refused until the B response, then taken");
    b_hold = 1;
    submit(3, 1, 1);
    wait_write_open(3);
    disable_cq(3);
    ring_write(queue_register(3, CQ_CONFIG), model.cq_config[3] | 32'h8000_0000);
    expect_cq_enable(3, 0, "while its own write awaited B");
    expect_cq_busy(3, 1, "while its own write awaited B");
    check_register(REG_STATUS);
    b_hold = 0;
    wait_quiet(5000);
    ring_write(queue_register(3, CQ_CONFIG), model.cq_config[3] | 32'h8000_0000);
    expect_cq_enable(3, 1, "after the B response of its write");

    step("Own write: the earliest B response that still refuses the enable");
    own_write_probe(-1, refused, response_delay);
    if (!refused)
      bench_error("enable of CQ 3 taken while its own write awaited B");
    own_write_probe(3, refused, sent);
    if (refused)
      bench_error("bench: enable of CQ 3 refused with the B response accepted 3 cycles after it left the master");
    low = 3;
    high = int'(response_delay) + 1;
    /*verilator unroll_disable*/
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      own_write_probe(middle, refused, sent);
      if (refused)
        high = middle;
      else
        low = middle;
    end
    take_offset = high;
    $display("CQ 3 enable refused with its B response from %0d cycles after the enable left the master (response after %0d)",
             take_offset, response_delay);
    b_hold = 0;
    wait_quiet(5000);

    step("Write error of CQ 4 around the enable of another CQ: every enable is taken");
    // The enable is taken in the cycle of the earliest B response that refused the own-write enable.
    // The error follows its B response by a cycle, so shifts 1 and 2 put it in the cycle of the
    // take and in the cycle before, where a flush of any CQ once refused every enable.
    /*verilator unroll_disable*/
    for (int shift = 0; shift <= 4; shift++) begin
      int target;
      target = 10 + shift;
      write_error_writes[4] = 1;
      b_hold = 1;
      submit(4, 1, 1);
      wait_write_open(4);
      sent = model.cq_config_sent_at[target];
      operation = ring_post(KIND_WRITE, queue_register(target, CQ_CONFIG), cq_enable_word(16), CHECK_WRITE);
      wait_config_sent(target, sent, sent);
      release_b_response(sent + take_offset - shift);
      ring_wait(operation);
      expect_cq_enable(target, 1, $sformatf("with the B response of a write error of CQ 4 accepted %0d cycles before its take",
                                            shift));
      disable_cq(4);
      enable_cq_again(4, 32);
    end
    write_error_writes[4] = 0;
    b_hold = 0;
    check_register(REG_STATUS);
    wait_quiet(5000);

    step("Disable and enable of the same CQ is refused until its flush has ended, other CQs enable");
    // Parked completions keep their tags, so SQ 5 needs more than the reset limit of 128. The
    // flush drops a parked completion every few cycles, so 199 of them keep CQ 5 flushing through
    // the four ring writes after its disable.
    ring_write(REG_TAG_LIMIT, 300);
    enable_cq_again(5, 2);
    ring_write(queue_register(15, CQ_CONFIG), cq_enable_word(16));
    host_consume[5] = 0;
    submit(5, 200, 8);
    started = cycle;
    while ((model.parked(5) < 199 || model.east.size() > 0) && cycle - started < 20000)
      @(posedge clk);
    if (model.parked(5) < 199)
      bench_error($sformatf("bench: CQ 5 holds %0d completions waiting, expected 199", model.parked(5)));
    disable_cq(5);
    disable_cq(15);
    void'(ring_post(KIND_WRITE, queue_register(5, CQ_CONFIG), model.cq_config[5] | 32'h8000_0000, CHECK_WRITE));
    void'(ring_post(KIND_WRITE, queue_register(15, CQ_CONFIG), cq_enable_word(16), CHECK_WRITE));
    ring_write(queue_register(16, CQ_CONFIG), cq_enable_word(16));
    expect_cq_enable(5, 0, "while its 199 parked completions were being dropped");
    expect_cq_enable(15, 0, "while its flush waited behind the flush of CQ 5");
    expect_cq_enable(16, 1, "while the flushes of CQs 5 and 15 were running");
    wait_flushes();
    ring_write(REG_STATUS, 32'h2);
    ring_write(queue_register(5, CQ_CONFIG), model.cq_config[5] | 32'h8000_0000);
    ring_write(queue_register(15, CQ_CONFIG), cq_enable_word(16));
    expect_cq_enable(5, 1, "once a QUEUE_STATUS read showed its flush ended");
    expect_cq_enable(15, 1, "once a QUEUE_STATUS read showed its flush ended");
    host_consume[5] = 1;
    end_phase_checks();
  endtask
