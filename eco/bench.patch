diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -42,9 +42,12 @@
 error completion of the engine) with the right slot, phase, SQ, CID, status and an
 SQ head between the head before its burst and the head now. Counters, STATUS and the queue
 registers are read back at rest and compared. A register read is judged when its response
-arrives, some ring cycles after the core sampled it, so the CQ busy bit of ``QUEUE_STATUS``, which
-follows every completion write in flight, is not compared for 400 cycles after a write was
-outstanding. At each B response the entries of the write count
+arrives, some ring cycles after the core sampled it, so the CQ busy bit of ``QUEUE_STATUS`` is
+compared only when the CQ's own writes, parks and flushes kept it in one state for the 400 cycles
+before the response. Writes of other CQs never count. An enable of a CQ is judged the same way,
+over the time from its flit leaving the ring master to its response. If the CQ's own traffic
+changed in that time, the model leaves the outcome open, and the test reads ``CQ_CONFIG`` back
+and hands the result to ``cq_enable_read``. At each B response the entries of the write count
 towards the vector of the CQ written, if that CQ's interrupt enable is set, and a vector may not be
 requested more often than it has counted entries.
 
@@ -61,6 +64,11 @@
 met a tag that one of them has already taken. If the next command leaves with that tag, exactly one
 of the two completions counts as unknown and either one may post.
 
+A CQ can also be disabled, or fault, while some of its completions are already in the AXI write
+unit, for example with B responses held off. As many waiting completions as the CQ had free slots
+are then taken as possibly written after the disable, and they are counted as dropped only if they
+are still unwritten once the CQ reads idle or traffic is at rest.
+
 Macro clock gating
 ------------------
 
@@ -218,6 +226,19 @@
        random queue pairs with validation errors and stalls on every port.
      - 73,526
      - 6.5
+   * - ``+test=cq_busy +seed=12``
+     - The CQ busy state of each CQ on its own writes, parks and flushes. With B responses held, the
+       write queue full and 16 writes awaiting B, enables of CQs whose only write is the oldest or
+       newest awaiting B, or at the head or tail of the write queue, are refused, and the enable of
+       an idle CQ is taken. Under steady completions on one CQ, other CQs enable and read idle in
+       ``QUEUE_STATUS``. A CQ whose own write awaits B refuses its enable until the B response. A
+       search over the cycle of that B response finds the earliest one that still refuses the enable,
+       and write errors of another CQ are then placed 0 to 4 cycles before it, so that they meet
+       the take of each enable, which must be taken. A CQ disabled with 199 parked completions,
+       and a CQ whose empty flush waits behind it, refuse their enables until the flushes end,
+       while a third CQ enables.
+     - 24,866
+     - 2.2 (local build)
 
 Injected faults
 ---------------
diff -ruN a/tb/nqe_reference_model.sv b/tb/nqe_reference_model.sv
--- a/tb/nqe_reference_model.sv
+++ b/tb/nqe_reference_model.sv
@@ -112,6 +112,11 @@
     nqe_completion cq_engine[MAX_QUEUES][$];
     bit     cq_flush_open[MAX_QUEUES];
     int     cq_flush_drops[MAX_QUEUES];
+    nqe_completion cq_late[MAX_QUEUES][$];
+    longint cq_config_sent_at[MAX_QUEUES];
+    longint cq_writes_since[MAX_QUEUES];
+    longint cq_quiet_from[MAX_QUEUES];
+    bit     cq_enable_open[MAX_QUEUES];
 
     // Traffic in flight
     nqe_burst bursts[$];
@@ -120,11 +125,15 @@
     nqe_write writes[$];
     int       tags_low;
 
+    // Busy windows
     // A register read samples QUEUE_STATUS in the core some ring cycles before its response
-    // arrives, and the CQ busy bit follows every write in flight, so the bit is not compared for
-    // this many cycles after the last write was outstanding.
-    localparam longint WRITE_BUSY_WINDOW = 400;
-    longint   writes_seen_until;
+    // arrives, so the CQ busy bit must hold for this many cycles before the response to be
+    // compared. An enable is judged from the cycle its flit left the master to its response.
+    localparam longint READ_WINDOW = 400;
+    localparam longint POST_CYCLES = 16;
+    localparam longint RESPONSE_CYCLES = 2;
+    localparam longint FLUSH_CYCLES = 16;
+    longint   last_write_at;
 
     // Completions of tags not in use while entries were on their way east
     bit [127:0] stray_data[int];
@@ -211,6 +220,11 @@
         cq_engine[q].delete();
         cq_flush_open[q] = 0;
         cq_flush_drops[q] = 0;
+        cq_late[q].delete();
+        cq_config_sent_at[q] = -1000000;
+        cq_writes_since[q] = 0;
+        cq_quiet_from[q] = -1000000;
+        cq_enable_open[q] = 0;
         irq_counted[q] = 0;
         irq_requests[q] = 0;
         irq_last_count_at[q] = 0;
@@ -220,7 +234,7 @@
       expected_commands.delete();
       east.delete();
       writes.delete();
-      writes_seen_until = 0;
+      last_write_at = -1000000;
       irq_log_vector.delete();
       irq_log_cycle.delete();
       tags_low = 0;
@@ -285,10 +299,15 @@
       foreach (expected_commands[i])
         if (expected_commands[i].sq == q && expected_commands[i].maybe)
           maybe_held++;
-      for (int c = 0; c < MAX_QUEUES; c++)
+      for (int c = 0; c < MAX_QUEUES; c++) begin
         foreach (cq_engine[c][i])
           if (cq_engine[c][i].command.sq == q && cq_engine[c][i].maybe)
             maybe_held++;
+        // Its tag came back at posting if it was posted
+        foreach (cq_late[c][i])
+          if (cq_late[c][i].command.sq == q)
+            maybe_held++;
+      end
       if (sq_held[q] == 0)
         return 0;
       if (sq_held[q] > maybe_held)
@@ -296,25 +315,58 @@
       return 2;
     endfunction
 
-    function int cq_busy(int q);
-      int certain;
-      int maybe_count;
+    // Completions of a CQ not yet written, and the arrival of the oldest certain one
+    function void waiting(int q, output int certain, output int maybe_count, output longint oldest);
       certain = 0;
       maybe_count = 0;
+      oldest = now;
       foreach (cq_east[q][i])
         if (cq_east[q][i].maybe)
           maybe_count++;
-        else
+        else begin
           certain++;
+          if (cq_east[q][i].arrival < oldest)
+            oldest = cq_east[q][i].arrival;
+        end
       foreach (cq_engine[q][i])
         if (cq_engine[q][i].maybe)
           maybe_count++;
-        else
+        else begin
           certain++;
-      if (certain > 0 || cq_unacknowledged[q] > 0)
+          if (cq_engine[q][i].arrival < oldest)
+            oldest = cq_engine[q][i].arrival;
+        end
+    endfunction
+
+    function int cq_writes_open(int q);
+      int count_open;
+      count_open = 0;
+      foreach (writes[i])
+        if (writes[i].cq == q)
+          count_open++;
+      return count_open;
+    endfunction
+
+    // Own traffic of a CQ just seen may hold it busy for this many cycles more
+    function void cq_touch(int q, longint cycles);
+      if (now + cycles > cq_quiet_from[q])
+        cq_quiet_from[q] = now + cycles;
+    endfunction
+
+    // A CQ is busy from cycle 'from' to now on its own writes, parks and flushes alone. A write
+    // counts from its AW and W until its B response, which is inside what the engine holds.
+    function int cq_busy(int q, longint from);
+      int     certain;
+      int     maybe_count;
+      longint oldest;
+      waiting(q, certain, maybe_count, oldest);
+      if (cq_writes_open(q) > 0 && cq_writes_since[q] <= from)
         return 1;
-      // Any completion write awaiting B may count, of this CQ or of any other
-      if (maybe_count > 0 || writes.size() > 0 || cq_flush_open[q])
+      // With no write anywhere since before the window, what waits has been parked
+      if (certain > 0 && maybe_count == 0 && oldest <= from - POST_CYCLES && last_write_at < from)
+        return 1;
+      if (certain > 0 || maybe_count > 0 || cq_writes_open(q) > 0 || cq_late[q].size() > 0
+          || cq_flush_open[q] || cq_enable_open[q] || cq_quiet_from[q] > from)
         return 2;
       return 0;
     endfunction
@@ -330,6 +382,10 @@
         REG_TICK_CYCLES: tick_cycles = data & 32'h000F_FFFF;
         REG_TAG_LIMIT:   tag_limit = data & 32'h0000_03FF;
         REG_STATUS: begin
+          if (data[STATUS_ENABLE_REFUSED])
+            foreach (cq_enable_open[c])
+              if (cq_enable_open[c])
+                fail($sformatf("bench: STATUS cleared before the enable of CQ %0d was read back", c));
           status &= ~data[4:0];
           status_maybe &= ~data[4:0];
         end
@@ -363,6 +419,8 @@
         sq_closing[q] = 1;
       if (offset == CQ_CONFIG && cq_enabled[q] && !data[31])
         cq_closing[q] = 1;
+      if (offset == CQ_CONFIG)
+        cq_config_sent_at[q] = now;
     endfunction
 
     function void write_sq_config(int q, bit [31:0] data);
@@ -405,13 +463,15 @@
     function void write_cq_config(int q, bit [31:0] data);
       int busy;
       data &= 32'h80FF_0FFF;
+      if (cq_enable_open[q])
+        fail($sformatf("bench: CQ %0d written before its last enable was read back", q));
       if (cq_enabled[q]) begin
         if (!data[31]) begin
           cq_enabled[q] = 0;
           cq_config[q][31] = 0;
           cq_closed_at[q] = now;
           cq_closing[q] = 0;
-          flush_cq(q);
+          flush_cq(q, 0);
         end
         return;
       end
@@ -426,13 +486,37 @@
         set_status(STATUS_ENABLE_REFUSED);
         return;
       end
-      busy = cq_busy(q);
+      busy = cq_busy(q, cq_config_sent_at[q]);
       if (busy == 1) begin
         set_status(STATUS_ENABLE_REFUSED);
         return;
       end
-      if (busy == 2)
-        fail($sformatf("bench: CQ %0d enabled while its park list is not known", q));
+      // The CQ's own traffic ended while the write was on its way, so the test must read
+      // CQ_CONFIG back and report it with cq_enable_read before the CQ is used again.
+      if (busy == 2) begin
+        cq_enable_open[q] = 1;
+        set_status(STATUS_ENABLE_REFUSED, 0);
+        return;
+      end
+      enable_cq(q);
+    endfunction
+
+    // CQ_CONFIG read back after an enable that the model left open
+    function void cq_enable_read(int q, bit enabled);
+      if (!cq_enable_open[q])
+        return;
+      cq_enable_open[q] = 0;
+      if (enabled)
+        enable_cq(q);
+      else
+        set_status(STATUS_ENABLE_REFUSED);
+      foreach (cq_enable_open[c])
+        if (cq_enable_open[c])
+          return;
+      status_maybe[STATUS_ENABLE_REFUSED] = 0;
+    endfunction
+
+    function void enable_cq(int q);
       cq_config[q][31] = 1;
       cq_enabled[q] = 1;
       cq_faulted[q] = 0;
@@ -458,28 +542,72 @@
     endfunction
 
     // Disabling or faulting a CQ drops what waits for it. The engine walks the park list for a
-    // while, so the drops only enter the low count once the CQ has been seen idle.
-    function void flush_cq(int q);
+    // while, so the drops only enter the low count once the CQ has been seen idle. As many as the
+    // CQ had free slots may already be in the AXI write unit, and those are still written.
+    function void flush_cq(int q, bit fault);
       nqe_completion completion;
       nqe_completion dropped[$];
-      while (cq_east[q].size() > 0)
-        dropped.push_back(cq_east[q].pop_front());
-      while (cq_engine[q].size() > 0)
-        dropped.push_back(cq_engine[q].pop_front());
+      int            room;
+      int            east_room;
+      int            engine_room;
+      int            late;
+      room = (cq_head[q] - cq_tail[q] - 1 + cq_size(q)) % cq_size(q);
+      east_room = room;
+      engine_room = room;
+      late = 0;
+      while (cq_east[q].size() > 0) begin
+        completion = cq_east[q].pop_front();
+        if (east_room > 0) begin
+          east_room--;
+          late++;
+          cq_late[q].push_back(completion);
+        end
+        else
+          dropped.push_back(completion);
+      end
+      while (cq_engine[q].size() > 0) begin
+        completion = cq_engine[q].pop_front();
+        if (engine_room > 0) begin
+          engine_room--;
+          late++;
+          cq_late[q].push_back(completion);
+        end
+        else
+          dropped.push_back(completion);
+      end
+      count(COUNT_DROPPED_COMPLETIONS, late, 0);
       foreach (dropped[i]) begin
         completion = dropped[i];
         if (!completion.maybe && completion.arrival < now - 32)
           cq_flush_drops[q]++;
         drop_completion(completion, 0);
       end
-      if (dropped.size() > 0)
+      if (dropped.size() > 0 || late > 0)
         cq_flush_open[q] = 1;
+      // An empty flush still waits in posting behind the flush of another CQ
+      foreach (cq_flush_open[c])
+        if (cq_flush_open[c])
+          cq_flush_open[q] = 1;
+      // The core took a disable at least a ring cycle before its response, longer than an empty
+      // flush lasts, but a write error is seen here in the cycle the engine takes it.
+      if (fault)
+        cq_touch(q, FLUSH_CYCLES);
+    endfunction
+
+    // Not written after its CQ closed, so it was dropped
+    function void late_dropped(nqe_completion completion);
+      if (!completion.maybe)
+        count_low[COUNT_DROPPED_COMPLETIONS]++;
+      sq_held[completion.command.sq]--;
     endfunction
 
     // QUEUE_STATUS of a CQ read with its busy bit clear
     function void cq_seen_idle(int q);
-      if (!cq_flush_open[q])
+      if (!cq_flush_open[q] && cq_late[q].size() == 0)
         return;
+      while (cq_late[q].size() > 0)
+        late_dropped(cq_late[q].pop_front());
+      cq_touch(q, 0);
       count_low[COUNT_DROPPED_COMPLETIONS] += cq_flush_drops[q];
       cq_flush_open[q] = 0;
       cq_flush_drops[q] = 0;
@@ -863,7 +991,7 @@
         fail($sformatf("WSTRB 0x%08h is not one or two whole entries", strobe));
       for (int i = 0; i < queue_pairs; i++) begin
         if (address >= cq_base(i) && address < cq_base(i) + 64'(16 * cq_size(i))
-            && (cq_enabled[i] || cq_closing[i] || now - cq_closed_at[i] < 64)) begin
+            && (cq_enabled[i] || cq_closing[i] || now - cq_closed_at[i] < 64 || cq_late[i].size() > 0)) begin
           q = i;
           break;
         end
@@ -876,13 +1004,15 @@
       slots = strobe == 32'hFFFF_FFFF ? 2 : 1;
       if ((slots == 2 && first_slot + 1 >= cq_size(q)) || inject("write_pair_end"))
         fail($sformatf("write beat to CQ %0d pairs slot %0d with a slot past the end", q, first_slot));
+      if (cq_writes_open(q) == 0)
+        cq_writes_since[q] = now;
+      last_write_at = now;
       write_record = new();
       write_record.cq = q;
       write_record.cq_epoch = cq_epoch[q];
       for (int s = 0; s < slots; s++)
         post_entry(q, first_slot + s, data[128 * ((first_slot + s) % 2) +: 128], valid_at, write_record);
       writes.push_back(write_record);
-      writes_seen_until = now + WRITE_BUSY_WINDOW;
     endfunction
 
     function void post_entry(int q, int slot, bit [127:0] value, longint valid_at, nqe_write write_record);
@@ -910,6 +1040,8 @@
         completion = cq_east[q].pop_front();
       else if (cq_engine[q].size() > 0 && entry_matches(cq_engine[q][0], value, phase))
         completion = cq_engine[q].pop_front();
+      if (completion == null)
+        completion = late_entry(q, value, phase);
       if (completion == null) begin
         string expected_text;
         expected_text = "";
@@ -938,6 +1070,30 @@
         posted_cycles.push_back(now);
     endfunction
 
+    // Oldest late completion from the east or from the engine that the entry matches
+    function nqe_completion late_entry(int q, bit [127:0] value, bit phase);
+      bit seen_east;
+      bit seen_engine;
+      nqe_completion completion;
+      seen_east = 0;
+      seen_engine = 0;
+      foreach (cq_late[q][i]) begin
+        completion = cq_late[q][i];
+        if (completion.engine ? seen_engine : seen_east)
+          continue;
+        if (completion.engine)
+          seen_engine = 1;
+        else
+          seen_east = 1;
+        if (entry_matches(completion, value, phase)) begin
+          cq_late[q].delete(i);
+          count_high[COUNT_DROPPED_COMPLETIONS]--;
+          return completion;
+        end
+      end
+      return null;
+    endfunction
+
     function void advance_cq(int q);
       cq_tail[q]++;
       if (cq_tail[q] == cq_size(q)) begin
@@ -956,15 +1112,16 @@
         return;
       end
       write_record = writes.pop_front();
-      writes_seen_until = now + WRITE_BUSY_WINDOW;
+      last_write_at = now;
       q = write_record.cq;
+      cq_touch(q, RESPONSE_CYCLES);
       cq_unacknowledged[q] -= write_record.entries.size();
       if (response != 0) begin
         count(COUNT_COMPLETIONS, write_record.entries.size(), 0);
         set_status(STATUS_WRITE_ERROR);
         if (cq_enabled[q] && write_record.cq_epoch == cq_epoch[q] && !cq_faulted[q]) begin
           cq_faulted[q] = 1;
-          flush_cq(q);
+          flush_cq(q, 1);
         end
         return;
       end
@@ -1026,6 +1183,8 @@
       end
       q = int'(address - REG_QUEUE_BASE) / 16;
       offset = int'(address - REG_QUEUE_BASE) % 16;
+      if (cq_enable_open[q] && (offset == CQ_CONFIG || offset == QUEUE_STATUS || offset == CQ_POINTERS))
+        fail($sformatf("bench: register %05h of CQ %0d compared before its enable was read back", address, q));
       case (offset)
         SQ_BASE_LO: return sq_base_lo[q];
         SQ_BASE_HI: return sq_base_hi[q];
@@ -1038,21 +1197,22 @@
         end
         CQ_CONFIG: return cq_config[q];
         QUEUE_STATUS: begin
-          int sq_state;
-          int cq_state;
+          int     sq_state;
+          int     cq_state;
+          int     certain;
+          int     maybe_count;
+          longint oldest;
           sq_state = sq_busy(q);
-          cq_state = cq_busy(q);
+          cq_state = cq_busy(q, now - READ_WINDOW);
+          waiting(q, certain, maybe_count, oldest);
           mask = 32'hFFFF_FFFF;
           if (sq_state == 2)
             mask[0] = 0;
-          if (cq_state == 2) begin
-            mask[1] = 0;
-            mask[4] = 0;
-          end
-          if (now < writes_seen_until)
+          if (cq_state == 2)
             mask[1] = 0;
           // Parked and not yet posted cannot be told apart from outside, so bit 4 is read only at rest
-          if (cq_unacknowledged[q] > 0)
+          if (cq_unacknowledged[q] > 0
+              || (certain == 0 && (maybe_count > 0 || writes.size() > 0 || cq_flush_open[q])))
             mask[4] = 0;
           return {27'b0, parked(q) > 0, cq_faulted[q], sq_faulted[q], cq_state == 1, sq_state == 1};
         end
@@ -1101,6 +1261,12 @@
     // At rest, what could go either way has gone the quiet way
     function void settle();
       nqe_entry entry;
+      for (int q = 0; q < MAX_QUEUES; q++) begin
+        if (cq_enable_open[q])
+          fail($sformatf("bench: the enable of CQ %0d was never read back", q));
+        while (cq_late[q].size() > 0)
+          late_dropped(cq_late[q].pop_front());
+      end
       count_low[COUNT_UNKNOWN_TAGS] += stray_data.size();
       stray_data.delete();
       stray_at.delete();
diff -ruN a/tb/nqe_tb_tests.svh b/tb/nqe_tb_tests.svh
--- a/tb/nqe_tb_tests.svh
+++ b/tb/nqe_tb_tests.svh
@@ -1754,6 +1754,7 @@
       "queues":      test_queues();
       "random":      test_random();
       "protocol":    test_protocol();
+      "cq_busy":     test_cq_busy();
       default:       bench_error($sformatf("no test named %s", name));
     endcase
   endtask
@@ -1872,3 +1873,314 @@
     end
     end_phase_checks();
   endtask
+
+  // Per-CQ busy state
+  function automatic bit [31:0] cq_enable_word(int size);
+    return {1'b1, 19'b0, 12'(size - 1)};
+  endfunction
+
+  task automatic enable_cq_again(int q, int size);
+    ring_write(queue_register(q, CQ_CONFIG), cq_enable_word(size));
+    host_cq_head[q] = 0;
+  endtask
+
+  // CQ_CONFIG read back after an enable, checked if an outcome is expected, and given to the model
+  task automatic read_cq_enable(int q, output bit taken, input int expected = -1, input string reason = "");
+    bit [31:0] value;
+    ring_read(queue_register(q, CQ_CONFIG), value);
+    taken = value[31];
+    if (expected >= 0 && taken != 1'(expected)) begin
+      if (taken)
+        bench_error($sformatf("enable of CQ %0d taken %s", q, reason));
+      else
+        bench_error($sformatf("enable of CQ %0d refused %s", q, reason));
+    end
+    model.cq_enable_read(q, taken);
+    ring_compare(queue_register(q, CQ_CONFIG), value);
+    if (taken)
+      host_cq_head[q] = 0;
+  endtask
+
+  task automatic expect_cq_enable(int q, bit taken, string reason);
+    bit outcome;
+    read_cq_enable(q, outcome, int'(taken), reason);
+  endtask
+
+  task automatic expect_cq_busy(int q, bit busy, string reason);
+    bit [31:0] value;
+    ring_read(queue_register(q, QUEUE_STATUS), value);
+    if (value[1] != busy)
+      bench_error($sformatf("QUEUE_STATUS of CQ %0d reads CQ busy %0b %s", q, value[1], reason));
+    ring_compare(queue_register(q, QUEUE_STATUS), value);
+  endtask
+
+  task automatic wait_write_open(int q);
+    longint started;
+    started = cycle;
+    while (model.cq_writes_open(q) == 0 && cycle - started < 5000)
+      @(posedge clk);
+    if (model.cq_writes_open(q) == 0)
+      bench_error($sformatf("bench: no write of CQ %0d awaits B", q));
+  endtask
+
+  // Cycle in which the last CQ_CONFIG write of a queue left the ring master
+  task automatic wait_config_sent(int q, longint previous, output longint sent);
+    longint started;
+    started = cycle;
+    while (model.cq_config_sent_at[q] == previous && cycle - started < 5000)
+      @(negedge clk);
+    sent = model.cq_config_sent_at[q];
+    if (sent == previous)
+      bench_error($sformatf("bench: the CQ_CONFIG write of CQ %0d never left the ring master", q));
+  endtask
+
+  // Let one held B response through so that it is accepted in cycle 'at'. The knob changes at a
+  // falling edge, so the write slave reads it at the next rising edge whatever the process order.
+  task automatic release_b_response(longint at);
+    int open;
+    open = model.writes.size();
+    while (cycle < at - 1)
+      @(negedge clk);
+    if (cycle != at - 1)
+      bench_error($sformatf("bench: B response planned for cycle %0d, but cycle %0d has begun", at, cycle));
+    b_hold = 0;
+    @(negedge clk);
+    b_hold = 1;
+    @(negedge clk);
+    if (model.writes.size() != open - 1)
+      bench_error($sformatf("bench: the held B response was not accepted in cycle %0d", at));
+  endtask
+
+  // Put the completion of one command of an SQ that the east holds next in line
+  function automatic void force_completion(int q);
+    foreach (east_tags[i])
+      if (model.east[east_tags[i]].sq == q) begin
+        forced_completions.push_back(completion_data(run_random, east_tags[i]));
+        east_tags.delete(i);
+        east_release.delete(i);
+        return;
+      end
+    bench_error($sformatf("bench: the east holds no command of SQ %0d", q));
+  endfunction
+
+  // CQ 3 disabled with its one write held, then enabled with the B response accepted 'offset'
+  // cycles after the enable left the ring master
+  task automatic own_write_probe(int offset, output bit refused, output longint response_at);
+    int     operation;
+    longint sent;
+    bit     taken;
+    b_hold = 1;
+    submit(3, 1, 1);
+    wait_write_open(3);
+    disable_cq(3);
+    sent = model.cq_config_sent_at[3];
+    operation = ring_post(KIND_WRITE, queue_register(3, CQ_CONFIG), model.cq_config[3] | 32'h8000_0000,
+                          CHECK_WRITE);
+    wait_config_sent(3, sent, sent);
+    response_at = -1;
+    if (offset < 0) begin
+      ring_wait(operation);
+      response_at = cycle - sent;
+      @(negedge clk);
+      release_b_response(cycle + 1);
+    end
+    else begin
+      release_b_response(sent + offset);
+      ring_wait(operation);
+    end
+    read_cq_enable(3, taken);
+    refused = !taken;
+    if (refused)
+      enable_cq_again(3, 32);
+  endtask
+
+  // Busy state of each CQ on its own writes, parks and flushes
+  task automatic test_cq_busy();
+    int        order[24] = '{3, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 4, 5, 1, 2, 1, 2, 1, 2, 6};
+    int        operation;
+    longint    started;
+    longint    sent;
+    longint    posted_before;
+    longint    response_delay;
+    int        low;
+    int        high;
+    int        take_offset;
+    bit        refused;
+    start_phase("cq_busy");
+    quiet_neighbours();
+    /*verilator unroll_disable*/
+    for (int q = 1; q <= 6; q++)
+      setup_pair(q, 32, 32);
+    configured = '{5};
+
+    step("Write queue full and 16 writes awaiting B: every CQ with a write in the AXI write unit refuses its enable");
+    east_hold = 1;
+    b_hold = 1;
+    submit(1, 10, 8);
+    submit(2, 10, 8);
+    /*verilator unroll_disable*/
+    for (int q = 3; q <= 6; q++)
+      submit(q, 1, 1);
+    wait_submitted();
+    wait_east_holds(24);
+    // The first 16 become the writes awaiting B: CQ 3 alone first, CQs 1 and 2 in turn, CQ 4
+    // alone last. The other 8 fill the write queue with CQ 5 alone at its head and CQ 6 alone at
+    // its tail. Taking CQs in turn keeps two entries of one CQ from sharing a write.
+    foreach (order[i])
+      force_completion(order[i]);
+    started = cycle;
+    while ((forced_completions.size() > 0 || model.writes.size() < 16) && cycle - started < 2000)
+      @(posedge clk);
+    wait_cycles(40);
+    if (model.writes.size() != 16)
+      bench_error($sformatf("bench: %0d writes await B, expected 16", model.writes.size()));
+    else
+      foreach (model.writes[i])
+        if (model.writes[i].cq != order[i] || model.writes[i].entries.size() != 1)
+          bench_error($sformatf("bench: write %0d awaiting B is for CQ %0d with %0d entries, expected CQ %0d alone",
+                                i, model.writes[i].cq, model.writes[i].entries.size(), order[i]));
+    disable_cq(1);
+    disable_cq(3);
+    disable_cq(4);
+    disable_cq(5);
+    disable_cq(6);
+    foreach (order[i])
+      if (i == 0 || i == 15 || i == 16 || i == 23)
+        void'(ring_post(KIND_WRITE, queue_register(order[i], CQ_CONFIG), cq_enable_word(32), CHECK_WRITE));
+    void'(ring_post(KIND_WRITE, queue_register(1, CQ_CONFIG), cq_enable_word(32), CHECK_WRITE));
+    ring_write(queue_register(7, CQ_CONFIG), cq_enable_word(16));
+    expect_cq_enable(3, 0, "while its only write was the oldest of the 16 awaiting B");
+    expect_cq_enable(4, 0, "while its only write was the newest of the 16 awaiting B");
+    expect_cq_enable(5, 0, "while its only write was at the head of the full write queue");
+    expect_cq_enable(6, 0, "while its only write was at the tail of the full write queue");
+    expect_cq_enable(1, 0, "while it had writes both queued and awaiting B");
+    expect_cq_enable(7, 1, "with no write of its own in the AXI write unit");
+    expect_cq_busy(6, 1, "with its only write at the tail of the full write queue");
+    expect_cq_busy(7, 0, "with no write of its own in the AXI write unit");
+    check_register(REG_STATUS);
+    ring_write(REG_STATUS, 32'h2);
+    b_hold = 0;
+    east_hold = 0;
+    wait_quiet(20000);
+    /*verilator unroll_disable*/
+    foreach (order[i])
+      if (i == 0 || i == 15 || i == 23)
+        enable_cq_again(order[i], 32);
+    enable_cq_again(1, 32);
+
+    step("Steady completions on CQ 2: enables of other CQs are taken and their busy bit reads clear");
+    submit(2, 600, 4);
+    posted_before = model.cq_posted[2];
+    started = cycle;
+    while (model.cq_posted[2] < posted_before + 20 && cycle - started < 5000)
+      @(posedge clk);
+    ring_write(queue_register(8, CQ_CONFIG), cq_enable_word(16));
+    expect_cq_enable(8, 1, "during completion traffic on CQ 2 alone");
+    expect_cq_busy(8, 0, "with completion traffic on CQ 2 alone");
+    b_hold = 1;
+    wait_cycles(300);
+    expect_cq_busy(2, 1, "with its writes awaiting B");
+    expect_cq_busy(8, 0, "with writes of CQ 2 alone awaiting B");
+    ring_write(queue_register(9, CQ_CONFIG), cq_enable_word(16));
+    expect_cq_enable(9, 1, "with writes of CQ 2 alone awaiting B");
+    host_remaining[2] = 0;
+    b_hold = 0;
+    wait_quiet(20000);
+
+    step("Own write awaiting B: the enable is refused until the B response, then taken");
+    b_hold = 1;
+    submit(3, 1, 1);
+    wait_write_open(3);
+    disable_cq(3);
+    ring_write(queue_register(3, CQ_CONFIG), model.cq_config[3] | 32'h8000_0000);
+    expect_cq_enable(3, 0, "while its own write awaited B");
+    expect_cq_busy(3, 1, "while its own write awaited B");
+    check_register(REG_STATUS);
+    b_hold = 0;
+    wait_quiet(5000);
+    ring_write(queue_register(3, CQ_CONFIG), model.cq_config[3] | 32'h8000_0000);
+    expect_cq_enable(3, 1, "after the B response of its write");
+
+    step("Own write: the earliest B response that still refuses the enable");
+    own_write_probe(-1, refused, response_delay);
+    if (!refused)
+      bench_error("enable of CQ 3 taken while its own write awaited B");
+    own_write_probe(3, refused, sent);
+    if (refused)
+      bench_error("bench: enable of CQ 3 refused with the B response accepted 3 cycles after it left the master");
+    low = 3;
+    high = int'(response_delay) + 1;
+    /*verilator unroll_disable*/
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      own_write_probe(middle, refused, sent);
+      if (refused)
+        high = middle;
+      else
+        low = middle;
+    end
+    take_offset = high;
+    $display("CQ 3 enable refused with its B response from %0d cycles after the enable left the master (response after %0d)",
+             take_offset, response_delay);
+    b_hold = 0;
+    wait_quiet(5000);
+
+    step("Write error of CQ 4 around the enable of another CQ: every enable is taken");
+    // The enable is taken in the cycle of the earliest B response that refused the own-write enable.
+    // The error follows its B response by a cycle, so shifts 1 and 2 put it in the cycle of the
+    // take and in the cycle before, where a flush of any CQ once refused every enable.
+    /*verilator unroll_disable*/
+    for (int shift = 0; shift <= 4; shift++) begin
+      int target;
+      target = 10 + shift;
+      write_error_writes[4] = 1;
+      b_hold = 1;
+      submit(4, 1, 1);
+      wait_write_open(4);
+      sent = model.cq_config_sent_at[target];
+      operation = ring_post(KIND_WRITE, queue_register(target, CQ_CONFIG), cq_enable_word(16), CHECK_WRITE);
+      wait_config_sent(target, sent, sent);
+      release_b_response(sent + take_offset - shift);
+      ring_wait(operation);
+      expect_cq_enable(target, 1, $sformatf("with the B response of a write error of CQ 4 accepted %0d cycles before its take",
+                                            shift));
+      disable_cq(4);
+      enable_cq_again(4, 32);
+    end
+    write_error_writes[4] = 0;
+    b_hold = 0;
+    check_register(REG_STATUS);
+    wait_quiet(5000);
+
+    step("Disable and enable of the same CQ is refused until its flush has ended, other CQs enable");
+    // Parked completions keep their tags, so SQ 5 needs more than the reset limit of 128. The
+    // flush drops a parked completion every few cycles, so 199 of them keep CQ 5 flushing through
+    // the four ring writes after its disable.
+    ring_write(REG_TAG_LIMIT, 300);
+    enable_cq_again(5, 2);
+    ring_write(queue_register(15, CQ_CONFIG), cq_enable_word(16));
+    host_consume[5] = 0;
+    submit(5, 200, 8);
+    started = cycle;
+    while ((model.parked(5) < 199 || model.east.size() > 0) && cycle - started < 20000)
+      @(posedge clk);
+    if (model.parked(5) < 199)
+      bench_error($sformatf("bench: CQ 5 holds %0d completions waiting, expected 199", model.parked(5)));
+    disable_cq(5);
+    disable_cq(15);
+    void'(ring_post(KIND_WRITE, queue_register(5, CQ_CONFIG), model.cq_config[5] | 32'h8000_0000, CHECK_WRITE));
+    void'(ring_post(KIND_WRITE, queue_register(15, CQ_CONFIG), cq_enable_word(16), CHECK_WRITE));
+    ring_write(queue_register(16, CQ_CONFIG), cq_enable_word(16));
+    expect_cq_enable(5, 0, "while its 199 parked completions were being dropped");
+    expect_cq_enable(15, 0, "while its flush waited behind the flush of CQ 5");
+    expect_cq_enable(16, 1, "while the flushes of CQs 5 and 15 were running");
+    wait_flushes();
+    ring_write(REG_STATUS, 32'h2);
+    ring_write(queue_register(5, CQ_CONFIG), model.cq_config[5] | 32'h8000_0000);
+    ring_write(queue_register(15, CQ_CONFIG), cq_enable_word(16));
+    expect_cq_enable(5, 1, "once a QUEUE_STATUS read showed its flush ended");
+    expect_cq_enable(15, 1, "once a QUEUE_STATUS read showed its flush ended");
+    host_consume[5] = 1;
+    end_phase_checks();
+  endtask
