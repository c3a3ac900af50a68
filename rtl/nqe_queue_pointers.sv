// Queue-pointer file with the one-cycle CQ update of the completion path.
// Every queue pair keeps its SQ and CQ pointers, sizes, enables and fault bits in flops, so the
// doorbells, the arbiter, fetch and posting all see them in the same cycle. A posting request is
// read in cycle 3 and decided in cycle 4, which takes tail, phase and parked count from its own
// result of the cycle before when the CQ is the same, and the head from the doorbell write
// register of this or the previous cycle, so back-to-back completions to one CQ post every cycle.
module nqe_queue_pointers #(
  parameter int QUEUE_PAIRS = 128
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         config_valid,
  input  logic                         config_is_cq,
  input  logic [6:0]                   config_queue,
  input  logic [31:0]                  config_data,
  output logic                         config_refused,

  input  logic                         doorbell_write_valid,
  input  logic                         doorbell_write_is_cq,
  input  logic [6:0]                   doorbell_write_queue,
  input  logic [11:0]                  doorbell_write_value,

  input  logic                         fetch_advance_valid,
  input  logic [6:0]                   fetch_advance_queue,
  input  logic [11:0]                  fetch_advance_pointer,
  input  logic [3:0]                   fetch_advance_count,
  input  logic                         head_advance_valid,
  input  logic [6:0]                   head_advance_queue,
  input  logic [3:0]                   head_advance_count,
  input  logic                         sq_fault_valid,
  input  logic [6:0]                   sq_fault_queue,

  input  logic [1:0]                   tag_return_valid,
  input  logic [1:0][6:0]              tag_return_sq,

  input  logic                         post_request_valid,
  input  logic [6:0]                   post_request_cq,
  input  logic [6:0]                   post_request_sq,
  input  logic                         post_request_release,
  output logic                         post_result_valid,
  output logic [1:0]                   post_result_action,
  output logic [11:0]                  post_result_slot,
  output logic                         post_result_phase,
  output logic [11:0]                  post_result_sq_head,

  output logic                         cq_head_event_valid,
  output logic [6:0]                   cq_head_event_cq,
  output logic                         cq_flush_valid,
  output logic [6:0]                   cq_flush_cq,
  input  logic                         cq_write_error_valid,
  input  logic [6:0]                   cq_write_error_cq,
  input  logic [1:0]                   cq_write_busy,
  input  logic [QUEUE_PAIRS-1:0]       cq_flushing,

  output logic [QUEUE_PAIRS-1:0]       sq_enabled,
  output logic [QUEUE_PAIRS-1:0]       cq_enabled,
  output logic [QUEUE_PAIRS-1:0]       sq_active,
  output logic [QUEUE_PAIRS-1:0][11:0] sq_tail /* verilator split_var */,
  output logic [QUEUE_PAIRS-1:0][11:0] sq_fetch_pointer,
  output logic [QUEUE_PAIRS-1:0][11:0] sq_last_slot /* verilator split_var */,
  output logic [QUEUE_PAIRS-1:0][1:0]  sq_class /* verilator split_var */,
  output logic [QUEUE_PAIRS-1:0][9:0]  sq_tags_held,
  output logic [QUEUE_PAIRS-1:0][11:0] cq_last_slot /* verilator split_var */,

  input  logic [6:0]                   status_queue,
  output logic [31:0]                  status_sq_config,
  output logic [31:0]                  status_cq_config,
  output logic [4:0]                   status_flags,
  output logic [31:0]                  status_sq_pointers,
  output logic [31:0]                  status_cq_pointers
);

  localparam logic [1:0] ACTION_POST = 2'd0;
  localparam logic [1:0] ACTION_PARK = 2'd1;
  localparam logic [1:0] ACTION_DROP = 2'd2;

  function automatic logic [11:0] wrap_increment(input logic [11:0] value, input logic [11:0] last);
    return (value == last) ? 12'd0 : value + 12'd1;
  endfunction

  // Arrays marked split_var, here and among the ports, are written one queue at a time on that
  // queue's gated clock. The mark makes Verilator keep the slices apart instead of treating the
  // array as one signal driven from many clocks.
  logic [QUEUE_PAIRS-1:0][11:0] sq_head /* verilator split_var */;
  logic [QUEUE_PAIRS-1:0]       sq_faulted;
  logic [QUEUE_PAIRS-1:0][11:0] cq_tail;
  logic [QUEUE_PAIRS-1:0][11:0] cq_head;
  logic [QUEUE_PAIRS-1:0]       cq_phase;
  logic [QUEUE_PAIRS-1:0]       cq_faulted;
  logic [QUEUE_PAIRS-1:0][9:0]  cq_parked;
  logic [QUEUE_PAIRS-1:0]       cq_active;
  logic [QUEUE_PAIRS-1:0]       sq_busy;
  logic [QUEUE_PAIRS-1:0]       cq_has_parked;

  for (genvar queue = 0; queue < QUEUE_PAIRS; queue++) begin : g_flags
    assign sq_active[queue]     = sq_enabled[queue] & ~sq_faulted[queue];
    assign cq_active[queue]     = cq_enabled[queue] & ~cq_faulted[queue];
    assign sq_busy[queue]       = |sq_tags_held[queue];
    assign cq_has_parked[queue] = |cq_parked[queue];
  end

  // State padded to 128 queues for reads by a 7-bit queue number
  // A queue at or beyond QUEUE_PAIRS reads as disabled and empty, so a completion to such a CQ is
  // dropped and its state is never undefined.
  logic [127:0]       sq_enabled_all;
  logic [127:0]       sq_busy_all;
  logic [127:0][11:0] sq_head_all;
  logic [127:0][11:0] sq_tail_all;
  logic [127:0][11:0] sq_fetch_pointer_all;
  logic [127:0][11:0] sq_last_slot_all;
  logic [127:0][1:0]  sq_class_all;
  logic [127:0]       sq_faulted_all;
  logic [127:0]       cq_enabled_all;
  logic [127:0]       cq_faulted_all;
  logic [127:0]       cq_active_all;
  logic [127:0]       cq_has_parked_all;
  logic [127:0]       cq_flushing_all;
  logic               config_flush_held;
  logic               status_flush_held;
  logic [127:0][11:0] cq_tail_all;
  logic [127:0][11:0] cq_head_all;
  logic [127:0]       cq_phase_all;
  logic [127:0][9:0]  cq_parked_all;
  logic [127:0][11:0] cq_last_slot_all;

  assign sq_enabled_all       = 128'(sq_enabled);
  assign sq_busy_all          = 128'(sq_busy);
  assign sq_head_all          = (128 * 12)'(sq_head);
  assign sq_tail_all          = (128 * 12)'(sq_tail);
  assign sq_fetch_pointer_all = (128 * 12)'(sq_fetch_pointer);
  assign sq_last_slot_all     = (128 * 12)'(sq_last_slot);
  assign sq_class_all         = (128 * 2)'(sq_class);
  assign sq_faulted_all       = 128'(sq_faulted);
  assign cq_enabled_all       = 128'(cq_enabled);
  assign cq_faulted_all       = 128'(cq_faulted);
  assign cq_active_all        = 128'(cq_active);
  assign cq_has_parked_all    = 128'(cq_has_parked);
  assign cq_flushing_all      = 128'(cq_flushing);
  assign cq_tail_all          = (128 * 12)'(cq_tail);
  assign cq_head_all          = (128 * 12)'(cq_head);
  assign cq_phase_all         = 128'(cq_phase);
  assign cq_parked_all        = (128 * 10)'(cq_parked);
  assign cq_last_slot_all     = (128 * 12)'(cq_last_slot);

  // Configuration decode
  logic config_in_range;
  logic config_enable_bit;
  logic sq_config_hit;
  logic cq_config_hit;
  logic sq_config_refuse;
  logic sq_config_fields;
  logic sq_config_disable;
  logic cq_config_enable;
  logic cq_config_refuse;
  logic cq_config_fields;
  logic cq_config_disable;
  logic cq_config_flush;

  assign config_in_range   = 32'(config_queue) < QUEUE_PAIRS;
  assign config_enable_bit = config_data[31];
  assign sq_config_hit     = config_valid & ~config_is_cq & config_in_range;
  assign cq_config_hit     = config_valid & config_is_cq & config_in_range;

  assign sq_config_fields  = sq_config_hit & ~sq_enabled_all[config_queue];
  assign sq_config_refuse  = sq_config_fields & config_enable_bit & sq_busy_all[config_queue];
  assign sq_config_disable = sq_config_hit & ~config_enable_bit;

  // A CQ counts as busy while one of its completion writes awaits its B response, while posting
  // still empties its old park list, and while a flush of it waits here to reach posting, so
  // that no completion to the enabled queue meets the flush and is dropped. The write unit
  // answers for the configured queue on cq_write_busy[0] and for the status queue on [1].
  assign cq_config_fields  = cq_config_hit & ~cq_enabled_all[config_queue];
  assign cq_config_enable  = cq_config_fields & config_enable_bit
                             & ~cq_has_parked_all[config_queue] & ~cq_write_busy[0]
                             & ~cq_flushing_all[config_queue] & ~config_flush_held;
  assign cq_config_refuse  = cq_config_fields & config_enable_bit
                             & (cq_has_parked_all[config_queue] | cq_write_busy[0]
                                | cq_flushing_all[config_queue] | config_flush_held);
  assign cq_config_disable = cq_config_hit & ~config_enable_bit;
  assign cq_config_flush   = cq_config_disable & cq_enabled_all[config_queue];

  always_ff @(posedge clk) begin
    if (reset) begin
      config_refused <= 1'b0;
    end
    else begin
      config_refused <= sq_config_refuse | cq_config_refuse;
    end
  end

  // CQ write errors
  logic cq_fault_hit;

  assign cq_fault_hit = cq_write_error_valid & cq_active_all[cq_write_error_cq];

  // SQ head advance, two stages
  // The head advance is read in one cycle and written in the next. Bursts take at least two
  // beats, so the next advance of the same SQ reads the head only after it was written. A burst
  // that ends in a read error leaves the head where it is, so the bursts after it start ahead of
  // the head, and head plus count can pass the end of the queue by up to a burst. The sum is
  // reduced by the queue size: the head is below the size and a burst is shorter than the queue,
  // so one subtraction is enough.
  logic        head_read_valid;
  logic [6:0]  head_read_queue;
  logic [3:0]  head_read_count;
  logic        head_write_valid;
  logic [6:0]  head_write_queue;
  logic [12:0] head_write_sum;
  logic [12:0] head_write_size;
  logic [11:0] head_write_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_read_valid  <= 1'b0;
      head_write_valid <= 1'b0;
    end
    else begin
      head_read_valid  <= head_advance_valid;
      head_write_valid <= head_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_read_queue  <= head_advance_queue;
    head_read_count  <= head_advance_count;
    head_write_queue <= head_read_queue;
    head_write_sum   <= {1'b0, sq_head_all[head_read_queue]} + {9'd0, head_read_count};
    head_write_size  <= {1'b0, sq_last_slot_all[head_read_queue]} + 13'd1;
  end

  assign head_write_value = (head_write_sum >= head_write_size)
                            ? 12'(head_write_sum - head_write_size) : head_write_sum[11:0];

  // Posting, cycle 3: read the CQ state
  logic        update_valid;
  logic        update_release;
  logic [6:0]  update_cq;
  logic [11:0] update_tail;
  logic [11:0] update_tail_next;
  logic [11:0] update_head;
  logic        update_phase;
  logic [9:0]  update_parked;
  logic [11:0] update_last_slot;
  logic [11:0] update_sq_head;
  logic        request_head_bypass;

  assign request_head_bypass = doorbell_write_valid & doorbell_write_is_cq
                               & (doorbell_write_queue == post_request_cq);

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end
    else begin
      update_valid <= post_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_release   <= post_request_release;
    update_cq        <= post_request_cq;
    update_tail      <= cq_tail_all[post_request_cq];
    update_tail_next <= wrap_increment(cq_tail_all[post_request_cq],
                                       cq_last_slot_all[post_request_cq]);
    update_head      <= request_head_bypass ? doorbell_write_value : cq_head_all[post_request_cq];
    update_phase     <= cq_phase_all[post_request_cq];
    update_parked    <= cq_parked_all[post_request_cq];
    update_last_slot <= cq_last_slot_all[post_request_cq];
    update_sq_head   <= sq_head_all[post_request_sq];
  end

  // Posting, cycle 4: decide and update
  logic        last_valid;
  logic [6:0]  last_cq;
  logic [11:0] last_tail;
  logic [11:0] last_tail_next;
  logic        last_phase;
  logic [9:0]  last_parked;

  logic        same_cq;
  logic        head_bypass;
  logic [11:0] tail_current;
  logic [11:0] tail_next;
  logic        phase_current;
  logic [9:0]  parked_current;
  logic [11:0] head_current;
  logic        cq_full;
  logic        cq_usable;
  logic [1:0]  action;
  logic        do_post;
  logic        do_park;
  logic [11:0] tail_new;
  logic [11:0] tail_next_new;
  logic        phase_new;
  logic [9:0]  parked_new;

  assign same_cq        = last_valid & (last_cq == update_cq);
  assign head_bypass    = doorbell_write_valid & doorbell_write_is_cq
                          & (doorbell_write_queue == update_cq);
  assign tail_current   = same_cq ? last_tail : update_tail;
  assign tail_next      = same_cq ? last_tail_next : update_tail_next;
  assign phase_current  = same_cq ? last_phase : update_phase;
  assign parked_current = same_cq ? last_parked : update_parked;
  assign head_current   = head_bypass ? doorbell_write_value : update_head;
  assign cq_full        = tail_next == head_current;
  assign cq_usable      = cq_active_all[update_cq];

  always_comb begin
    if (!cq_usable) begin
      action = ACTION_DROP;
    end
    else if (cq_full || (!update_release && parked_current != 10'd0)) begin
      action = ACTION_PARK;
    end
    else begin
      action = ACTION_POST;
    end
  end

  assign do_post = update_valid & (action == ACTION_POST);
  assign do_park = update_valid & (action == ACTION_PARK);

  always_comb begin
    tail_new      = tail_current;
    tail_next_new = tail_next;
    phase_new     = phase_current;
    parked_new    = parked_current;
    if (do_post) begin
      tail_new      = tail_next;
      tail_next_new = wrap_increment(tail_next, update_last_slot);
      phase_new     = phase_current ^ (tail_next == 12'd0);
      if (update_release) begin
        parked_new = parked_current - 10'd1;
      end
    end
    else if (do_park && !update_release) begin
      parked_new = parked_current + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid        <= 1'b0;
      post_result_valid <= 1'b0;
    end
    else begin
      last_valid        <= do_post | do_park;
      post_result_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_cq             <= update_cq;
    last_tail           <= tail_new;
    last_tail_next      <= tail_next_new;
    last_phase          <= phase_new;
    last_parked         <= parked_new;
    post_result_action  <= action;
    post_result_slot    <= tail_current;
    post_result_phase   <= phase_current;
    post_result_sq_head <= update_sq_head;
  end

  // SQ state
  for (genvar queue = 0; queue < QUEUE_PAIRS; queue++) begin : g_sq
    logic       config_here;
    logic       fetch_here;
    logic       fault_here;
    logic [1:0] returned;
    logic [9:0] reserved;
    logic       fields_here;
    logic       enable_here;
    logic       tail_here;
    logic       head_here;
    logic       fields_clock;
    logic       tail_clock;
    logic       head_clock;

    assign config_here = config_queue == 7'(queue);
    assign fetch_here  = fetch_advance_valid & (fetch_advance_queue == 7'(queue));
    assign fault_here  = sq_fault_valid & (sq_fault_queue == 7'(queue));
    assign returned    = 2'(tag_return_valid[0] & (tag_return_sq[0] == 7'(queue)))
                         + 2'(tag_return_valid[1] & (tag_return_sq[1] == 7'(queue)));
    assign reserved    = fetch_here ? {6'd0, fetch_advance_count} : 10'd0;

    // The configuration terms are taken from this queue's own flags instead of the 128-way reads,
    // because they drive gate enables and must stay a few levels deep.
    assign fields_here = config_valid & ~config_is_cq & config_here & ~sq_enabled[queue];
    assign enable_here = fields_here & config_enable_bit & ~sq_busy[queue];
    assign tail_here   = doorbell_write_valid & ~doorbell_write_is_cq & (doorbell_write_queue == 7'(queue));
    assign head_here   = head_write_valid & (head_write_queue == 7'(queue));

    // Flags, tags held and fetch pointer
    // The fetch pointer stays on the free clock. Its load comes from the apply stage of fetch through
    // that unit's 128-way read of sq_active and the fault compare, too deep for a gate enable.
    always_ff @(posedge clk) begin
      if (reset) begin
        sq_enabled[queue]       <= 1'b0;
        sq_faulted[queue]       <= 1'b0;
        sq_fetch_pointer[queue] <= '0;
        sq_tags_held[queue]     <= '0;
      end
      else begin
        sq_tags_held[queue] <= sq_tags_held[queue] + reserved - 10'(returned);

        if (enable_here) begin
          sq_enabled[queue]       <= 1'b1;
          sq_faulted[queue]       <= 1'b0;
          sq_fetch_pointer[queue] <= '0;
        end
        else begin
          if (fetch_here) begin
            sq_fetch_pointer[queue] <= fetch_advance_pointer;
          end
          if (sq_config_disable && config_here) begin
            sq_enabled[queue] <= 1'b0;
            sq_faulted[queue] <= 1'b0;
          end
          else if (fault_here && sq_enabled[queue]) begin
            sq_faulted[queue] <= 1'b1;
          end
        end
      end
    end

    // Size and class
    nqe_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (reset | fields_here),
      .test_enable (scan_en),
      .gated_clock (fields_clock)
    );

    always_ff @(posedge fields_clock) begin
      if (reset) begin
        sq_last_slot[queue] <= '0;
        sq_class[queue]     <= '0;
      end
      else begin
        sq_last_slot[queue] <= config_data[11:0];
        sq_class[queue]     <= config_data[13:12];
      end
    end

    // Tail
    nqe_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (reset | enable_here | tail_here),
      .test_enable (scan_en),
      .gated_clock (tail_clock)
    );

    always_ff @(posedge tail_clock) begin
      if (reset || enable_here) begin
        sq_tail[queue] <= '0;
      end
      else begin
        sq_tail[queue] <= doorbell_write_value;
      end
    end

    // Head
    nqe_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (reset | enable_here | head_here),
      .test_enable (scan_en),
      .gated_clock (head_clock)
    );

    always_ff @(posedge head_clock) begin
      if (reset || enable_here) begin
        sq_head[queue] <= '0;
      end
      else begin
        sq_head[queue] <= head_write_value;
      end
    end
  end

  // CQ state
  for (genvar queue = 0; queue < QUEUE_PAIRS; queue++) begin : g_cq
    logic config_here;
    logic fields_here;
    logic update_here;
    logic fields_clock;

    assign config_here = config_queue == 7'(queue);
    assign fields_here = config_valid & config_is_cq & config_here & ~cq_enabled[queue];
    assign update_here = (do_post | do_park) & (update_cq == 7'(queue));

    // Pointers, phase, park count and flags
    // These stay on the free clock. Their load includes the CQ enable, which waits for the write
    // unit's busy query and the flush queue, about 17 levels from the response pointer of the
    // write unit, too deep for a gate enable.
    always_ff @(posedge clk) begin
      if (reset) begin
        cq_enabled[queue] <= 1'b0;
        cq_faulted[queue] <= 1'b0;
        cq_tail[queue]    <= '0;
        cq_head[queue]    <= '0;
        cq_phase[queue]   <= 1'b0;
        cq_parked[queue]  <= '0;
      end
      else begin
        if (cq_config_enable && config_here) begin
          cq_enabled[queue] <= 1'b1;
          cq_faulted[queue] <= 1'b0;
          cq_tail[queue]    <= '0;
          cq_head[queue]    <= '0;
          cq_phase[queue]   <= 1'b1;
          cq_parked[queue]  <= '0;
        end
        else begin
          if (doorbell_write_valid && doorbell_write_is_cq && doorbell_write_queue == 7'(queue)) begin
            cq_head[queue] <= doorbell_write_value;
          end
          if (update_here) begin
            cq_tail[queue]   <= tail_new;
            cq_phase[queue]  <= phase_new;
            cq_parked[queue] <= parked_new;
          end

          // Disable and fault come last: posting flushes the park list of this CQ
          if (cq_config_disable && config_here) begin
            cq_enabled[queue] <= 1'b0;
            cq_faulted[queue] <= 1'b0;
            cq_parked[queue]  <= '0;
          end
          else if (cq_fault_hit && cq_write_error_cq == 7'(queue)) begin
            cq_faulted[queue] <= 1'b1;
            cq_parked[queue]  <= '0;
          end
        end
      end
    end

    // Size
    // The load is taken from this CQ's own enable flag instead of the 128-way read, to keep the
    // gate enable shallow.
    nqe_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (reset | fields_here),
      .test_enable (scan_en),
      .gated_clock (fields_clock)
    );

    always_ff @(posedge fields_clock) begin
      if (reset) begin
        cq_last_slot[queue] <= '0;
      end
      else begin
        cq_last_slot[queue] <= config_data[11:0];
      end
    end
  end

  // Head events
  always_ff @(posedge clk) begin
    if (reset) begin
      cq_head_event_valid <= 1'b0;
    end
    else begin
      cq_head_event_valid <= doorbell_write_valid & doorbell_write_is_cq;
    end
  end

  always_ff @(posedge clk) begin
    cq_head_event_cq <= doorbell_write_queue;
  end

  // Flush queue
  // A flush leaves two cycles after the disable or fault, so that a park decided in the same
  // cycle has reached posting's park list before the list is emptied. Disables and write errors
  // can meet in one cycle, so they share a small queue.
  logic [3:0][6:0] flush_queue;
  logic [2:0]      flush_count;
  logic [2:0]      flush_count_next;
  logic            flush_pop;

  assign flush_pop = flush_count != 3'd0;

  always_comb begin
    flush_count_next = flush_count - 3'(flush_pop) + 3'(cq_config_flush) + 3'(cq_fault_hit);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_count    <= '0;
      cq_flush_valid <= 1'b0;
    end
    else begin
      flush_count    <= flush_count_next;
      cq_flush_valid <= flush_pop;
    end
  end

  logic [1:0] flush_first_position;
  logic [1:0] flush_second_position;

  assign flush_first_position  = 2'(flush_count - 3'(flush_pop));
  assign flush_second_position = flush_first_position + 2'(cq_config_flush);

  logic flush_clock;

  nqe_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush_pop),
    .test_enable (scan_en),
    .gated_clock (flush_clock)
  );

  always_ff @(posedge flush_clock) begin
    cq_flush_cq <= flush_queue[0];
  end

  always_ff @(posedge clk) begin
    if (flush_pop) begin
      flush_queue[0] <= flush_queue[1];
      flush_queue[1] <= flush_queue[2];
      flush_queue[2] <= flush_queue[3];
    end
    if (cq_config_flush) begin
      flush_queue[flush_first_position] <= config_queue;
    end
    if (cq_fault_hit) begin
      flush_queue[flush_second_position] <= cq_write_error_cq;
    end
  end

  // Flushes of the configured and of the status queue still waiting here
  always_comb begin
    config_flush_held = cq_flush_valid & (cq_flush_cq == config_queue);
    status_flush_held = cq_flush_valid & (cq_flush_cq == status_queue);
    for (int index = 0; index < 4; index++) begin
      if (3'(index) < flush_count && flush_queue[index] == config_queue)
        config_flush_held = 1'b1;
      if (3'(index) < flush_count && flush_queue[index] == status_queue)
        status_flush_held = 1'b1;
    end
  end

  // Status of the selected queue
  always_comb begin
    status_sq_config   = {sq_enabled_all[status_queue], 17'd0, sq_class_all[status_queue],
                          sq_last_slot_all[status_queue]};
    status_cq_config   = {cq_enabled_all[status_queue], 19'd0, cq_last_slot_all[status_queue]};
    status_flags       = {cq_has_parked_all[status_queue], cq_faulted_all[status_queue],
                          sq_faulted_all[status_queue],
                          cq_has_parked_all[status_queue] | cq_write_busy[1]
                          | cq_flushing_all[status_queue] | status_flush_held,
                          sq_busy_all[status_queue]};
    status_sq_pointers = {4'd0, sq_head_all[status_queue], 4'd0, sq_tail_all[status_queue]};
    status_cq_pointers = {cq_phase_all[status_queue], 3'd0, cq_head_all[status_queue], 4'd0,
                          cq_tail_all[status_queue]};
  end

  // Design rules
  logic [12:0] fetched_ahead;
  logic [12:0] fetch_room;

  logic [11:0] rule_head;
  logic [11:0] rule_head_fetch;
  logic [11:0] rule_head_last;
  logic [11:0] rule_tail;
  logic [11:0] rule_tail_fetch;
  logic [11:0] rule_tail_last;

  assign rule_head       = sq_head_all[head_write_queue];
  assign rule_head_fetch = sq_fetch_pointer_all[head_write_queue];
  assign rule_head_last  = sq_last_slot_all[head_write_queue];
  assign rule_tail       = sq_tail_all[fetch_advance_queue];
  assign rule_tail_fetch = sq_fetch_pointer_all[fetch_advance_queue];
  assign rule_tail_last  = sq_last_slot_all[fetch_advance_queue];
  assign fetched_ahead   = {1'b0, rule_head_fetch}
                           + ((rule_head_fetch >= rule_head)
                              ? 13'd0 : {1'b0, rule_head_last} + 13'd1)
                           - {1'b0, rule_head};
  assign fetch_room      = {1'b0, rule_tail}
                           + ((rule_tail >= rule_tail_fetch)
                              ? 13'd0 : {1'b0, rule_tail_last} + 13'd1)
                           - {1'b0, rule_tail_fetch};

  always_ff @(posedge clk) begin
    if (!reset) begin
      head_within_fetched: assert (!(head_write_valid && sq_enabled_all[head_write_queue])
                                   || (fetched_ahead >= 13'(head_write_sum - {1'b0, rule_head})));
      head_within_queue: assert (!head_write_valid || ({1'b0, head_write_value} < head_write_size));
      fetch_within_tail: assert (!fetch_advance_valid || (fetch_room >= {9'd0, fetch_advance_count}));
      full_cq_takes_nothing: assert (!do_post || (!cq_full));
      release_has_parked: assert (!(update_valid && update_release && cq_usable) || (parked_current != 10'd0));
      flush_queue_bounded: assert (flush_count_next <= 3'd4);
    end
  end

endmodule
