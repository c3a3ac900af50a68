// Unit testbench of tag allocation in nqe_tags
module tb_tag_alloc;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAGS = 512;
  localparam int HOLD_LIMIT = 510;
  // A returned tag is seen by the group search a cycle later, loaded the cycle after, and taken
  // in the third cycle after its return
  localparam int REUSE_CYCLES = 3;
  localparam int RATE_COMMANDS = 200;
  localparam int RANDOM_CYCLES = 20000;
  localparam int TRACE = 16;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  // Cases run a quarter cycle after the clock edge, after the monitor and before the drivers
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #0.25;
    end
  endtask

  // Checks
  string group = "";
  int    check_count [string];
  int    check_errors [string];

  // Last takes and returns, with the search state in their cycle
  string trace_lines [TRACE];
  int    trace_total = 0;

  function automatic string search_state();
    string stage = "first cycle";
    if (dut.search_second) begin
      stage = $sformatf("second cycle in group %0d (tags %0d to %0d)", dut.search_group,
                        dut.search_group * 16, dut.search_group * 16 + 15);
      if (dut.search_masked) stage = {stage, " masked"};
    end
    return $sformatf("pointer %3d  heads %0d  %s", dut.search_start, dut.free_head_count, stage);
  endfunction

  function automatic void record(string event_text);
    trace_lines[trace_total % TRACE] = $sformatf("    cycle %5d  %s  (%s)", cycle, event_text, search_state());
    trace_total++;
  endfunction

  function automatic void show_trace();
    int first = trace_total > TRACE ? trace_total - TRACE : 0;
    $display("  last takes and returns, with the search state in that cycle:");
    for (int index = first; index < trace_total; index++) $display("%s", trace_lines[index % TRACE]);
    $display("    cycle %5d  now  (%s)", cycle, search_state());
  endfunction

  function automatic void check(bit ok, string message);
    if (!check_count.exists(group)) begin
      check_count[group] = 0;
      check_errors[group] = 0;
    end
    check_count[group]++;
    if (!ok) begin
      check_errors[group]++;
      if (check_errors[group] <= 8) $display("FAIL %s at cycle %0d: %s", group, cycle, message);
      if (check_errors[group] == 1) show_trace();
    end
  endfunction

  function automatic string list(int values [$]);
    string text = "";
    foreach (values[index]) text = {text, index == 0 ? "" : " ", $sformatf("%0d", values[index])};
    return text;
  endfunction

  function automatic bit same(int first [$], int second [$]);
    if (first.size() != second.size()) return 1'b0;
    foreach (first[index]) if (first[index] != second[index]) return 1'b0;
    return 1'b1;
  endfunction

  // Unit under test
  logic         command_valid = 1'b0;
  logic         command_ready;
  logic [511:0] command_data = '0;
  logic [6:0]   command_sq = '0;
  logic [6:0]   command_cq = '0;
  logic         command_failed = 1'b0;
  logic [14:0]  command_status = '0;
  logic         cmd_valid;
  logic         cmd_ready = 1'b0;
  logic [511:0] cmd_data;
  logic [511:0] tag_in_use;
  logic         intake_clear_valid = 1'b0;
  logic [8:0]   intake_clear_tag = '0;
  logic         free_valid = 1'b0;
  logic [8:0]   free_tag = '0;
  logic [38:0]  context_read_data;
  logic         link_write_valid = 1'b0;
  logic [8:0]   link_write_tag = '0;
  logic [8:0]   link_write_next = '0;
  logic         park_write_valid = 1'b0;
  logic [8:0]   park_write_tag = '0;
  logic [127:0] park_write_data = '0;
  logic         release_read_valid = 1'b0;
  logic [8:0]   release_read_tag = '0;
  logic         release_read_grant;
  logic [127:0] release_read_data;
  logic         error_valid;
  logic         error_taken = 1'b0;
  logic [8:0]   error_tag;
  logic [6:0]   error_sq;
  logic [6:0]   error_cq;
  logic [15:0]  error_cid;
  logic [14:0]  error_status;
  logic         diag_read_done;
  logic [511:0] diag_read_data;
  logic         count_command;
  logic         count_validation_error;

  nqe_tags dut (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (1'b0),
    .command_valid          (command_valid),
    .command_ready          (command_ready),
    .command_data           (command_data),
    .command_sq             (command_sq),
    .command_cq             (command_cq),
    .command_failed         (command_failed),
    .command_status         (command_status),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_data               (cmd_data),
    .tag_in_use             (tag_in_use),
    .intake_clear_valid     (intake_clear_valid),
    .intake_clear_tag       (intake_clear_tag),
    .free_valid             (free_valid),
    .free_tag               (free_tag),
    .context_read_valid     (1'b0),
    .context_read_tag       (9'd0),
    .context_read_data      (context_read_data),
    .link_write_valid       (link_write_valid),
    .link_write_tag         (link_write_tag),
    .link_write_next        (link_write_next),
    .park_write_valid       (park_write_valid),
    .park_write_tag         (park_write_tag),
    .park_write_data        (park_write_data),
    .release_read_valid     (release_read_valid),
    .release_read_tag       (release_read_tag),
    .release_read_grant     (release_read_grant),
    .release_read_data      (release_read_data),
    .error_valid            (error_valid),
    .error_taken            (error_taken),
    .error_tag              (error_tag),
    .error_sq               (error_sq),
    .error_cq               (error_cq),
    .error_cid              (error_cid),
    .error_status           (error_status),
    .diag_read_valid        (1'b0),
    .diag_read_tag          (9'd0),
    .diag_read_done         (diag_read_done),
    .diag_read_data         (diag_read_data),
    .count_command          (count_command),
    .count_validation_error (count_validation_error)
  );

  // Command contents
  // Bits 63:32 carry the command number, because the unit overwrites 31:16 with the tag on the
  // way east. Failed commands are known by their CID instead.
  function automatic logic [511:0] payload(int seq);
    logic [511:0] data;
    for (int word = 0; word < 16; word++)
      data[word * 32 +: 32] = 32'(seq) * 32'h9E37_79B9 + 32'(word) * 32'h0101_0101;
    data[63:32] = 32'(seq);
    data[31:16] = 16'(seq);
    return data;
  endfunction

  function automatic logic [511:0] east_data(int seq, logic [8:0] tag);
    logic [511:0] data = payload(seq);
    return {data[511:32], 7'd0, tag, data[15:0]};
  endfunction

  // Search model for the directed cases
  // An empty head is loaded at once with the first free tag at or after the pointer. The cases
  // leave a few idle cycles after each return, so the two-cycle search of the unit has time to
  // give the same order.
  bit model_held [TAGS];
  int model_pointer = 0;
  int model_heads [$];

  function automatic void model_fill();
    while (model_heads.size() < 2) begin
      int found = -1;
      for (int distance = 0; distance < TAGS; distance++) begin
        if (!model_held[(model_pointer + distance) % TAGS]) begin
          found = (model_pointer + distance) % TAGS;
          break;
        end
      end
      if (found < 0) break;
      model_held[found] = 1'b1;
      model_heads.push_back(found);
      model_pointer = (found + 1) % TAGS;
    end
  endfunction

  function automatic int model_take();
    int tag;
    if (model_heads.size() == 0) return -1;
    tag = model_heads.pop_front();
    model_fill();
    return tag;
  endfunction

  function automatic void model_return(int tag);
    model_held[tag] = 1'b0;
    model_fill();
  endfunction

  // Tags the bench holds, from leaving the unit until their return
  bit bench_held [TAGS];
  int holder [TAGS];
  bit held_passing [TAGS];
  int clear_due [TAGS];
  int return_due [TAGS];
  int return_cycle [TAGS];
  int held_count = 0;
  int held_peak = 0;
  int taken_count = 0;
  int returned_count = 0;

  // Commands taken
  int taken_cycle [int];
  bit taken_failed [int];
  int tag_of [int];
  int taken_list [$];
  int passing_waiting [$];
  int failed_waiting [$];
  int east_cycles [$];

  // Random returns
  bit returns_on = 1'b0;
  bit returns_paused = 1'b0;
  int delay_short = 0;
  int delay_long = 0;
  int long_percent = 0;

  function automatic int pick_delay();
    return ($urandom_range(99) < long_percent) ? $urandom_range(delay_long) : $urandom_range(delay_short);
  endfunction

  function automatic void hold(int seq, logic [8:0] tag, bit passing);
    check(!bench_held[tag], $sformatf("tag %0d taken by command %0d while command %0d holds it",
                                      tag, seq, holder[tag]));
    bench_held[tag] = 1'b1;
    holder[tag] = seq;
    held_passing[tag] = passing;
    tag_of[seq] = tag;
    held_count++;
    if (held_count > held_peak) held_peak = held_count;
    clear_due[tag] = -1;
    return_due[tag] = -1;
    if (returns_on) begin
      if (passing) begin
        clear_due[tag] = cycle + pick_delay();
        return_due[tag] = clear_due[tag] + 1 + pick_delay();
      end
      else
        return_due[tag] = cycle + pick_delay();
    end
  endfunction

  function automatic void observe_east();
    int seq = int'(cmd_data[63:32]);
    int expected;
    east_cycles.push_back(cycle);
    if (passing_waiting.size() == 0) begin
      check(1'b0, $sformatf("command %0d left east with no passing command waiting", seq));
      return;
    end
    expected = passing_waiting.pop_front();
    check(seq == expected, $sformatf("command %0d left east, expected %0d", seq, expected));
    check(cmd_data === east_data(expected, cmd_data[24:16]),
          $sformatf("command %0d left east with data %h", expected, cmd_data));
    hold(expected, cmd_data[24:16], 1'b1);
  endfunction

  function automatic void observe_error();
    int expected;
    if (failed_waiting.size() == 0) begin
      check(1'b0, $sformatf("error completion for CID %0d with no failed command waiting", error_cid));
      return;
    end
    expected = failed_waiting.pop_front();
    check(error_cid == 16'(expected) && error_sq == 7'(expected)
          && error_cq == 7'(expected * 5 + 3) && error_status == 15'(expected * 3 + 1),
          $sformatf("error completion CID %0d SQ %0d CQ %0d status %0d for command %0d",
                    error_cid, error_sq, error_cq, error_status, expected));
    hold(expected, error_tag, 1'b0);
  endfunction

  // Monitor
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  bit command_taken = 1'b0;
  int next_seq = 0;
  int source_left = 0;

  always @(posedge clk) begin
    last_valid = command_valid;
    last_ready = command_ready;
    if (!reset) begin
      if (command_valid && command_ready) begin
        taken_cycle[next_seq] = cycle;
        taken_failed[next_seq] = command_failed;
        taken_list.push_back(next_seq);
        if (command_failed) failed_waiting.push_back(next_seq);
        else passing_waiting.push_back(next_seq);
        record($sformatf("command %0d takes %0d", next_seq, dut.allocate_tag));
        taken_count++;
        source_left--;
        next_seq++;
        command_taken = 1'b1;
      end
      if (cmd_valid && cmd_ready) observe_east();
      if (error_valid && error_taken) observe_error();
    end
    cycle++;
  end

  // Command source
  // Random traffic keeps at least two tags out of the commands' hands, because the unit asserts
  // that no command is offered while every tag is held.
  bit source_enable = 1'b0;
  bit source_limited = 1'b0;
  bit presented = 1'b0;
  int valid_percent = 100;
  int failed_percent = 0;

  always @(negedge clk) begin
    if (command_taken) begin
      presented = 1'b0;
      command_taken = 1'b0;
    end
    if (!presented && source_enable && source_left > 0
        && !(source_limited && taken_count - returned_count >= HOLD_LIMIT)
        && $urandom_range(99) < valid_percent) begin
      presented      = 1'b1;
      command_data   = payload(next_seq);
      command_sq     = 7'(next_seq);
      command_cq     = 7'(next_seq * 5 + 3);
      command_status = 15'(next_seq * 3 + 1);
      command_failed = $urandom_range(99) < failed_percent;
    end
    command_valid = presented && source_enable;
  end

  // East side and error completions
  int ready_percent = 100;
  int error_take_percent = 100;

  always @(negedge clk) begin
    cmd_ready = $urandom_range(99) < ready_percent;
    error_taken = error_valid && $urandom_range(99) < error_take_percent;
  end

  // Returns, directed or at random
  string fault = "";
  bit    double_armed = 1'b0;
  bit    double_done = 1'b0;
  int    last_given = -1;
  int    directed_returns [$];

  function automatic void give(int tag, bit clear);
    if (clear && held_passing[tag]) begin
      intake_clear_valid = 1'b1;
      intake_clear_tag   = 9'(tag);
    end
    free_valid = 1'b1;
    free_tag   = 9'(tag);
    bench_held[tag] = 1'b0;
    clear_due[tag] = -1;
    return_due[tag] = -1;
    return_cycle[tag] = cycle;
    record($sformatf("tag %0d returned", tag));
    held_count--;
    returned_count++;
  endfunction

  function automatic int pick_due(bit clearing);
    int due [$];
    for (int tag = 0; tag < TAGS; tag++) begin
      if (!bench_held[tag]) continue;
      if (clearing && clear_due[tag] >= 0 && clear_due[tag] <= cycle) due.push_back(tag);
      if (!clearing && clear_due[tag] < 0 && return_due[tag] >= 0 && return_due[tag] <= cycle)
        due.push_back(tag);
    end
    return due.size() == 0 ? -1 : due[$urandom_range(due.size() - 1)];
  endfunction

  always @(negedge clk) begin
    int tag;
    int given;
    given = -1;
    free_valid = 1'b0;
    intake_clear_valid = 1'b0;

    // The planted fault hands back the tag of the cycle before once more
    if (fault == "double_return" && double_armed && !double_done && last_given >= 0) begin
      $display("planted fault: tag %0d returned again in cycle %0d", last_given, cycle);
      free_valid = 1'b1;
      free_tag   = 9'(last_given);
      double_done = 1'b1;
    end
    else if (directed_returns.size() != 0) begin
      given = directed_returns.pop_front();
      give(given, 1'b1);
    end
    else if (returns_on && !returns_paused) begin
      tag = pick_due(1'b1);
      if (tag >= 0) begin
        intake_clear_valid = 1'b1;
        intake_clear_tag   = 9'(tag);
        clear_due[tag] = -1;
        return_due[tag] = return_due[tag] > cycle ? return_due[tag] : cycle + 1;
      end
      given = pick_due(1'b0);
      if (given >= 0) give(given, 1'b0);
    end
    last_given = given;
  end

  // Bank traffic that stalls allocation, in random traffic only
  // A park write goes only to a tag that has left east, as posting does, so it never hits the
  // table row of a command still waiting to go out.
  bit stalls_on = 1'b0;

  always @(negedge clk) begin
    park_write_valid = 1'b0;
    release_read_valid = 1'b0;
    link_write_valid = 1'b0;
    if (stalls_on) begin
      if ($urandom_range(99) < 8) begin
        int tag;
        tag = $urandom_range(TAGS - 1);
        if (bench_held[tag] && held_passing[tag]) begin
          park_write_valid = 1'b1;
          park_write_tag   = 9'(tag);
          park_write_data  = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      if ($urandom_range(99) < 8) begin
        release_read_valid = 1'b1;
        release_read_tag   = 9'($urandom_range(TAGS - 1));
      end
      if ($urandom_range(99) < 8) begin
        link_write_valid = 1'b1;
        link_write_tag   = 9'($urandom_range(TAGS - 1));
        link_write_next  = 9'($urandom_range(TAGS - 1));
      end
    end
  end

  // Case steps
  task automatic restart();
    source_enable = 1'b0;
    source_limited = 1'b0;
    source_left = 0;
    presented = 1'b0;
    command_taken = 1'b0;
    returns_on = 1'b0;
    returns_paused = 1'b0;
    stalls_on = 1'b0;
    directed_returns.delete();
    valid_percent = 100;
    failed_percent = 0;
    ready_percent = 100;
    error_take_percent = 100;
    reset = 1'b1;
    step(4);
    foreach (bench_held[tag]) begin
      bench_held[tag] = 1'b0;
      clear_due[tag] = -1;
      return_due[tag] = -1;
      model_held[tag] = 1'b0;
    end
    model_heads.delete();
    model_pointer = 0;
    model_fill();
    held_count = 0;
    held_peak = 0;
    taken_count = 0;
    returned_count = 0;
    taken_list.delete();
    passing_waiting.delete();
    failed_waiting.delete();
    east_cycles.delete();
    reset = 1'b0;
    step(4);
  endtask

  // A command left presented by an earlier call counts as one of the next count
  task automatic issue(int count, output bit ok);
    int target = taken_count + count;
    int limit = cycle + 20 * count + 200;
    source_left = count;
    source_enable = 1'b1;
    while (taken_count < target && cycle < limit) step();
    ok = taken_count >= target;
    check(ok, $sformatf("%0d of %0d commands taken before the time-out", count - (target - taken_count),
                        count));
  endtask

  task automatic drain(output bit ok);
    int limit = cycle + 2000;
    while ((passing_waiting.size() != 0 || failed_waiting.size() != 0) && cycle < limit) step();
    ok = passing_waiting.size() == 0 && failed_waiting.size() == 0;
    check(ok, $sformatf("%0d passing and %0d failed commands never left", passing_waiting.size(),
                        failed_waiting.size()));
  endtask

  // Returns one tag every few cycles, so the search settles after each as the model assumes
  task automatic give_back(int tags [$]);
    foreach (tags[index]) begin
      directed_returns.push_back(tags[index]);
      model_return(tags[index]);
      step(4);
    end
    step(4);
  endtask

  function automatic int tag_taken(int index);
    return index < taken_list.size() && tag_of.exists(taken_list[index]) ? tag_of[taken_list[index]] : -1;
  endfunction

  function automatic string tags_taken(int first);
    int tags [$];
    for (int index = first; index < taken_list.size(); index++) tags.push_back(tag_taken(index));
    return list(tags);
  endfunction

  // Compares the tags of the commands taken from position first on with the search model
  function automatic void expect_order(int first, string what);
    int expected [$];
    int got [$];
    for (int index = first; index < taken_list.size(); index++) begin
      expected.push_back(model_take());
      got.push_back(tag_taken(index));
    end
    check(same(got, expected), $sformatf("%s: tags %s, expected %s", what, list(got), list(expected)));
  endfunction

  // Cases
  task automatic order_after_reset();
    bit ok;
    int failed = 0;
    group = "order_after_reset";
    restart();
    failed_percent = 30;
    issue(40, ok);
    drain(ok);
    foreach (taken_list[index]) begin
      check(tag_of.exists(taken_list[index]) && tag_of[taken_list[index]] == index,
            $sformatf("command %0d of the run took tag %0d", index,
                      tag_of.exists(taken_list[index]) ? tag_of[taken_list[index]] : -1));
      failed += taken_failed[taken_list[index]];
    end
    check(failed > 0 && failed < 40, $sformatf("%0d of 40 commands failed", failed));
    $display("order_after_reset: 40 commands, %0d of them failed, took %s", failed, tags_taken(0));
  endtask

  task automatic tag_search_wrap();
    bit ok;
    int mark;
    group = "tag_search_wrap";
    restart();

    // Every tag taken and kept
    issue(TAGS, ok);
    drain(ok);
    expect_order(0, "all tags after reset");
    check(held_count == TAGS, $sformatf("%0d tags held after %0d commands", held_count, TAGS));
    check(int'(dut.search_start) == model_pointer,
          $sformatf("search pointer %0d after the wrap, model %0d", dut.search_start, model_pointer));
    $display("tag_search_wrap: all %0d tags taken, search pointer %0d", TAGS, model_pointer);

    // A command offered with every tag held must wait
    // The unit asserts that this never happens, because the arbiter's per-SQ tag limits keep
    // some tags free, so its assertions are off while we offer one on purpose.
    $assertoff(0, dut);
    mark = taken_count;
    source_left = 1;
    source_enable = 1'b1;
    step(2);
    for (int index = 0; index < 50; index++) begin
      step();
      check(last_valid && !last_ready && taken_count == mark,
            $sformatf("command taken with all tags held (valid %0d, ready %0d)", last_valid,
                      last_ready));
    end
    source_enable = 1'b0;
    step(2);
    $asserton(0, dut);

    // Heads hold 3 and 7 with the pointer at 8, then 0 to 2 below it and 100 above it come back
    mark = taken_list.size();
    give_back('{3, 7});
    check(int'(dut.search_start) == 8 && model_pointer == 8,
          $sformatf("search pointer %0d with 3 and 7 in the heads, expected 8", dut.search_start));
    give_back('{0, 1, 2, 100});
    issue(6, ok);
    if (!ok) return;
    drain(ok);
    expect_order(mark, "after returning 3, 7, then 0, 1, 2, 100");
    $display("tag_search_wrap: 3 and 7 returned (pointer 8), then 0, 1, 2 and 100: took %s",
             tags_taken(mark));

    // Pointer inside a group, with free tags below it in that group and after the wrap
    mark = taken_list.size();
    give_back('{198, 199});
    check(int'(dut.search_start) == 200, $sformatf("search pointer %0d, expected 200", dut.search_start));
    give_back('{195, 203, 17, 500});
    issue(6, ok);
    if (!ok) return;
    drain(ok);
    expect_order(mark, "after returning 198, 199, then 195, 203, 17, 500");
    $display("tag_search_wrap: 198 and 199 returned (pointer 200), then 195, 203, 17 and 500: took %s",
             tags_taken(mark));

    // The same with the tag after the pointer returned first. The group is then chosen while
    // 303 is free, so the order rests on the mask even where the search does not look again
    // while both heads are full.
    mark = taken_list.size();
    give_back('{300, 301});
    check(int'(dut.search_start) == 302, $sformatf("search pointer %0d, expected 302", dut.search_start));
    give_back('{303, 290, 40});
    issue(5, ok);
    if (!ok) return;
    drain(ok);
    expect_order(mark, "after returning 300, 301, then 303, 290, 40");
    $display("tag_search_wrap: 300 and 301 returned (pointer 302), then 303, 290 and 40: took %s",
             tags_taken(mark));
  endtask

  task automatic reuse_after_return();
    bit ok;
    int mark;
    int distance;
    int reuse_tags [3] = '{0, 5, 6};
    group = "reuse_after_return";
    restart();
    issue(TAGS, ok);
    drain(ok);
    expect_order(0, "all tags after reset");

    // A command offered the cycle after the return waits only for the search
    foreach (reuse_tags[index]) begin
      int tag = reuse_tags[index];
      int pointer = int'(dut.search_start);
      mark = taken_list.size();
      directed_returns.push_back(tag);
      model_return(tag);
      step();
      source_left = 1;
      source_enable = 1'b1;
      step(REUSE_CYCLES + 4);
      source_enable = 1'b0;
      if (taken_list.size() != mark + 1) begin
        check(1'b0, $sformatf("returned tag %0d not taken", tag));
        return;
      end
      drain(ok);
      expect_order(mark, $sformatf("tag %0d returned with the pointer at %0d", tag, pointer));
      distance = taken_cycle[taken_list[mark]] - return_cycle[tag];
      check(distance == REUSE_CYCLES,
            $sformatf("tag %0d taken %0d cycles after its return, expected %0d", tag, distance,
                      REUSE_CYCLES));
      $display("reuse_after_return: tag %0d returned with the pointer at %0d, taken again %0d cycles later",
               tag, pointer, distance);
    end

    // Tag 30 is returned after tag 2 but lies after the pointer, so it goes out first
    mark = taken_list.size();
    give_back('{20, 21});
    give_back('{2, 30});
    issue(4, ok);
    if (!ok) return;
    drain(ok);
    expect_order(mark, "heads 20 and 21, then 2 and 30 returned");
    $display("reuse_after_return: tag 2 returned in cycle %0d and tag 30 in cycle %0d, took %s",
             return_cycle[2], return_cycle[30], tags_taken(mark));
  endtask

  // Cycles per command over a run of takes, and takes in consecutive cycles
  task automatic rate_run(string what);
    bit ok;
    int mark = taken_list.size();
    int east_mark = east_cycles.size();
    int first;
    int last;
    int consecutive = 0;
    real per_command;
    real east_per_command;
    issue(RATE_COMMANDS, ok);
    if (!ok) return;
    drain(ok);
    first = taken_cycle[taken_list[mark]];
    last = taken_cycle[taken_list[mark + RATE_COMMANDS - 1]];
    for (int index = mark + 1; index < mark + RATE_COMMANDS; index++)
      consecutive += taken_cycle[taken_list[index]] == taken_cycle[taken_list[index - 1]] + 1;
    per_command = real'(last - first) / (RATE_COMMANDS - 1);
    east_per_command = real'(east_cycles[east_mark + RATE_COMMANDS - 1] - east_cycles[east_mark])
                       / (RATE_COMMANDS - 1);
    check(per_command <= 2.0, $sformatf("%s: %0.3f cycles per command", what, per_command));
    check(east_per_command <= 2.0, $sformatf("%s: %0.3f cycles per command east", what, east_per_command));
    check(taken_cycle[taken_list[mark + 1]] == first + 1,
          $sformatf("%s: first two takes with both heads full in cycles %0d and %0d", what, first,
                    taken_cycle[taken_list[mark + 1]]));
    expect_order(mark, what);
    $display("rate: %s, %0d commands in %0d cycles, %0.3f cycles per command taken and %0.3f east, %0d takes in consecutive cycles",
             what, RATE_COMMANDS, last - first + 1, per_command, east_per_command, consecutive);
  endtask

  task automatic rate();
    bit ok;
    int mark;
    int odd [$];
    group = "rate";
    restart();
    rate_run("after reset");

    // Free tags spread out: tags up to 399 taken, the odd ones below 200 returned
    mark = taken_list.size();
    issue(200, ok);
    drain(ok);
    expect_order(mark, "tags 200 to 399");
    for (int tag = 1; tag < 200; tag += 2) odd.push_back(tag);
    give_back(odd);
    rate_run("odd tags free below the pointer");
  endtask

  task automatic random_traffic();
    bit ok;
    int start;
    int mark;
    int passing;
    int failed;
    bit seen [TAGS];
    int distinct = 0;
    group = "random";
    restart();
    source_limited = 1'b1;
    returns_on = 1'b1;
    stalls_on = 1'b1;
    source_left = 1 << 30;
    source_enable = 1'b1;
    start = cycle;

    // Mixed returns, then a stretch with none so the heads run dry, then fast reuse
    valid_percent = 60;
    failed_percent = 20;
    ready_percent = 70;
    error_take_percent = 50;
    delay_short = 60;
    delay_long = 1500;
    long_percent = 20;
    step(1000);
    double_armed = 1'b1;
    step(7000);
    returns_paused = 1'b1;
    step(4000);
    returns_paused = 1'b0;
    valid_percent = 90;
    ready_percent = 90;
    delay_short = 8;
    long_percent = 2;
    step(RANDOM_CYCLES - (cycle - start));

    // Wind down: no new commands, every tag back quickly
    source_left = presented && !command_taken ? 1 : 0;
    while (presented && cycle < start + RANDOM_CYCLES + 4000) step();
    delay_short = 0;
    long_percent = 0;
    foreach (bench_held[tag]) begin
      if (clear_due[tag] > cycle) clear_due[tag] = cycle;
      if (return_due[tag] > cycle) return_due[tag] = cycle;
    end
    drain(ok);
    while (held_count != 0 && cycle < start + RANDOM_CYCLES + 8000) step();
    stalls_on = 1'b0;
    step(8);
    passing = 0;
    failed = 0;
    foreach (taken_list[index]) begin
      if (taken_failed[taken_list[index]]) failed++;
      else passing++;
    end
    check(held_count == 0 && returned_count == taken_count,
          $sformatf("%0d tags still held, %0d taken and %0d returned", held_count, taken_count,
                    returned_count));
    check(passing > 1000 && failed > 200, $sformatf("%0d passing and %0d failed commands", passing, failed));
    check(held_peak >= HOLD_LIMIT - 2, $sformatf("at most %0d tags held at once", held_peak));
    check($countones(dut.tag_held) == dut.free_head_count && dut.free_head_count == 2,
          $sformatf("%0d held bits with %0d heads full after every tag came back",
                    $countones(dut.tag_held), dut.free_head_count));
    $display("random: %0d cycles, %0d commands taken (%0d passing, %0d failed), %0d tags returned, at most %0d held at once",
             cycle - start, taken_count, passing, failed, returned_count, held_peak);

    // Every tag free again: the next 512 commands take each tag once
    returns_on = 1'b0;
    source_limited = 1'b0;
    valid_percent = 100;
    failed_percent = 20;
    ready_percent = 100;
    error_take_percent = 100;
    mark = taken_list.size();
    issue(TAGS, ok);
    drain(ok);
    for (int index = mark; index < taken_list.size(); index++) begin
      if (tag_of.exists(taken_list[index]) && !seen[tag_of[taken_list[index]]]) begin
        seen[tag_of[taken_list[index]]] = 1'b1;
        distinct++;
      end
    end
    check(distinct == TAGS, $sformatf("%0d distinct tags in the %0d commands after random traffic",
                                      distinct, TAGS));

    // And all of them back
    returns_on = 1'b1;
    foreach (bench_held[tag]) begin
      if (bench_held[tag]) begin
        clear_due[tag] = held_passing[tag] ? cycle : -1;
        return_due[tag] = cycle;
      end
    end
    while (held_count != 0 && cycle < start + RANDOM_CYCLES + 12000) step();
    step(8);
    check(held_count == 0 && $countones(dut.tag_held) == 2,
          $sformatf("%0d tags held by the bench, %0d held bits at the end", held_count,
                    $countones(dut.tag_held)));
    $display("random: then %0d commands took %0d distinct tags, and all came back", TAGS, distinct);
  endtask

  // Sequence
  localparam string GROUPS [5] = '{"order_after_reset", "tag_search_wrap", "reuse_after_return",
                                   "rate", "random"};

  initial begin
    int seed;
    int passed;
    int failed;
    seed = 1;
    passed = 0;
    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%s", fault));
    void'($urandom(seed));
    if (fault != "") $display("planted fault %s", fault);

    order_after_reset();
    tag_search_wrap();
    reuse_after_return();
    rate();
    random_traffic();

    foreach (GROUPS[index]) begin
      if (!check_count.exists(GROUPS[index]) || check_count[GROUPS[index]] == 0) begin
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
    if (fault == "double_return" && !double_done) begin
      $display("FAIL random: planted double return never made");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tag allocation unit test failed");
    $display("tag allocation unit test passed");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "time-out");
  end

endmodule
