// Completion posting, cycles 1 to 6 of the completion path, and the park lists of full CQs.
// Each cycle one entry enters: a released parked completion first, then an error completion,
// then a new arrival, whose tag context is read here. The queue pointers decide in cycle 4 to post,
// park or drop it, and cycle 5 builds the 16-byte entry for the AXI write unit. A parked
// completion is written to its tag-table row and linked behind its CQ's list, and a head doorbell
// lets the release engine send the list back in order, one completion at a time.
module nqe_post #(
  parameter int QUEUE_PAIRS = 128,
  parameter int WRITE_QUEUE_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,

  output logic                 arrival_grant,
  input  logic                 arrival_present,
  input  logic                 arrival_valid,
  input  logic [8:0]           arrival_tag,
  input  logic [127:0]         arrival_data,

  input  logic                 error_valid,
  output logic                 error_taken,
  input  logic [8:0]           error_tag,
  input  logic [6:0]           error_sq,
  input  logic [6:0]           error_cq,
  input  logic [15:0]          error_cid,
  input  logic [14:0]          error_status,

  output logic                 context_read_valid,
  output logic [8:0]           context_read_tag,
  input  logic [38:0]          context_read_data,
  output logic                 link_write_valid,
  output logic [8:0]           link_write_tag,
  output logic [8:0]           link_write_next,

  output logic                 park_write_valid,
  output logic [8:0]           park_write_tag,
  output logic [127:0]         park_write_data,
  output logic                 release_read_valid,
  output logic [8:0]           release_read_tag,
  input  logic                 release_read_grant,
  input  logic [127:0]         release_read_data,

  output logic                 free_valid,
  output logic [8:0]           free_tag,

  input  logic                 discard_valid,
  input  logic [6:0]           discard_sq,
  output logic [1:0]           tag_return_valid,
  output logic [1:0][6:0]      tag_return_sq,

  output logic                 post_request_valid,
  output logic [6:0]           post_request_cq,
  output logic [6:0]           post_request_sq,
  output logic                 post_request_release,
  input  logic                 post_result_valid,
  input  logic [1:0]           post_result_action,
  input  logic [11:0]          post_result_slot,
  input  logic                 post_result_phase,
  input  logic [11:0]          post_result_sq_head,

  input  logic                 cq_head_event_valid,
  input  logic [6:0]           cq_head_event_cq,
  input  logic                 cq_flush_valid,
  input  logic [6:0]           cq_flush_cq,

  output logic                 context_cq_read_valid,
  output logic [6:0]           context_cq_read_queue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          context_cq_word,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                 write_valid,
  output logic [6:0]           write_cq,
  output logic [11:0]          write_slot,
  output logic [63:5]          write_address,
  output logic [127:0]         write_entry,
  output logic [6:0]           write_vector,
  output logic                 write_irq_enable,
  input  logic [1:0]           write_dequeue,

  output logic                 count_dropped,
  output logic [QUEUE_PAIRS-1:0] cq_flushing
);

  localparam logic [1:0] ACTION_POST = 2'd0;
  localparam logic [1:0] ACTION_PARK = 2'd1;
  localparam logic [1:0] ACTION_DROP = 2'd2;

  localparam int CREDIT_BITS = $clog2(WRITE_QUEUE_DEPTH + 1);

  // Lowest set bit of a queue vector
  function automatic logic [6:0] first_queue(input logic [QUEUE_PAIRS-1:0] vector);
    first_queue = 7'd0;
    for (int queue = QUEUE_PAIRS - 1; queue >= 0; queue--) begin
      if (vector[queue])
        first_queue = 7'(queue);
    end
  endfunction

  // Park lists
  logic [QUEUE_PAIRS-1:0][8:0] park_head;
  logic [QUEUE_PAIRS-1:0][8:0] park_tail;
  logic [QUEUE_PAIRS-1:0]      park_nonempty;
  logic [QUEUE_PAIRS-1:0]      release_flag;
  logic [QUEUE_PAIRS-1:0]      flush_pending;

  // List state padded to 128 queues for reads by a 7-bit CQ number
  // A CQ at or beyond QUEUE_PAIRS then has an empty list and no flush, and its completions are
  // dropped by the queue pointers.
  logic [127:0][8:0] park_head_all;
  logic [127:0][8:0] park_tail_all;
  logic [127:0]      park_nonempty_all;
  logic [127:0]      flush_pending_all;

  assign park_head_all     = (128 * 9)'(park_head);
  assign park_tail_all     = (128 * 9)'(park_tail);
  assign park_nonempty_all = 128'(park_nonempty);
  assign flush_pending_all = 128'(flush_pending);

  // Release engine
  logic         release_busy;
  logic [6:0]   release_cq;
  logic         release_tag_known;
  logic [8:0]   release_tag;
  logic         release_context_asked;
  logic         release_context_have;
  logic         release_data_wait;
  logic         release_data_have;
  logic         release_inflight;
  logic [6:0]   release_sq;
  logic [15:0]  release_cid;
  logic [8:0]   release_link;
  logic         release_link_snooped;
  logic [127:0] release_data;
  logic         release_ready;
  logic         release_fetch_want;
  logic [QUEUE_PAIRS-1:0] release_candidates;
  logic [QUEUE_PAIRS-1:0] release_after_last;
  logic [6:0]   release_last;
  logic [6:0]   release_pick;

  // Flush engine
  logic         flush_active;
  logic [6:0]   flush_cq;
  logic [8:0]   flush_tag;
  logic [8:0]   flush_last;
  logic         flush_read_wait;
  logic         flush_return_valid;
  logic [8:0]   flush_return_tag;
  logic [6:0]   flush_return_sq;
  logic         flush_return_go;
  logic         flush_want;
  logic         flush_start;
  logic [6:0]   flush_pick;

  // Slot of the next cycle
  logic [CREDIT_BITS-1:0] write_credits;
  logic         credit_free;
  logic         grant_release;
  logic         grant_error;
  logic         grant_fetch;
  logic         grant_flush;
  logic         grant_new;
  logic         slot_release;
  logic         slot_error;
  logic         slot_fetch;
  logic         slot_flush;
  logic         slot_new;
  logic         fetch_wait;
  logic         slot_empty;
  logic         grant_enter;

  // Pipeline stages
  logic         stage2_valid;
  logic         stage2_from_context;
  logic         stage2_release;
  logic [8:0]   stage2_tag;
  logic [6:0]   stage2_sq;
  logic [6:0]   stage2_cq;
  logic [15:0]  stage2_cid;
  logic [127:0] stage2_data;

  logic         stage3_valid;
  logic         stage3_release;
  logic [8:0]   stage3_tag;
  logic [6:0]   stage3_sq;
  logic [6:0]   stage3_cq;
  logic [15:0]  stage3_cid;
  logic [127:0] stage3_data;

  logic         stage4_valid;
  logic         stage4_release;
  logic [8:0]   stage4_tag;
  logic [6:0]   stage4_sq;
  logic [6:0]   stage4_cq;
  logic [15:0]  stage4_cid;
  logic [127:0] stage4_data;

  logic         stage5_valid;
  logic         stage5_release;
  logic [8:0]   stage5_tag;
  logic [6:0]   stage5_sq;
  logic [6:0]   stage5_cq;
  logic [15:0]  stage5_cid;
  logic [127:0] stage5_data;
  logic [51:0]  stage5_base;
  logic [7:0]   stage5_vector;

  logic         stage6_valid;
  logic         stage6_release;
  logic [1:0]   stage6_action;
  logic [8:0]   stage6_tag;
  logic [6:0]   stage6_sq;
  logic [6:0]   stage6_cq;
  logic [127:0] stage6_data;

  logic         stage6_flushing;
  logic         stage6_append;
  logic         stage6_pop;
  logic         stage6_drop;
  logic         stage6_free;
  logic         stage6_park_nonempty;
  logic [8:0]   stage6_park_tail;

  // Slot arbitration, decided a cycle ahead from registers
  assign credit_free        = write_credits != '0;
  assign release_ready      = release_busy & release_context_have & release_data_have & ~release_inflight;
  assign release_fetch_want = release_busy & release_tag_known & ~release_context_asked;
  assign flush_want         = flush_active & ~flush_read_wait & ~slot_flush & ~flush_return_valid;

  assign grant_release = credit_free & release_ready;
  assign grant_error   = credit_free & ~grant_release & error_valid & ~slot_error;
  assign grant_fetch   = ~grant_release & ~grant_error & release_fetch_want;
  assign grant_flush   = ~grant_release & ~grant_error & ~grant_fetch & flush_want;
  assign grant_new     = credit_free & ~grant_release & ~grant_error & ~grant_fetch & ~grant_flush;
  assign grant_enter   = grant_release | grant_error | grant_new;
  assign arrival_grant = grant_new;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_release <= 1'b0;
      slot_error   <= 1'b0;
      slot_fetch   <= 1'b0;
      slot_flush   <= 1'b0;
      slot_new     <= 1'b0;
      fetch_wait   <= 1'b0;
    end
    else begin
      slot_release <= grant_release;
      slot_error   <= grant_error;
      slot_fetch   <= grant_fetch;
      slot_flush   <= grant_flush;
      slot_new     <= grant_new;
      fetch_wait   <= slot_fetch;
    end
  end

  assign error_taken        = slot_error;
  assign slot_empty         = slot_new & ~arrival_valid;
  assign context_read_valid = (slot_new & arrival_present) | slot_fetch | slot_flush;
  assign context_read_tag   = slot_fetch ? release_tag : (slot_flush ? flush_tag : arrival_tag);

  // Credits for the AXI write queue, taken at the grant and given back when the entry leaves it
  always_ff @(posedge clk) begin
    if (reset)
      write_credits <= CREDIT_BITS'(WRITE_QUEUE_DEPTH);
    else
      write_credits <= write_credits
                       - CREDIT_BITS'(grant_enter)
                       + CREDIT_BITS'(slot_empty)
                       + CREDIT_BITS'(stage5_valid & (post_result_action != ACTION_POST))
                       + CREDIT_BITS'(write_dequeue);
  end

  // Cycle 1 into cycle 2
  always_ff @(posedge clk) begin
    if (reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= slot_release | slot_error | (slot_new & arrival_valid);
  end

  always_ff @(posedge clk) begin
    stage2_from_context <= slot_new;
    stage2_release      <= slot_release;
    if (slot_release) begin
      stage2_tag  <= release_tag;
      stage2_sq   <= release_sq;
      stage2_cq   <= release_cq;
      stage2_cid  <= release_cid;
      stage2_data <= release_data;
    end
    else if (slot_error) begin
      stage2_tag  <= error_tag;
      stage2_sq   <= error_sq;
      stage2_cq   <= error_cq;
      stage2_cid  <= error_cid;
      stage2_data <= {error_status, 8'd0, error_tag, 96'd0};
    end
    else begin
      stage2_tag  <= arrival_tag;
      stage2_data <= arrival_data;
    end
  end

  // Cycle 2 registers the tag context
  always_ff @(posedge clk) begin
    if (reset)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    stage3_release <= stage2_release;
    stage3_tag     <= stage2_tag;
    stage3_data    <= stage2_data;
    if (stage2_from_context) begin
      stage3_sq  <= context_read_data[6:0];
      stage3_cq  <= context_read_data[13:7];
      stage3_cid <= context_read_data[29:14];
    end
    else begin
      stage3_sq  <= stage2_sq;
      stage3_cq  <= stage2_cq;
      stage3_cid <= stage2_cid;
    end
  end

  // Cycle 3 asks the queue pointers and reads the CQ base word
  assign post_request_valid    = stage3_valid;
  assign post_request_cq       = stage3_cq;
  assign post_request_sq       = stage3_sq;
  assign post_request_release  = stage3_release;
  assign context_cq_read_valid = stage3_valid;
  assign context_cq_read_queue = stage3_cq;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end
    else begin
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_release <= stage3_release;
    stage4_tag     <= stage3_tag;
    stage4_sq      <= stage3_sq;
    stage4_cq      <= stage3_cq;
    stage4_cid     <= stage3_cid;
    stage4_data    <= stage3_data;

    stage5_release <= stage4_release;
    stage5_tag     <= stage4_tag;
    stage5_sq      <= stage4_sq;
    stage5_cq      <= stage4_cq;
    stage5_cid     <= stage4_cid;
    stage5_data    <= stage4_data;
    stage5_base    <= context_cq_word[63:12];
    stage5_vector  <= context_cq_word[7:0];
  end

  // Cycle 5 builds the entry and its address
  assign write_valid      = stage5_valid & (post_result_action == ACTION_POST);
  assign write_cq         = stage5_cq;
  assign write_slot       = post_result_slot;
  assign write_address    = {stage5_base + 52'(post_result_slot[11:8]), post_result_slot[7:1]};
  assign write_entry      = {stage5_data[127:113], post_result_phase, stage5_cid,
                             9'd0, stage5_sq, 4'd0, post_result_sq_head,
                             stage5_data[63:0]};
  assign write_vector     = stage5_vector[6:0];
  assign write_irq_enable = stage5_vector[7];

  always_ff @(posedge clk) begin
    if (reset)
      stage6_valid <= 1'b0;
    else
      stage6_valid <= stage5_valid;
  end

  always_ff @(posedge clk) begin
    stage6_release <= stage5_release;
    stage6_action  <= post_result_action;
    stage6_tag     <= stage5_tag;
    stage6_sq      <= stage5_sq;
    stage6_cq      <= stage5_cq;
    stage6_data    <= stage5_data;
  end

  // Cycle 6: park, pop or free. A park to a CQ that is being flushed is dropped instead.
  assign stage6_flushing      = flush_pending_all[stage6_cq]
                                | (flush_active & (flush_cq == stage6_cq));
  assign stage6_park_nonempty = park_nonempty_all[stage6_cq];
  assign stage6_park_tail     = park_tail_all[stage6_cq];
  assign stage6_append        = stage6_valid & ~stage6_release & (stage6_action == ACTION_PARK)
                                & ~stage6_flushing;
  assign stage6_pop           = stage6_valid & stage6_release & (stage6_action != ACTION_PARK);
  assign stage6_drop          = stage6_valid
                                & ((stage6_action == ACTION_DROP)
                                   | (~stage6_release & (stage6_action == ACTION_PARK) & stage6_flushing));
  assign stage6_free          = stage6_drop | (stage6_valid & (stage6_action == ACTION_POST));

  assign park_write_valid = stage6_append;
  assign park_write_tag   = stage6_tag;
  assign park_write_data  = stage6_data;
  assign link_write_valid = stage6_append & stage6_park_nonempty;
  assign link_write_tag   = stage6_park_tail;
  assign link_write_next  = stage6_tag;

  // Tag returns: lane 0 posting and flush, lane 1 discarded entries
  assign flush_return_go     = flush_return_valid & ~stage6_free;
  assign free_valid          = stage6_free | flush_return_go;
  assign free_tag            = stage6_free ? stage6_tag : flush_return_tag;
  assign tag_return_valid[0] = free_valid;
  assign tag_return_sq[0]    = stage6_free ? stage6_sq : flush_return_sq;
  assign tag_return_valid[1] = discard_valid;
  assign tag_return_sq[1]    = discard_sq;
  assign count_dropped       = stage6_drop | flush_return_go;

  // Release engine
  assign release_candidates = release_flag & park_nonempty & ~flush_pending;
  assign release_read_valid = release_busy & release_tag_known & ~release_data_wait & ~release_data_have;
  assign release_read_tag   = release_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_busy          <= 1'b0;
      release_tag_known     <= 1'b0;
      release_context_asked <= 1'b0;
      release_context_have  <= 1'b0;
      release_data_wait     <= 1'b0;
      release_data_have     <= 1'b0;
      release_inflight      <= 1'b0;
    end
    else if (!release_busy) begin
      release_busy          <= release_candidates != '0;
      release_tag_known     <= 1'b0;
      release_context_asked <= 1'b0;
      release_context_have  <= 1'b0;
      release_data_wait     <= 1'b0;
      release_data_have     <= 1'b0;
      release_inflight      <= 1'b0;
    end
    else begin
      release_tag_known     <= 1'b1;
      release_context_asked <= release_context_asked | grant_fetch;
      release_context_have  <= release_context_have | fetch_wait;
      release_data_wait     <= release_read_valid & release_read_grant;
      release_data_have     <= release_data_have | release_data_wait;
      release_inflight      <= release_inflight | grant_release;
      if (stage6_valid && stage6_release)
        release_busy <= 1'b0;
    end
  end

  // Release order
  // The search starts after the CQ served last, so that a CQ whose releases keep posting can't
  // hold back the releases of the others.
  assign release_after_last[0] = 1'b0;

  for (genvar queue = 1; queue < QUEUE_PAIRS; queue++) begin : g_release_after
    assign release_after_last[queue] = 7'(queue) > release_last;
  end

  assign release_pick = (release_candidates & release_after_last) != '0
                        ? first_queue(release_candidates & release_after_last)
                        : first_queue(release_candidates);

  always_ff @(posedge clk) begin
    if (reset)
      release_last <= 7'd0;
    else if (!release_busy && release_candidates != '0)
      release_last <= release_pick;
  end

  always_ff @(posedge clk) begin
    if (!release_busy)
      release_cq <= release_pick;
    if (release_busy && !release_tag_known)
      release_tag <= park_head_all[release_cq];
    if (fetch_wait) begin
      release_sq  <= context_read_data[6:0];
      release_cid <= context_read_data[29:14];
    end
    if (release_data_wait)
      release_data <= release_read_data;
  end

  // A link written behind the head after its context was read must not be lost
  always_ff @(posedge clk) begin
    if (!release_tag_known)
      release_link_snooped <= 1'b0;
    else if (link_write_valid && link_write_tag == release_tag)
      release_link_snooped <= 1'b1;

    if (release_tag_known && link_write_valid && link_write_tag == release_tag)
      release_link <= link_write_next;
    else if (fetch_wait && !release_link_snooped)
      release_link <= context_read_data[38:30];
  end

  // Flush engine, one tag every two cycles
  assign flush_pick  = first_queue(flush_pending);
  assign flush_start = ~flush_active & (flush_pending != '0)
                       & ~(release_busy & (release_cq == flush_pick))
                       & ~(stage6_valid & (stage6_cq == flush_pick));

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_active       <= 1'b0;
      flush_read_wait    <= 1'b0;
      flush_return_valid <= 1'b0;
    end
    else begin
      flush_read_wait    <= slot_flush;
      flush_return_valid <= (flush_return_valid & ~flush_return_go) | flush_read_wait;
      if (flush_start)
        flush_active <= park_nonempty_all[flush_pick];
      else if (flush_read_wait && flush_tag == flush_last)
        flush_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_start) begin
      flush_cq   <= flush_pick;
      flush_tag  <= park_head_all[flush_pick];
      flush_last <= park_tail_all[flush_pick];
    end
    else if (flush_read_wait) begin
      flush_tag <= context_read_data[38:30];
    end
    if (flush_read_wait) begin
      flush_return_tag <= flush_tag;
      flush_return_sq  <= context_read_data[6:0];
    end
  end

  // Per-CQ list state
  // A CQ number at or beyond QUEUE_PAIRS matches no queue here, so it writes nothing.
  for (genvar queue = 0; queue < QUEUE_PAIRS; queue++) begin : g_list
    logic stage6_here;
    logic release_here;
    logic flush_here;

    assign stage6_here  = stage6_cq == 7'(queue);
    assign release_here = release_cq == 7'(queue);
    assign flush_here   = flush_pick == 7'(queue);

    always_ff @(posedge clk) begin
      if (reset) begin
        park_nonempty[queue] <= 1'b0;
        release_flag[queue]  <= 1'b0;
        flush_pending[queue] <= 1'b0;
      end
      else begin
        if (stage6_append && stage6_here)
          park_nonempty[queue] <= 1'b1;
        if (stage6_pop && release_tag == stage6_park_tail && stage6_here)
          park_nonempty[queue] <= 1'b0;
        if (flush_start && flush_here)
          park_nonempty[queue] <= 1'b0;

        if (grant_release && release_here)
          release_flag[queue] <= 1'b0;
        if (stage6_valid && stage6_release && stage6_action == ACTION_POST && stage6_here)
          release_flag[queue] <= 1'b1;
        if (flush_start && flush_here)
          release_flag[queue] <= 1'b0;
        if (cq_head_event_valid && cq_head_event_cq == 7'(queue))
          release_flag[queue] <= 1'b1;

        if (flush_start && flush_here)
          flush_pending[queue] <= 1'b0;
        if (cq_flush_valid && cq_flush_cq == 7'(queue))
          flush_pending[queue] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (stage6_append && stage6_here) begin
        park_tail[queue] <= stage6_tag;
        if (!stage6_park_nonempty)
          park_head[queue] <= stage6_tag;
      end
      if (stage6_pop && stage6_here)
        park_head[queue] <= release_link;
    end
  end

  // CQs whose park list is still being emptied
  for (genvar queue = 0; queue < QUEUE_PAIRS; queue++) begin : g_flushing
    assign cq_flushing[queue] = flush_pending[queue] | (flush_active & (flush_cq == 7'(queue)));
  end

  // Rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (post_result_valid == stage5_valid)
        else $error("posting result out of step with the request");
      assert (!(stage6_pop && (stage6_tag != release_tag || stage6_cq != release_cq)))
        else $error("released completion is not the head of its list");
      assert (!(stage6_pop && !park_nonempty_all[stage6_cq]))
        else $error("pop from an empty park list");
      assert (!(stage6_valid && 32'(stage6_cq) >= QUEUE_PAIRS && stage6_action != ACTION_DROP))
        else $error("completion for a CQ beyond QUEUE_PAIRS not dropped");
      assert (write_credits <= CREDIT_BITS'(WRITE_QUEUE_DEPTH))
        else $error("AXI write credits above the queue depth");
      assert (!(flush_return_valid && flush_read_wait && !flush_return_go))
        else $error("flush return overwritten");
    end
  end

endmodule
