// Reference model of the engine as seen at its ports and registers
package nqe_reference_model_pkg;

  import nqe_tb_pkg::*;

  class nqe_entry;
    int         sq;
    int         cq;
    int         epoch;
    longint     index;
    longint     burst_index;
    int         slot;
    bit [511:0] data;
    bit [7:0]   code;
    longint     issued;
    longint     arrival;
    bit         maybe;
    int         tag;
    bit         stray;
    bit [127:0] stray_data;
  endclass

  class nqe_completion;
    nqe_entry   command;
    int         cq;
    int         cq_epoch;
    bit [63:0]  result;
    bit [14:0]  status;
    bit         engine;
    longint     arrival;
    bit         maybe;
    bit         alternate;
    bit [63:0]  alternate_result;
    bit [14:0]  alternate_status;
  endclass

  class nqe_burst;
    int         sq;
    int         epoch;
    longint     issued;
    longint     first_index;
    int         first_slot;
    int         entries;
    int         beats;
    bit         error;
    bit         discard;
    bit [255:0] low_beat;
    nqe_entry   received[$];
  endclass

  class nqe_write;
    int            cq;
    int            cq_epoch;
    nqe_completion entries[$];
  endclass

  class nqe_reference_model;

    int     queue_pairs = MAX_QUEUES;
    longint now;
    int     errors;

    // Registers
    bit [31:0] arb_weights;
    bit [31:0] namespaces;
    bit [31:0] coalesce;
    bit [31:0] tick_cycles;
    bit [31:0] tag_limit;
    bit [31:0] diag_tag;
    bit [4:0]  status;
    bit [4:0]  status_maybe;
    longint    count_low[COUNTERS];
    longint    count_high[COUNTERS];

    // Queue configuration, in register form
    bit [31:0] sq_base_lo[MAX_QUEUES];
    bit [31:0] sq_base_hi[MAX_QUEUES];
    bit [31:0] cq_base_lo[MAX_QUEUES];
    bit [31:0] cq_base_hi[MAX_QUEUES];
    bit [31:0] sq_config[MAX_QUEUES];
    bit [31:0] cq_config[MAX_QUEUES];

    // SQ state
    bit     sq_enabled[MAX_QUEUES];
    bit     sq_faulted[MAX_QUEUES];
    int     sq_epoch[MAX_QUEUES];
    int     sq_tail[MAX_QUEUES];
    int     sq_fetch[MAX_QUEUES];
    int     sq_head[MAX_QUEUES];
    longint sq_head_index[MAX_QUEUES];
    longint sq_fetch_index[MAX_QUEUES];
    int     sq_held[MAX_QUEUES];
    int     sq_tags_low[MAX_QUEUES];
    longint sq_closed_at[MAX_QUEUES];
    longint sq_faulted_at[MAX_QUEUES];
    bit     sq_closing[MAX_QUEUES];
    longint sq_grants[MAX_QUEUES];

    // CQ state
    bit     cq_enabled[MAX_QUEUES];
    bit     cq_faulted[MAX_QUEUES];
    int     cq_epoch[MAX_QUEUES];
    int     cq_tail[MAX_QUEUES];
    bit     cq_phase[MAX_QUEUES];
    int     cq_head[MAX_QUEUES];
    int     cq_acknowledged[MAX_QUEUES];
    int     cq_unacknowledged[MAX_QUEUES];
    longint cq_closed_at[MAX_QUEUES];
    bit     cq_closing[MAX_QUEUES];
    longint cq_posted[MAX_QUEUES];
    nqe_completion cq_east[MAX_QUEUES][$];
    nqe_completion cq_engine[MAX_QUEUES][$];
    bit     cq_flush_open[MAX_QUEUES];
    int     cq_flush_drops[MAX_QUEUES];
    nqe_completion cq_late[MAX_QUEUES][$];
    longint cq_config_sent_at[MAX_QUEUES];
    longint cq_writes_since[MAX_QUEUES];
    longint cq_quiet_from[MAX_QUEUES];
    bit     cq_enable_open[MAX_QUEUES];

    // Traffic in flight
    nqe_burst bursts[$];
    nqe_entry expected_commands[$];
    nqe_entry east[int];
    nqe_write writes[$];
    int       tags_low;

    // Busy windows
    // A register read samples QUEUE_STATUS in the core some ring cycles before its response
    // arrives, so the CQ busy bit must hold for this many cycles before the response to be
    // compared. An enable is judged from the cycle its flit left the master to its response.
    localparam longint READ_WINDOW = 400;
    localparam longint POST_CYCLES = 16;
    localparam longint RESPONSE_CYCLES = 2;
    localparam longint FLUSH_CYCLES = 16;
    longint   last_write_at;

    // Completions of tags not in use while entries were on their way east
    bit [127:0] stray_data[int];
    longint     stray_at[int];

    // Interrupt accounting per vector
    longint irq_counted[MAX_QUEUES];
    longint irq_requests[MAX_QUEUES];
    longint irq_last_count_at[MAX_QUEUES];
    longint irq_first_pending_at[MAX_QUEUES];
    int     grant_log_queue[$];
    int     grant_log_entries[$];
    longint grant_log_cycle[$];
    longint irq_log_vector[$];
    longint irq_log_cycle[$];

    // Totals over the run, kept across resets
    longint total_bursts;
    longint total_commands;
    longint total_entries;
    longint total_interrupts;

    // Figures
    longint command_latency_worst;
    longint completion_latency_worst;
    longint command_cycles[$];
    longint posted_cycles[$];
    bit     record_cycles;

    function new();
      reset();
    endfunction

    function void fail(string message);
      errors++;
      $error("cycle %0d: %s", now, message);
    endfunction

    // Core reset: configuration, state and counters go back to their reset values
    function void reset();
      arb_weights = 0;
      namespaces = 0;
      coalesce = 0;
      tick_cycles = TICK_RESET;
      tag_limit = 128;
      diag_tag = 0;
      status = 0;
      status_maybe = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
      for (int q = 0; q < MAX_QUEUES; q++) begin
        sq_base_lo[q] = 0;
        sq_base_hi[q] = 0;
        cq_base_lo[q] = 0;
        cq_base_hi[q] = 0;
        sq_config[q] = 0;
        cq_config[q] = 0;
        sq_enabled[q] = 0;
        sq_faulted[q] = 0;
        sq_tail[q] = 0;
        sq_fetch[q] = 0;
        sq_head[q] = 0;
        sq_head_index[q] = 0;
        sq_fetch_index[q] = 0;
        sq_held[q] = 0;
        sq_tags_low[q] = 0;
        sq_closed_at[q] = -1000000;
        sq_faulted_at[q] = -1000000;
        sq_closing[q] = 0;
        sq_grants[q] = 0;
        cq_enabled[q] = 0;
        cq_faulted[q] = 0;
        cq_tail[q] = 0;
        cq_phase[q] = 0;
        cq_head[q] = 0;
        cq_acknowledged[q] = 0;
        cq_unacknowledged[q] = 0;
        cq_closed_at[q] = -1000000;
        cq_closing[q] = 0;
        cq_posted[q] = 0;
        cq_east[q].delete();
        cq_engine[q].delete();
        cq_flush_open[q] = 0;
        cq_flush_drops[q] = 0;
        cq_late[q].delete();
        cq_config_sent_at[q] = -1000000;
        cq_writes_since[q] = 0;
        cq_quiet_from[q] = -1000000;
        cq_enable_open[q] = 0;
        irq_counted[q] = 0;
        irq_requests[q] = 0;
        irq_last_count_at[q] = 0;
        irq_first_pending_at[q] = -1;
      end
      bursts.delete();
      expected_commands.delete();
      east.delete();
      writes.delete();
      last_write_at = -1000000;
      irq_log_vector.delete();
      irq_log_cycle.delete();
      tags_low = 0;
      stray_data.delete();
      stray_at.delete();
    endfunction

    // Field helpers
    function int sq_size(int q);
      return int'(sq_config[q][11:0]) + 1;
    endfunction

    function int cq_size(int q);
      return int'(cq_config[q][11:0]) + 1;
    endfunction

    function int sq_cq(int q);
      return int'(sq_config[q][22:16]);
    endfunction

    function int sq_class(int q);
      return int'(sq_config[q][13:12]);
    endfunction

    function int cq_vector(int q);
      return int'(cq_config[q][22:16]);
    endfunction

    function bit cq_irq_enable(int q);
      return cq_config[q][23];
    endfunction

    function bit [63:0] sq_base(int q);
      return {sq_base_hi[q], sq_base_lo[q][31:12], 12'h000};
    endfunction

    function bit [63:0] cq_base(int q);
      return {cq_base_hi[q], cq_base_lo[q][31:12], 12'h000};
    endfunction

    function int sq_pending(int q);
      return (sq_tail[q] - sq_fetch[q] + sq_size(q)) % sq_size(q);
    endfunction

    function void count(int counter, int amount = 1, bit certain = 1);
      count_high[counter] += amount;
      if (certain)
        count_low[counter] += amount;
    endfunction

    function void set_status(int bit_index, bit certain = 1);
      if (certain)
        status[bit_index] = 1'b1;
      else
        status_maybe[bit_index] = 1'b1;
    endfunction

    // Busy state of a queue: 0 idle, 1 busy, 2 not known
    function int sq_busy(int q);
      int maybe_held;
      maybe_held = 0;
      foreach (expected_commands[i])
        if (expected_commands[i].sq == q && expected_commands[i].maybe)
          maybe_held++;
      for (int c = 0; c < MAX_QUEUES; c++) begin
        foreach (cq_engine[c][i])
          if (cq_engine[c][i].command.sq == q && cq_engine[c][i].maybe)
            maybe_held++;
        // Its tag came back at posting if it was posted
        foreach (cq_late[c][i])
          if (cq_late[c][i].command.sq == q)
            maybe_held++;
      end
      if (sq_held[q] == 0)
        return 0;
      if (sq_held[q] > maybe_held)
        return 1;
      return 2;
    endfunction

    // Completions of a CQ not yet written, and the arrival of the oldest certain one
    function void waiting(int q, output int certain, output int maybe_count, output longint oldest);
      certain = 0;
      maybe_count = 0;
      oldest = now;
      foreach (cq_east[q][i])
        if (cq_east[q][i].maybe)
          maybe_count++;
        else begin
          certain++;
          if (cq_east[q][i].arrival < oldest)
            oldest = cq_east[q][i].arrival;
        end
      foreach (cq_engine[q][i])
        if (cq_engine[q][i].maybe)
          maybe_count++;
        else begin
          certain++;
          if (cq_engine[q][i].arrival < oldest)
            oldest = cq_engine[q][i].arrival;
        end
    endfunction

    function int cq_writes_open(int q);
      int count_open;
      count_open = 0;
      foreach (writes[i])
        if (writes[i].cq == q)
          count_open++;
      return count_open;
    endfunction

    // Own traffic of a CQ just seen may hold it busy for this many cycles more
    function void cq_touch(int q, longint cycles);
      if (now + cycles > cq_quiet_from[q])
        cq_quiet_from[q] = now + cycles;
    endfunction

    // A CQ is busy from cycle 'from' to now on its own writes, parks and flushes alone. A write
    // counts from its AW and W until its B response, which is inside what the engine holds.
    function int cq_busy(int q, longint from);
      int     certain;
      int     maybe_count;
      longint oldest;
      waiting(q, certain, maybe_count, oldest);
      if (cq_writes_open(q) > 0 && cq_writes_since[q] <= from)
        return 1;
      // With no write anywhere since before the window, what waits has been parked
      if (certain > 0 && maybe_count == 0 && oldest <= from - POST_CYCLES && last_write_at < from)
        return 1;
      if (certain > 0 || maybe_count > 0 || cq_writes_open(q) > 0 || cq_late[q].size() > 0
          || cq_flush_open[q] || cq_enable_open[q] || cq_quiet_from[q] > from)
        return 2;
      return 0;
    endfunction

    // Register write, applied when its response arrives
    function void register_write(bit [19:0] address, bit [31:0] data);
      int q;
      int offset;
      case (address)
        REG_ARB_WEIGHTS: arb_weights = data & 32'h00FF_FFFF;
        REG_NN:          namespaces = data;
        REG_COALESCE:    coalesce = data & 32'h0000_FFFF;
        REG_TICK_CYCLES: tick_cycles = data & 32'h000F_FFFF;
        REG_TAG_LIMIT:   tag_limit = data & 32'h0000_03FF;
        REG_STATUS: begin
          if (data[STATUS_ENABLE_REFUSED])
            foreach (cq_enable_open[c])
              if (cq_enable_open[c])
                fail($sformatf("bench: STATUS cleared before the enable of CQ %0d was read back", c));
          status &= ~data[4:0];
          status_maybe &= ~data[4:0];
        end
        REG_DIAG_TAG:    diag_tag = data & 32'h1FF;
        default: ;
      endcase
      if (address < REG_QUEUE_BASE || address >= REG_QUEUE_BASE + 20'(16 * queue_pairs))
        return;
      q = int'(address - REG_QUEUE_BASE) / 16;
      offset = int'(address - REG_QUEUE_BASE) % 16;
      case (offset)
        SQ_BASE_LO: if (!sq_enabled[q]) sq_base_lo[q] = data & 32'hFFFF_F000;
        SQ_BASE_HI: if (!sq_enabled[q]) sq_base_hi[q] = data;
        CQ_BASE_LO: if (!cq_enabled[q]) cq_base_lo[q] = data & 32'hFFFF_F000;
        CQ_BASE_HI: if (!cq_enabled[q]) cq_base_hi[q] = data;
        SQ_CONFIG:  write_sq_config(q, data);
        CQ_CONFIG:  write_cq_config(q, data);
        default: ;
      endcase
    endfunction

    // A write to a queue's set-up has left for the ring; disables may act from now on
    function void register_write_started(bit [19:0] address, bit [31:0] data);
      int q;
      int offset;
      if (address < REG_QUEUE_BASE || address >= REG_QUEUE_BASE + 20'(16 * queue_pairs))
        return;
      q = int'(address - REG_QUEUE_BASE) / 16;
      offset = int'(address - REG_QUEUE_BASE) % 16;
      if (offset == SQ_CONFIG && sq_enabled[q] && !data[31])
        sq_closing[q] = 1;
      if (offset == CQ_CONFIG && cq_enabled[q] && !data[31])
        cq_closing[q] = 1;
      if (offset == CQ_CONFIG)
        cq_config_sent_at[q] = now;
    endfunction

    function void write_sq_config(int q, bit [31:0] data);
      int busy;
      data &= 32'h807F_3FFF;
      if (sq_enabled[q]) begin
        if (!data[31]) begin
          sq_enabled[q] = 0;
          sq_config[q][31] = 0;
          sq_closed_at[q] = now;
          sq_closing[q] = 0;
          close_sq(q);
        end
        return;
      end
      sq_config[q] = data;
      sq_config[q][31] = 0;
      if (!data[31])
        return;
      busy = sq_busy(q);
      if (inject("enable_refused"))
        busy = busy == 1 ? 0 : 1;
      if (busy == 1) begin
        set_status(STATUS_ENABLE_REFUSED);
        return;
      end
      if (busy == 2)
        fail($sformatf("bench: SQ %0d enabled while its tags held are not known", q));
      sq_config[q][31] = 1;
      sq_enabled[q] = 1;
      sq_faulted[q] = 0;
      sq_epoch[q]++;
      sq_tail[q] = 0;
      sq_fetch[q] = 0;
      sq_head[q] = 0;
      sq_head_index[q] = 0;
      sq_fetch_index[q] = 0;
    endfunction

    function void write_cq_config(int q, bit [31:0] data);
      int busy;
      data &= 32'h80FF_0FFF;
      if (cq_enable_open[q])
        fail($sformatf("bench: CQ %0d written before its last enable was read back", q));
      if (cq_enabled[q]) begin
        if (!data[31]) begin
          cq_enabled[q] = 0;
          cq_config[q][31] = 0;
          cq_closed_at[q] = now;
          cq_closing[q] = 0;
          flush_cq(q, 0);
        end
        return;
      end
      cq_config[q] = data;
      cq_config[q][31] = 0;
      if (!data[31])
        return;
      // A flush is taken as running until a QUEUE_STATUS read shows the CQ idle. It returns at
      // most one tag a cycle, and the bench enables a CQ that had parked completions either
      // before that could have ended or after such a read.
      if (cq_flush_open[q]) begin
        set_status(STATUS_ENABLE_REFUSED);
        return;
      end
      busy = cq_busy(q, cq_config_sent_at[q]);
      if (busy == 1) begin
        set_status(STATUS_ENABLE_REFUSED);
        return;
      end
      // The CQ's own traffic ended while the write was on its way, so the test must read
      // CQ_CONFIG back and report it with cq_enable_read before the CQ is used again.
      if (busy == 2) begin
        cq_enable_open[q] = 1;
        set_status(STATUS_ENABLE_REFUSED, 0);
        return;
      end
      enable_cq(q);
    endfunction

    // CQ_CONFIG read back after an enable that the model left open
    function void cq_enable_read(int q, bit enabled);
      if (!cq_enable_open[q])
        return;
      cq_enable_open[q] = 0;
      if (enabled)
        enable_cq(q);
      else
        set_status(STATUS_ENABLE_REFUSED);
      foreach (cq_enable_open[c])
        if (cq_enable_open[c])
          return;
      status_maybe[STATUS_ENABLE_REFUSED] = 0;
    endfunction

    function void enable_cq(int q);
      cq_config[q][31] = 1;
      cq_enabled[q] = 1;
      cq_faulted[q] = 0;
      cq_epoch[q]++;
      cq_tail[q] = 0;
      cq_head[q] = 0;
      cq_phase[q] = 1;
      cq_acknowledged[q] = 0;
    endfunction

    // Disabling an SQ: entries not yet sent east may go either way, later arrivals are discarded
    function void close_sq(int q);
      foreach (expected_commands[i])
        if (expected_commands[i].sq == q)
          expected_commands[i].maybe = 1;
      foreach (bursts[i])
        if (bursts[i].sq == q)
          bursts[i].discard = 1;
      for (int c = 0; c < MAX_QUEUES; c++)
        foreach (cq_engine[c][i])
          if (cq_engine[c][i].command.sq == q && cq_engine[c][i].command.arrival > now - 64)
            cq_engine[c][i].maybe = 1;
    endfunction

    // Disabling or faulting a CQ drops what waits for it. The engine walks the park list for a
    // while, so the drops only enter the low count once the CQ has been seen idle. As many as the
    // CQ had free slots may already be in the AXI write unit, and those are still written.
    function void flush_cq(int q, bit fault);
      nqe_completion completion;
      nqe_completion dropped[$];
      int            room;
      int            east_room;
      int            engine_room;
      int            late;
      room = (cq_head[q] - cq_tail[q] - 1 + cq_size(q)) % cq_size(q);
      east_room = room;
      engine_room = room;
      late = 0;
      while (cq_east[q].size() > 0) begin
        completion = cq_east[q].pop_front();
        if (east_room > 0) begin
          east_room--;
          late++;
          cq_late[q].push_back(completion);
        end
        else
          dropped.push_back(completion);
      end
      while (cq_engine[q].size() > 0) begin
        completion = cq_engine[q].pop_front();
        if (engine_room > 0) begin
          engine_room--;
          late++;
          cq_late[q].push_back(completion);
        end
        else
          dropped.push_back(completion);
      end
      count(COUNT_DROPPED_COMPLETIONS, late, 0);
      foreach (dropped[i]) begin
        completion = dropped[i];
        if (!completion.maybe && completion.arrival < now - 32)
          cq_flush_drops[q]++;
        drop_completion(completion, 0);
      end
      if (dropped.size() > 0 || late > 0)
        cq_flush_open[q] = 1;
      // An empty flush still waits in posting behind the flush of another CQ
      foreach (cq_flush_open[c])
        if (cq_flush_open[c])
          cq_flush_open[q] = 1;
      // The core took a disable at least a ring cycle before its response, longer than an empty
      // flush lasts, but a write error is seen here in the cycle the engine takes it.
      if (fault)
        cq_touch(q, FLUSH_CYCLES);
    endfunction

    // Not written after its CQ closed, so it was dropped
    function void late_dropped(nqe_completion completion);
      if (!completion.maybe)
        count_low[COUNT_DROPPED_COMPLETIONS]++;
      sq_held[completion.command.sq]--;
    endfunction

    // QUEUE_STATUS of a CQ read with its busy bit clear
    function void cq_seen_idle(int q);
      if (!cq_flush_open[q] && cq_late[q].size() == 0)
        return;
      while (cq_late[q].size() > 0)
        late_dropped(cq_late[q].pop_front());
      cq_touch(q, 0);
      count_low[COUNT_DROPPED_COMPLETIONS] += cq_flush_drops[q];
      cq_flush_open[q] = 0;
      cq_flush_drops[q] = 0;
    endfunction

    function void drop_completion(nqe_completion completion, bit certain);
      count(COUNT_DROPPED_COMPLETIONS, 1, certain);
      sq_held[completion.command.sq]--;
    endfunction

    // Doorbell accepted on the port
    function void doorbell(bit [31:0] offset, bit [31:0] value);
      int  q;
      bit  invalid;
      q = int'(offset >> 3);
      invalid = offset[1:0] != 0 || (offset >> 3) >= 32'(queue_pairs);
      if (!invalid) begin
        if (!offset[2]) begin
          invalid = !sq_enabled[q] || value >= 32'(sq_size(q));
          if (!invalid)
            sq_tail[q] = int'(value);
        end
        else begin
          invalid = !cq_enabled[q] || value >= 32'(cq_size(q));
          if (!invalid)
            cq_head[q] = int'(value);
        end
      end
      if (invalid) begin
        count(COUNT_INVALID_DOORBELLS);
        set_status(STATUS_INVALID_DOORBELL);
      end
    endfunction

    // Read address accepted
    function void read_address(bit [63:0] address, bit [7:0] length);
      nqe_burst burst;
      int q;
      int entries;
      int slot;
      int limit;
      bit [63:0] boundary;
      q = -1;
      for (int i = 0; i < queue_pairs; i++) begin
        if (address >= sq_base(i) && address < sq_base(i) + 64'(64 * sq_size(i))
            && (sq_enabled[i] || sq_closing[i] || now - sq_closed_at[i] < 64)) begin
          q = i;
          break;
        end
      end
      if (q < 0 || inject("read_queue")) begin
        fail($sformatf("AR address 0x%016h is in no enabled SQ", address));
        return;
      end
      entries = (int'(length) + 1) / 2;
      slot = int'((address - sq_base(q)) / 64);
      if (length[0] != 1'b1 || length > 15 || inject("read_length"))
        fail($sformatf("AR of SQ %0d has ARLEN %0d, not 2 x entries - 1 for 1 to 8 entries", q, length));
      if (address[5:0] != 0 || inject("read_aligned"))
        fail($sformatf("AR address 0x%016h of SQ %0d is not entry aligned", address, q));
      boundary = (address | 64'hFFF) + 1;
      if (inject("read_4k"))
        boundary = address + 32;
      if (address + 64'(32 * (int'(length) + 1)) > boundary)
        fail($sformatf("AR of SQ %0d at 0x%016h with ARLEN %0d crosses a 4 KB boundary", q, address, length));
      if ((!sq_enabled[q] && !sq_closing[q] && now - sq_closed_at[q] >= 64) || inject("read_disabled"))
        fail($sformatf("AR for disabled SQ %0d", q));
      if (sq_enabled[q]) begin
        int expected_slot;
        expected_slot = sq_fetch[q];
        if (inject("fetch_slot"))
          expected_slot = (expected_slot + 1) % sq_size(q);
        if (slot != expected_slot)
          fail($sformatf("AR of SQ %0d starts at slot %0d, the fetch pointer is %0d (slot fetched twice or skipped)",
                         q, slot, expected_slot));
        if (entries > sq_pending(q) || inject("read_pending"))
          fail($sformatf("AR of SQ %0d fetches %0d entries, only %0d pending", q, entries, sq_pending(q)));
        if (slot + entries > sq_size(q) || inject("read_queue_end"))
          fail($sformatf("AR of SQ %0d passes the end of the queue (slot %0d, %0d entries, size %0d)",
                         q, slot, entries, sq_size(q)));
        if ((sq_faulted[q] && now - sq_faulted_at[q] > 200) || inject("read_faulted"))
          fail($sformatf("AR for SQ %0d, faulted since cycle %0d", q, sq_faulted_at[q]));
        if (sq_faulted[q])
          ;
        else if (tags_low + entries > TAGS || inject("tags_total"))
          fail($sformatf("AR of SQ %0d needs %0d tags with at least %0d of 512 held", q, entries, tags_low));
        if (!sq_faulted[q] && q != 0 && tags_low + entries > TAGS - ADMIN_RESERVE - (injected("admin_reserve") ? 1 : 0))
          fail($sformatf("AR of SQ %0d leaves fewer than 16 tags free (at least %0d held, %0d more)", q, tags_low, entries));
        if (!sq_faulted[q] && (sq_tags_low[q] + entries > int'(tag_limit) || inject("tag_limit")))
          fail($sformatf("AR of SQ %0d takes it past the tag limit %0d (at least %0d held, %0d more)",
                         q, tag_limit, sq_tags_low[q], entries));
      end
      burst = new();
      burst.sq = q;
      burst.epoch = sq_epoch[q];
      burst.first_index = sq_fetch_index[q];
      burst.first_slot = slot;
      burst.entries = entries;
      burst.issued = now;
      burst.discard = !sq_enabled[q] || sq_faulted[q];
      bursts.push_back(burst);
      sq_grants[q]++;
      total_bursts++;
      grant_log_queue.push_back(q);
      grant_log_entries.push_back(entries);
      grant_log_cycle.push_back(now);
      if (grant_log_queue.size() > 4096) begin
        void'(grant_log_queue.pop_front());
        void'(grant_log_entries.pop_front());
        void'(grant_log_cycle.pop_front());
      end
      if (sq_enabled[q]) begin
        sq_fetch[q] = (slot + entries) % sq_size(q);
        sq_fetch_index[q] += entries;
      end
      sq_held[q] += entries;
      sq_tags_low[q] += entries;
      tags_low += entries;
    endfunction

    // Read data beat accepted; each entry goes on to validation at its second beat
    function void read_beat(bit [255:0] data, bit [1:0] response, bit last);
      nqe_burst burst;
      nqe_entry entry;
      int       q;
      if (bursts.size() == 0 || inject("read_unexpected")) begin
        fail("R beat with no read outstanding");
        return;
      end
      burst = bursts[0];
      q = burst.sq;
      if (last != (burst.beats == 2 * burst.entries - 1))
        fail($sformatf("bench: RLAST %0b on beat %0d of a %0d-entry burst", last, burst.beats, burst.entries));
      if (response != 0 && !burst.error) begin
        burst.error = 1;
        read_fault(q, burst.epoch);
      end
      if (burst.beats % 2 == 0)
        burst.low_beat = data;
      else begin
        entry = new();
        entry.sq = q;
        entry.epoch = burst.epoch;
        entry.index = burst.first_index + burst.beats / 2;
        entry.burst_index = burst.first_index;
        entry.slot = burst.first_slot + burst.beats / 2;
        entry.data = {data, burst.low_beat};
        entry.issued = burst.issued;
        entry.arrival = now;
        if (burst.error || burst.discard || burst.epoch != sq_epoch[q] || !sq_enabled[q])
          discard_entry(entry);
        else
          accept_entry(entry, sq_closing[q]);
      end
      burst.beats++;
      if (burst.beats == 2 * burst.entries) begin
        void'(bursts.pop_front());
        if (!burst.error && burst.epoch == sq_epoch[q]) begin
          sq_head[q] = (sq_head[q] + burst.entries) % sq_size(q);
          sq_head_index[q] += burst.entries;
        end
      end
    endfunction

    // A read error: what has not gone on to validation is discarded, what has may still leave
    function void read_fault(int q, int epoch);
      set_status(STATUS_READ_ERROR);
      if (!sq_enabled[q] || epoch != sq_epoch[q] || sq_faulted[q])
        return;
      sq_faulted[q] = 1;
      sq_faulted_at[q] = now;
      foreach (bursts[i])
        if (bursts[i].sq == q)
          bursts[i].discard = 1;
      foreach (expected_commands[i])
        if (expected_commands[i].sq == q)
          expected_commands[i].maybe = 1;
      for (int c = 0; c < MAX_QUEUES; c++)
        foreach (cq_engine[c][i])
          if (cq_engine[c][i].command.sq == q && cq_engine[c][i].command.arrival > now - 64)
            cq_engine[c][i].maybe = 1;
    endfunction

    function void discard_entry(nqe_entry entry);
      sq_held[entry.sq]--;
      sq_tags_low[entry.sq]--;
      tags_low--;
    endfunction

    function void accept_entry(nqe_entry entry, bit maybe);
      nqe_completion completion;
      entry.cq = sq_cq(entry.sq);
      entry.code = validation_code(entry.data, entry.sq == 0, namespaces);
      entry.maybe = maybe;
      if (entry.code == 0) begin
        expected_commands.push_back(entry);
        return;
      end
      count(COUNT_VALIDATION_ERRORS, 1, !maybe);
      sq_tags_low[entry.sq]--;
      tags_low--;
      completion = new();
      completion.command = entry;
      completion.cq = entry.cq;
      completion.cq_epoch = cq_epoch[entry.cq];
      completion.result = 0;
      completion.status = error_status(entry.code);
      completion.engine = 1;
      completion.arrival = now;
      completion.maybe = maybe;
      if (!cq_enabled[entry.cq] || cq_faulted[entry.cq]) begin
        drop_completion(completion, !maybe && !cq_closing[entry.cq]);
        return;
      end
      cq_engine[entry.cq].push_back(completion);
    endfunction

    // Command accepted by the east; returns the tag
    function int command(bit [511:0] data, longint rise);
      nqe_entry   entry;
      bit [511:0] expected;
      int         tag;
      tag = int'(data[24:16]);
      entry = null;
      while (expected_commands.size() > 0) begin
        entry = expected_commands.pop_front();
        expected = entry.data;
        expected[31:16] = data[31:16];
        if (!entry.maybe || expected == data)
          break;
        sq_held[entry.sq]--;
        sq_tags_low[entry.sq]--;
        tags_low--;
        entry = null;
      end
      if (entry == null || inject("command_unexpected")) begin
        fail($sformatf("command with tag %0d sent east with no fetched entry waiting for it", tag));
        return -1;
      end
      expected = entry.data;
      expected[31:16] = {7'b0, data[24:16]};
      if (inject("command_data"))
        expected[300] = ~expected[300];
      if (data != expected)
        fail($sformatf("command of SQ %0d slot %0d differs from its fetched entry: got %0h expected %0h (commands leave in fetch order, tag in bits 24:16)",
                       entry.sq, entry.slot, data, expected));
      if (east.exists(tag) || inject("tag_unique"))
        fail($sformatf("tag %0d sent east while it is still in use", tag));
      entry.tag = tag;
      east[tag] = entry;
      if (stray_data.exists(tag)) begin
        if (stray_at[tag] > entry.issued) begin
          entry.stray = 1;
          entry.stray_data = stray_data[tag];
        end
        else
          count_low[COUNT_UNKNOWN_TAGS]++;
        stray_data.delete(tag);
        stray_at.delete(tag);
      end
      count(COUNT_COMMANDS);
      total_commands++;
      if (rise - entry.arrival > command_latency_worst)
        command_latency_worst = rise - entry.arrival;
      if (record_cycles)
        command_cycles.push_back(now);
      return tag;
    endfunction

    function bit tag_in_east(int tag);
      return east.exists(tag);
    endfunction

    // Completion sent by the east
    function void completion(bit [127:0] data);
      nqe_completion completion;
      nqe_entry      entry;
      int            tag;
      int            cq;
      tag = int'(data[104:96]);
      if (!east.exists(tag)) begin
        // An entry on its way east may already have taken this tag, and then this is its
        // completion. The command's own completion will then be the unknown one.
        if (bursts.size() > 0 || expected_commands.size() > 0) begin
          if (stray_data.exists(tag))
            count_low[COUNT_UNKNOWN_TAGS]++;
          stray_data[tag] = data;
          stray_at[tag] = now;
          count(COUNT_UNKNOWN_TAGS, 1, 0);
        end
        else
          count(COUNT_UNKNOWN_TAGS);
        set_status(STATUS_UNKNOWN_TAG);
        return;
      end
      entry = east[tag];
      east.delete(tag);
      sq_tags_low[entry.sq]--;
      tags_low--;
      cq = entry.cq;
      completion = new();
      completion.command = entry;
      completion.cq = cq;
      completion.cq_epoch = cq_epoch[cq];
      completion.result = data[63:0];
      completion.status = data[127:113];
      completion.engine = 0;
      completion.arrival = now;
      completion.maybe = cq_closing[cq] || now - cq_closed_at[cq] < 16;
      // Exactly one of this completion and the stray before it is unknown, and either may post
      if (entry.stray) begin
        count_low[COUNT_UNKNOWN_TAGS]++;
        completion.alternate = entry.stray_data != data;
        completion.alternate_result = entry.stray_data[63:0];
        completion.alternate_status = entry.stray_data[127:113];
      end
      if (!cq_enabled[cq] || cq_faulted[cq]) begin
        drop_completion(completion, !completion.maybe);
        return;
      end
      cq_east[cq].push_back(completion);
    endfunction

    // Expected CQ entry of a completion in a slot
    function bit [127:0] expected_entry(nqe_completion completion, bit phase);
      bit [127:0] value;
      value[63:0] = completion.result;
      value[79:64] = 16'(0);
      value[95:80] = 16'(completion.command.sq);
      value[111:96] = completion.command.data[31:16];
      value[112] = phase;
      value[127:113] = completion.status;
      if (completion.engine && inject("cqe_status"))
        value[113] = ~value[113];
      return value;
    endfunction

    // SQ head in DW2 lies between the entry's own fetch and the head now
    function bit head_allowed(nqe_completion completion, bit [15:0] head);
      int q;
      longint low;
      longint high;
      q = completion.command.sq;
      if (inject("cqe_sq_head"))
        return 0;
      if (completion.command.epoch != sq_epoch[q])
        return 1;
      // Heads move a whole burst at its last beat, and an entry can post before its burst ends
      low = completion.command.burst_index;
      high = sq_head_index[q];
      if (high - low >= sq_size(q))
        return 1;
      for (longint i = low; i <= high; i++)
        if (16'(i % sq_size(q)) == head)
          return 1;
      return 0;
    endfunction

    function bit entry_matches(nqe_completion completion, bit [127:0] value, bit phase);
      bit [127:0] expected;
      expected = expected_entry(completion, phase);
      if (completion.alternate && value[63:0] == completion.alternate_result
          && value[127:113] == completion.alternate_status) begin
        expected[63:0] = completion.alternate_result;
        expected[127:113] = completion.alternate_status;
      end
      return value[63:0] == expected[63:0] && value[127:80] == expected[127:80]
             && head_allowed(completion, value[79:64]);
    endfunction

    // Write beat, paired from AW and W
    function void write(bit [63:0] address, bit [255:0] data, bit [31:0] strobe, longint valid_at);
      nqe_write write_record;
      int       q;
      int       first_slot;
      int       slots;
      q = -1;
      if (address[4:0] != 0 || inject("write_aligned"))
        fail($sformatf("AW address 0x%016h is not 32-byte aligned", address));
      if ((strobe != 32'h0000_FFFF && strobe != 32'hFFFF_0000 && strobe != 32'hFFFF_FFFF) || inject("write_strobe"))
        fail($sformatf("WSTRB 0x%08h is not one or two whole entries", strobe));
      for (int i = 0; i < queue_pairs; i++) begin
        if (address >= cq_base(i) && address < cq_base(i) + 64'(16 * cq_size(i))
            && (cq_enabled[i] || cq_closing[i] || now - cq_closed_at[i] < 64 || cq_late[i].size() > 0)) begin
          q = i;
          break;
        end
      end
      if (q < 0 || inject("write_queue")) begin
        fail($sformatf("write to 0x%016h is in no enabled CQ", address));
        return;
      end
      first_slot = int'((address - cq_base(q)) / 16) + (strobe == 32'hFFFF_0000 ? 1 : 0);
      slots = strobe == 32'hFFFF_FFFF ? 2 : 1;
      if ((slots == 2 && first_slot + 1 >= cq_size(q)) || inject("write_pair_end"))
        fail($sformatf("write beat to CQ %0d pairs slot %0d with a slot past the end", q, first_slot));
      if (cq_writes_open(q) == 0)
        cq_writes_since[q] = now;
      last_write_at = now;
      write_record = new();
      write_record.cq = q;
      write_record.cq_epoch = cq_epoch[q];
      for (int s = 0; s < slots; s++)
        post_entry(q, first_slot + s, data[128 * ((first_slot + s) % 2) +: 128], valid_at, write_record);
      writes.push_back(write_record);
    endfunction

    function void post_entry(int q, int slot, bit [127:0] value, longint valid_at, nqe_write write_record);
      nqe_completion completion;
      int expected_slot;
      bit phase;
      expected_slot = cq_tail[q];
      if (inject("cq_slot"))
        expected_slot++;
      if (slot != expected_slot)
        fail($sformatf("CQ %0d written at slot %0d, its tail is %0d", q, slot, expected_slot));
      if ((cq_tail[q] + 1) % cq_size(q) == cq_head[q] || inject("cq_full"))
        fail($sformatf("CQ %0d written at slot %0d while full (head %0d)", q, slot, cq_head[q]));
      phase = cq_phase[q];
      if (inject("cq_phase"))
        phase = ~phase;
      completion = null;
      if (inject("cq_entry"))
        value[20] = ~value[20];
      while (cq_east[q].size() > 0 && cq_east[q][0].maybe && !entry_matches(cq_east[q][0], value, phase))
        drop_completion(cq_east[q].pop_front(), 0);
      while (cq_engine[q].size() > 0 && cq_engine[q][0].maybe && !entry_matches(cq_engine[q][0], value, phase))
        drop_completion(cq_engine[q].pop_front(), 0);
      if (cq_east[q].size() > 0 && entry_matches(cq_east[q][0], value, phase))
        completion = cq_east[q].pop_front();
      else if (cq_engine[q].size() > 0 && entry_matches(cq_engine[q][0], value, phase))
        completion = cq_engine[q].pop_front();
      if (completion == null)
        completion = late_entry(q, value, phase);
      if (completion == null) begin
        string expected_text;
        expected_text = "";
        if (cq_east[q].size() > 0)
          expected_text = {expected_text, $sformatf(" oldest from the east %0h (tag %0d);",
                                                    expected_entry(cq_east[q][0], phase), cq_east[q][0].command.tag)};
        if (cq_engine[q].size() > 0)
          expected_text = {expected_text, $sformatf(" oldest error completion %0h;",
                                                    expected_entry(cq_engine[q][0], phase))};
        fail($sformatf("CQ %0d slot %0d entry %0h matches no completion in arrival order (SQ head field %0d):%s",
                       q, slot, value, value[79:64], expected_text == "" ? " none waiting" : expected_text));
        advance_cq(q);
        return;
      end
      if (completion.maybe && completion.engine)
        count_low[COUNT_VALIDATION_ERRORS]++;
      advance_cq(q);
      sq_held[completion.command.sq]--;
      cq_unacknowledged[q]++;
      cq_posted[q]++;
      total_entries++;
      write_record.entries.push_back(completion);
      if (!completion.engine && valid_at - completion.arrival > completion_latency_worst)
        completion_latency_worst = valid_at - completion.arrival;
      if (record_cycles)
        posted_cycles.push_back(now);
    endfunction

    // Oldest late completion from the east or from the engine that the entry matches
    function nqe_completion late_entry(int q, bit [127:0] value, bit phase);
      bit seen_east;
      bit seen_engine;
      nqe_completion completion;
      seen_east = 0;
      seen_engine = 0;
      foreach (cq_late[q][i]) begin
        completion = cq_late[q][i];
        if (completion.engine ? seen_engine : seen_east)
          continue;
        if (completion.engine)
          seen_engine = 1;
        else
          seen_east = 1;
        if (entry_matches(completion, value, phase)) begin
          cq_late[q].delete(i);
          count_high[COUNT_DROPPED_COMPLETIONS]--;
          return completion;
        end
      end
      return null;
    endfunction

    function void advance_cq(int q);
      cq_tail[q]++;
      if (cq_tail[q] == cq_size(q)) begin
        cq_tail[q] = 0;
        cq_phase[q] = ~cq_phase[q];
      end
    endfunction

    // Write response
    function void write_response(bit [1:0] response);
      nqe_write write_record;
      int       q;
      int       vector;
      if (writes.size() == 0 || inject("write_response_unexpected")) begin
        fail("B response with no write outstanding");
        return;
      end
      write_record = writes.pop_front();
      last_write_at = now;
      q = write_record.cq;
      cq_touch(q, RESPONSE_CYCLES);
      cq_unacknowledged[q] -= write_record.entries.size();
      if (response != 0) begin
        count(COUNT_COMPLETIONS, write_record.entries.size(), 0);
        set_status(STATUS_WRITE_ERROR);
        if (cq_enabled[q] && write_record.cq_epoch == cq_epoch[q] && !cq_faulted[q]) begin
          cq_faulted[q] = 1;
          flush_cq(q, 1);
        end
        return;
      end
      count(COUNT_COMPLETIONS, write_record.entries.size());
      if (write_record.cq_epoch == cq_epoch[q])
        cq_acknowledged[q] = (cq_acknowledged[q] + write_record.entries.size()) % cq_size(q);
      if (cq_irq_enable(q)) begin
        vector = cq_vector(q);
        if (irq_first_pending_at[vector] < 0)
          irq_first_pending_at[vector] = now;
        irq_counted[vector] += write_record.entries.size();
        irq_last_count_at[vector] = now;
      end
    endfunction

    // Interrupt request accepted
    function void interrupt(int vector);
      longint allowed;
      allowed = irq_counted[vector];
      if (inject("irq_count"))
        allowed = irq_requests[vector];
      if (irq_requests[vector] + 1 > allowed)
        fail($sformatf("interrupt vector %0d requested %0d times for %0d counted entries",
                       vector, irq_requests[vector] + 1, irq_counted[vector]));
      irq_requests[vector]++;
      total_interrupts++;
      irq_first_pending_at[vector] = -1;
      irq_log_vector.push_back(vector);
      irq_log_cycle.push_back(now);
    endfunction

    // Expected register value; mask gives the bits to compare
    function bit [31:0] register_value(bit [19:0] address, output bit [31:0] mask);
      int q;
      int offset;
      mask = 32'hFFFF_FFFF;
      case (address)
        REG_ID:          return ID_VALUE;
        REG_QUEUE_PAIRS: return 32'(queue_pairs);
        REG_ARB_WEIGHTS: return arb_weights;
        REG_NN:          return namespaces;
        REG_COALESCE:    return coalesce;
        REG_TICK_CYCLES: return tick_cycles;
        REG_TAG_LIMIT:   return tag_limit;
        REG_STATUS: begin
          mask = ~32'(status_maybe);
          return 32'(status);
        end
        REG_DIAG_TAG:    return diag_tag;
        default: ;
      endcase
      if (address >= REG_INVALID_DOORBELLS && address <= REG_COMPLETIONS) begin
        mask = 0;
        return 0;
      end
      if (address >= REG_DIAG_DATA && address < REG_DIAG_DATA + 16) begin
        mask = 0;
        return 0;
      end
      q = int'(address - REG_QUEUE_BASE) / 16;
      offset = int'(address - REG_QUEUE_BASE) % 16;
      if (cq_enable_open[q] && (offset == CQ_CONFIG || offset == QUEUE_STATUS || offset == CQ_POINTERS))
        fail($sformatf("bench: register %05h of CQ %0d compared before its enable was read back", address, q));
      case (offset)
        SQ_BASE_LO: return sq_base_lo[q];
        SQ_BASE_HI: return sq_base_hi[q];
        CQ_BASE_LO: return cq_base_lo[q];
        CQ_BASE_HI: return cq_base_hi[q];
        SQ_CONFIG: begin
          if (q == 0)
            mask = ~32'h0000_3000;
          return sq_config[q];
        end
        CQ_CONFIG: return cq_config[q];
        QUEUE_STATUS: begin
          int     sq_state;
          int     cq_state;
          int     certain;
          int     maybe_count;
          longint oldest;
          sq_state = sq_busy(q);
          cq_state = cq_busy(q, now - READ_WINDOW);
          waiting(q, certain, maybe_count, oldest);
          mask = 32'hFFFF_FFFF;
          if (sq_state == 2)
            mask[0] = 0;
          if (cq_state == 2)
            mask[1] = 0;
          // Parked and not yet posted cannot be told apart from outside, so bit 4 is read only at rest
          if (cq_unacknowledged[q] > 0
              || (certain == 0 && (maybe_count > 0 || writes.size() > 0 || cq_flush_open[q])))
            mask[4] = 0;
          return {27'b0, parked(q) > 0, cq_faulted[q], sq_faulted[q], cq_state == 1, sq_state == 1};
        end
        SQ_POINTERS: return {4'b0, 12'(sq_head[q]), 4'b0, 12'(sq_tail[q])};
        CQ_POINTERS: return {cq_phase[q], 3'b0, 12'(cq_head[q]), 4'b0, 12'(cq_tail[q])};
        default: begin
          mask = 0;
          return 0;
        end
      endcase
    endfunction

    // Counters: the value read must lie in the range the model allows
    function void check_counter(bit [19:0] address, bit [31:0] value);
      int index;
      longint low;
      longint high;
      string names[COUNTERS] = '{"INVALID_DOORBELLS", "DROPPED_COMPLETIONS", "UNKNOWN_TAGS",
                                 "VALIDATION_ERRORS", "COMMANDS", "COMPLETIONS"};
      index = int'(address - REG_INVALID_DOORBELLS);
      low = count_low[index] & 64'hFFFF_FFFF;
      high = count_high[index] & 64'hFFFF_FFFF;
      if (inject({"counter_", names[index]}))
        low = high + 1;
      if (longint'(value) < low || longint'(value) > high)
        fail($sformatf("%s reads %0d, expected %0d to %0d", names[index], value, low, high));
    endfunction

    // Nothing is moving in the model
    function bit idle(bit allow_parked = 0);
      if (bursts.size() > 0 || east.size() > 0 || writes.size() > 0)
        return 0;
      for (int q = 0; q < queue_pairs; q++)
        if (sq_enabled[q] && !sq_faulted[q] && sq_pending(q) > 0)
          return 0;
      foreach (expected_commands[i])
        if (!expected_commands[i].maybe)
          return 0;
      if (!allow_parked)
        for (int q = 0; q < MAX_QUEUES; q++)
          if (cq_east[q].size() > 0 || cq_engine[q].size() > 0)
            return 0;
      return 1;
    endfunction

    // At rest, what could go either way has gone the quiet way
    function void settle();
      nqe_entry entry;
      for (int q = 0; q < MAX_QUEUES; q++) begin
        if (cq_enable_open[q])
          fail($sformatf("bench: the enable of CQ %0d was never read back", q));
        while (cq_late[q].size() > 0)
          late_dropped(cq_late[q].pop_front());
      end
      count_low[COUNT_UNKNOWN_TAGS] += stray_data.size();
      stray_data.delete();
      stray_at.delete();
      for (int i = expected_commands.size() - 1; i >= 0; i--) begin
        if (expected_commands[i].maybe) begin
          entry = expected_commands[i];
          sq_held[entry.sq]--;
          sq_tags_low[entry.sq]--;
          tags_low--;
          expected_commands.delete(i);
        end
      end
      for (int q = 0; q < MAX_QUEUES; q++) begin
        for (int i = cq_engine[q].size() - 1; i >= 0; i--)
          if (cq_engine[q][i].maybe) begin
            sq_held[cq_engine[q][i].command.sq]--;
            cq_engine[q].delete(i);
          end
        for (int i = cq_east[q].size() - 1; i >= 0; i--)
          if (cq_east[q][i].maybe) begin
            sq_held[cq_east[q][i].command.sq]--;
            cq_east[q].delete(i);
          end
      end
    endfunction

    function int parked(int q);
      return cq_east[q].size() + cq_engine[q].size();
    endfunction

  endclass

endpackage
