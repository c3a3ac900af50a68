// Submission fetch: sizes each granted burst, reserves its tags and buffer space, issues the read
// and pairs the returning beats into entries. The burst is sized from registers in the cycle after
// the grant and applied in the next one, when the fetch pointer moves and the descriptor and the
// read address are queued. A descriptor FIFO as deep as the buffer tracks every outstanding burst
// for the R side and, through a second read pointer, tells the buffer the SQ and CQ of each entry.
module nqe_fetch #(
  parameter int QUEUE_PAIRS = 128
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         core_ready,

  input  logic                         grant_valid,
  input  logic [6:0]                   grant_queue,
  output logic                         grant_done_valid,
  output logic [6:0]                   grant_done_queue,
  output logic                         search_enable,
  output logic [9:0]                   free_tags,
  output logic [7:0]                   buffer_free,
  output logic [7:0]                   grant_entries,
  input  logic                         grant_coming,
  input  logic                         grant_coming_io,

  input  logic [QUEUE_PAIRS-1:0]       sq_active,
  input  logic [QUEUE_PAIRS-1:0][11:0] sq_tail,
  input  logic [QUEUE_PAIRS-1:0][11:0] sq_fetch_pointer,
  input  logic [QUEUE_PAIRS-1:0][11:0] sq_last_slot,
  input  logic [QUEUE_PAIRS-1:0][9:0]  sq_tags_held,
  input  logic [9:0]                   tag_limit,
  input  logic [1:0]                   tag_return_valid,

  output logic                         context_sq_read_valid,
  output logic [6:0]                   context_sq_read_queue,
  input  logic [63:0]                  context_sq_base,
  input  logic [63:0]                  context_sq_attributes,

  output logic                         fetch_advance_valid,
  output logic [6:0]                   fetch_advance_queue,
  output logic [11:0]                  fetch_advance_pointer,
  output logic [3:0]                   fetch_advance_count,
  output logic                         head_advance_valid,
  output logic [6:0]                   head_advance_queue,
  output logic [3:0]                   head_advance_count,
  output logic                         sq_fault_valid,
  output logic [6:0]                   sq_fault_queue,
  output logic                         read_error,

  output logic                         m_axi_arvalid,
  input  logic                         m_axi_arready,
  output logic [63:0]                  m_axi_araddr,
  output logic [7:0]                   m_axi_arlen,
  input  logic                         m_axi_rvalid,
  output logic                         m_axi_rready,
  input  logic [255:0]                 m_axi_rdata,
  input  logic [1:0]                   m_axi_rresp,
  input  logic                         m_axi_rlast,

  output logic                         assemble_valid,
  output logic [511:0]                 assemble_data,
  output logic [6:0]                   oldest_sq,
  output logic [6:0]                   oldest_cq,
  input  logic                         entry_taken
);

  localparam int AR_SLOTS = 3;

  // Values capped at eight, as thermometer codes, so that the minimum is a bitwise AND
  function automatic logic [7:0] above(input logic [12:0] value, input logic [12:0] offset);
    logic [7:0] result;
    for (int step = 0; step < 8; step++) begin
      result[step] = value > offset + 13'(step);
    end
    return result;
  endfunction

  function automatic logic [3:0] count_of(input logic [7:0] thermometer);
    logic [3:0] result;
    result[3] = thermometer[7];
    result[2] = thermometer[3] & ~thermometer[7];
    result[1] = (thermometer[1] & ~thermometer[3]) | (thermometer[5] & ~thermometer[7]);
    result[0] = (thermometer[0] & ~thermometer[1]) | (thermometer[2] & ~thermometer[3])
                | (thermometer[4] & ~thermometer[5]) | (thermometer[6] & ~thermometer[7]);
    return result;
  endfunction

  logic ready_local;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_local  <= 1'b0;
      m_axi_rready <= 1'b0;
    end
    else begin
      ready_local  <= core_ready;
      m_axi_rready <= core_ready;
    end
  end

  // Queue state padded to 128 queues, so that a queue number at or beyond QUEUE_PAIRS reads as a
  // disabled, empty queue instead of an undefined value
  logic [127:0]       sq_active_all;
  logic [127:0][11:0] sq_tail_all;
  logic [127:0][11:0] sq_fetch_pointer_all;
  logic [127:0][11:0] sq_last_slot_all;
  logic [127:0][9:0]  sq_tags_held_all;

  assign sq_active_all        = 128'(sq_active);
  assign sq_tail_all          = (128 * 12)'(sq_tail);
  assign sq_fetch_pointer_all = (128 * 12)'(sq_fetch_pointer);
  assign sq_last_slot_all     = (128 * 12)'(sq_last_slot);
  assign sq_tags_held_all     = (128 * 10)'(sq_tags_held);

  // Grant: read the queue's pointers and its context words
  logic        size_valid;
  logic [6:0]  size_queue;
  logic [11:0] size_tail;
  logic [11:0] size_fetch;
  logic [11:0] size_last;
  logic [9:0]  size_held;

  assign context_sq_read_valid = grant_valid;
  assign context_sq_read_queue = grant_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      size_valid <= 1'b0;
    end
    else begin
      size_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    size_queue <= grant_queue;
    size_tail  <= sq_tail_all[grant_queue];
    size_fetch <= sq_fetch_pointer_all[grant_queue];
    size_last  <= sq_last_slot_all[grant_queue];
    size_held  <= sq_tags_held_all[grant_queue];
  end

  // Burst size
  logic [12:0] queue_size;
  logic [12:0] to_end;
  logic [12:0] queue_room;
  logic [12:0] to_page;
  logic [12:0] limit_room;
  logic [12:0] tag_reserve;
  logic [7:0]  burst_thermometer;
  logic [3:0]  burst_count;

  assign queue_size  = {1'b0, size_last} + 13'd1;
  assign to_end      = queue_size - {1'b0, size_fetch};
  assign queue_room  = (size_tail >= size_fetch) ? {1'b0, size_tail - size_fetch} : to_end;
  assign to_page     = 13'd64 - {7'd0, size_fetch[5:0]};
  assign limit_room  = (tag_limit > size_held) ? {3'd0, tag_limit - size_held} : 13'd0;
  assign tag_reserve = (size_queue == 7'd0) ? 13'd0 : 13'd16;

  // Room left for a grant on its way, which the arbiter judged with this one counted as one entry:
  // one buffer entry, and the tag it needs above the admin reserve where it is an I/O SQ's
  logic [12:0] buffer_keep;
  logic [12:0] tag_keep;

  assign buffer_keep = {12'd0, grant_coming};
  assign tag_keep    = grant_coming_io ? 13'd17 : tag_reserve;

  assign burst_thermometer = above(queue_room, 13'd0) & above(to_page, 13'd0)
                             & above(limit_room, 13'd0) & above({3'd0, free_tags}, tag_keep)
                             & above({5'd0, buffer_free}, buffer_keep);
  assign burst_count       = count_of(burst_thermometer);

  logic        apply_valid;
  logic [6:0]  apply_queue;
  logic [11:0] apply_fetch;
  logic [12:0] apply_size;
  logic [3:0]  apply_count;
  logic [7:0]  apply_thermometer;
  logic [51:0] apply_base;
  logic [6:0]  apply_cq;

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid <= 1'b0;
    end
    else begin
      apply_valid <= size_valid;
    end
  end

  always_ff @(posedge clk) begin
    apply_queue       <= size_queue;
    apply_fetch       <= size_fetch;
    apply_size        <= queue_size;
    apply_count       <= burst_count;
    apply_thermometer <= burst_thermometer;
    apply_base        <= context_sq_base[63:12];
    apply_cq          <= context_sq_attributes[6:0];
  end

  // Apply: move the fetch pointer, reserve, queue the descriptor and the read
  // A burst of an SQ that was disabled or faulted since the grant is dropped here, so no
  // reservation is taken for it. So is a burst that sizing found no entry for, which the
  // arbiter's room rule leaves only to a TAG_LIMIT lowered or a tail doorbell moved back since
  // the grant. The arbiter has counted each of these grants as the queue's and class's turn.
  logic        apply_ok;
  logic [12:0] fetch_sum;
  logic [63:0] apply_address;

  assign apply_ok  = apply_valid && apply_count != 4'd0 && sq_active_all[apply_queue]
                     && !(sq_fault_valid && sq_fault_queue == apply_queue);
  assign fetch_sum = {1'b0, apply_fetch} + {9'd0, apply_count};

  // Entries of the grant in the sizing or apply stage, whose reservation the free counts do not
  // hold yet; grants are two cycles apart, so at most one of the two stages holds one
  assign grant_entries = (burst_thermometer & {8{size_valid}})
                         | (apply_thermometer & {8{apply_valid}});

  assign fetch_advance_valid   = apply_ok;
  assign fetch_advance_queue   = apply_queue;
  // A burst stops at the end of the queue (to_end), so the sum reaches the size at most.
  assign fetch_advance_pointer = (fetch_sum == apply_size) ? 12'd0 : fetch_sum[11:0];
  assign fetch_advance_count   = apply_count;
  assign grant_done_valid      = apply_valid;
  assign grant_done_queue      = apply_queue;

  assign apply_address = {apply_base + {46'd0, apply_fetch[11:6]}, apply_fetch[5:0], 6'd0};

  // Tag and buffer reservations
  logic [9:0] reserved;

  assign reserved = apply_ok ? {6'd0, apply_count} : 10'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_tags   <= 10'd512;
      buffer_free <= 8'd128;
    end
    else begin
      free_tags   <= free_tags - reserved + 10'(tag_return_valid[0]) + 10'(tag_return_valid[1]);
      buffer_free <= buffer_free - reserved[7:0] + 8'(entry_taken);
    end
  end

  // Read address queue
  // The head entry drives the AR port. Grants are held back while the queue and the grants in
  // flight could fill it. Each slot's next value is prepared for both outcomes of the handshake,
  // so m_axi_arready only makes the last choice.
  logic [AR_SLOTS-1:0]       address_valid;
  logic [AR_SLOTS-1:0][63:0] address_queue;
  logic [AR_SLOTS-1:0][2:0]  length_queue;
  logic [AR_SLOTS-1:0]       valid_next;
  logic [AR_SLOTS-1:0][63:0] address_next;
  logic [AR_SLOTS-1:0][2:0]  length_next;
  logic [1:0]                address_count;
  logic                      address_pop;
  logic [2:0]                address_reserved;
  logic [2:0]                apply_length;

  assign address_pop  = address_valid[0] & m_axi_arready;
  assign apply_length = 3'(apply_count - 4'd1);

  for (genvar slot = 0; slot < AR_SLOTS; slot++) begin : g_address_slot
    logic        apply_here;
    logic        apply_behind;
    logic        behind_valid;
    logic [63:0] behind_address;
    logic [2:0]  behind_length;

    assign apply_here   = apply_ok && address_count == 2'(slot);
    assign apply_behind = apply_ok && address_count == 2'(slot + 1);

    if (slot == AR_SLOTS - 1) begin : g_last
      assign behind_valid   = 1'b0;
      assign behind_address = apply_address;
      assign behind_length  = apply_length;
    end
    else begin : g_inner
      assign behind_valid   = address_valid[slot + 1];
      assign behind_address = apply_behind ? apply_address : address_queue[slot + 1];
      assign behind_length  = apply_behind ? apply_length : length_queue[slot + 1];
    end

    always_comb begin
      if (address_pop) begin
        valid_next[slot]   = behind_valid | apply_behind;
        address_next[slot] = behind_address;
        length_next[slot]  = behind_length;
      end
      else begin
        valid_next[slot]   = address_valid[slot] | apply_here;
        address_next[slot] = apply_here ? apply_address : address_queue[slot];
        length_next[slot]  = apply_here ? apply_length : length_queue[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid    <= '0;
      m_axi_arvalid    <= 1'b0;
      address_count    <= '0;
      address_reserved <= '0;
    end
    else begin
      address_valid    <= valid_next;
      m_axi_arvalid    <= valid_next[0];
      address_count    <= address_count - 2'(address_pop) + 2'(apply_ok);
      address_reserved <= address_reserved + 3'(grant_valid) - 3'(address_pop)
                          - 3'(apply_valid && !apply_ok);
    end
  end

  // The AR port registers load with slot 0, which is their internal copy
  logic [2:0] port_length;

  always_ff @(posedge clk) begin
    address_queue <= address_next;
    length_queue  <= length_next;
    m_axi_araddr  <= address_next[0];
    port_length   <= length_next[0];
  end

  assign search_enable = ready_local && (address_reserved + 3'(grant_valid) < 3'(AR_SLOTS));
  assign m_axi_arlen   = {4'd0, port_length, 1'b1};

  // Descriptor FIFO
  // Each entry is written on its own gated clock, which the linter takes for several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0][6:0] descriptor_sq;
  logic [127:0][6:0] descriptor_cq;
  logic [127:0][2:0] descriptor_length;
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]        descriptor_write;
  logic [7:0]        descriptor_read;
  logic [7:0]        descriptor_out;
  logic [127:0]      descriptor_clock;

  // One clock gate per entry
  // apply_ok takes the 128-way select of sq_active, which makes this the deepest gate enable of the
  // unit. It is left as it is because the write multiplexers it replaces sat on the same path.
  for (genvar entry = 0; entry < 128; entry++) begin : g_descriptor_entry
    nqe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (apply_ok && descriptor_write[6:0] == 7'(entry)),
      .test_enable (scan_en),
      .gated_clock (descriptor_clock[entry])
    );

    always_ff @(posedge descriptor_clock[entry]) begin
      descriptor_sq[entry]     <= apply_queue;
      descriptor_cq[entry]     <= apply_cq;
      descriptor_length[entry] <= 3'(apply_count - 4'd1);
    end
  end

  // R port register
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_error;
  logic         beat_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= m_axi_rvalid & m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data  <= m_axi_rdata;
    beat_error <= m_axi_rresp != 2'b00;
    beat_last  <= m_axi_rlast;
  end

  // Current burst
  logic         current_valid;
  logic [6:0]   current_sq;
  logic [2:0]   current_length;
  logic [3:0]   beat_index;
  logic         current_error;
  logic         burst_end;
  logic         descriptor_waiting;
  logic         load_current;
  logic         load_first_beat;
  logic         current_clock;
  logic [15:0]  first_beat_clock;
  /* verilator lint_off MULTIDRIVEN */
  logic [255:0] first_beat;
  /* verilator lint_on MULTIDRIVEN */

  assign burst_end          = beat_valid && beat_index == {current_length, 1'b1};
  assign descriptor_waiting = descriptor_read != descriptor_write;
  assign load_current       = (!current_valid || burst_end) && descriptor_waiting;
  assign load_first_beat    = beat_valid && !beat_index[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid      <= 1'b0;
      beat_index         <= '0;
      current_error      <= 1'b0;
      descriptor_write   <= '0;
      descriptor_read    <= '0;
      head_advance_valid <= 1'b0;
      read_error         <= 1'b0;
    end
    else begin
      if (apply_ok) begin
        descriptor_write <= descriptor_write + 8'd1;
      end
      if (load_current) begin
        current_valid   <= 1'b1;
        descriptor_read <= descriptor_read + 8'd1;
      end
      else if (burst_end) begin
        current_valid <= 1'b0;
      end
      if (beat_valid) begin
        beat_index    <= burst_end ? 4'd0 : beat_index + 4'd1;
        current_error <= !burst_end && (current_error || beat_error);
      end
      head_advance_valid <= burst_end && !current_error && !beat_error;
      read_error         <= sq_fault_valid;
    end
  end

  // Burst loaded from the descriptor FIFO
  nqe_clock_gate u_current_clock_gate (
    .clk         (clk),
    .enable      (load_current),
    .test_enable (scan_en),
    .gated_clock (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_sq     <= descriptor_sq[descriptor_read[6:0]];
    current_length <= descriptor_length[descriptor_read[6:0]];
  end

  // First beat of the entry, 16 bits a gate
  // An ICGx2 keeps about 16 clock pins within the tree's 60 ps slew at the slow corner.
  for (genvar group = 0; group < 16; group++) begin : g_first_beat
    nqe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load_first_beat),
      .test_enable (scan_en),
      .gated_clock (first_beat_clock[group])
    );

    always_ff @(posedge first_beat_clock[group]) begin
      first_beat[group * 16 +: 16] <= beat_data[group * 16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    head_advance_queue <= current_sq;
    head_advance_count <= {1'b0, current_length} + 4'd1;
  end

  // Entry assembly and read errors
  assign assemble_valid = beat_valid & beat_index[0];
  assign assemble_data  = {beat_data, first_beat};
  assign sq_fault_valid = beat_valid & beat_error & ~current_error;
  assign sq_fault_queue = current_sq;

  // Buffer side of the descriptors
  logic [2:0] out_index;

  assign oldest_sq = descriptor_sq[descriptor_out[6:0]];
  assign oldest_cq = descriptor_cq[descriptor_out[6:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_out <= '0;
      out_index      <= '0;
    end
    else if (entry_taken) begin
      if (out_index == descriptor_length[descriptor_out[6:0]]) begin
        descriptor_out <= descriptor_out + 8'd1;
        out_index      <= '0;
      end
      else begin
        out_index <= out_index + 3'd1;
      end
    end
  end

  // Design rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      burst_within_page: assert (!apply_ok || ({1'b0, apply_fetch[5:0]} + {3'd0, apply_count} <= 7'd64));
      burst_at_most_eight: assert (!apply_ok || (apply_count <= 4'd8));
      fetch_within_queue: assert (!apply_ok || (fetch_sum <= apply_size));
      grant_has_room: assert (!size_valid || ({5'd0, buffer_free} > buffer_keep
                                              && {3'd0, free_tags} > tag_keep));
      grants_apart: assert (!(size_valid && apply_valid));
      descriptors_bounded: assert (8'(descriptor_write - descriptor_out) <= 8'd128);
      tags_bounded: assert (free_tags <= 10'd512);
      buffer_bounded: assert (buffer_free <= 8'd128);
      beat_has_burst: assert (!beat_valid || (current_valid));
      last_beat_matches: assert (!beat_valid || (beat_last == burst_end));
      read_slot_available: assert (!apply_ok || (address_count < 2'(AR_SLOTS) || address_pop));
    end
  end

endmodule
