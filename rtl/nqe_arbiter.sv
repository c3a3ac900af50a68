// SQ arbiter: admin first, then urgent, then weighted round-robin over high, medium and low.
// Eligibility is registered every cycle. A search takes two cycles, so one grant is made at most
// every two cycles: the first picks the class and registers its request vector, the second finds
// the next queue after the class's round-robin pointer. A granted queue stays masked until fetch
// has moved its fetch pointer or dropped the grant. Buffer and tag room are judged with the
// entries of the grant in fetch's sizing or apply stage counted as sized, and one entry for a grant
// in the search or grant stage, whose size is not known yet. Fetch sizes such a grant to leave one
// entry for each grant that counted it so. So every grant is sized to at least one entry, and a
// turn is spent on a burst that fetches nothing only where the SQ is disabled or faulted, or a
// doorbell or TAG_LIMIT write takes its room back, after the grant.
module nqe_arbiter #(
  parameter int QUEUE_PAIRS = 128
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         search_enable,

  input  logic [QUEUE_PAIRS-1:0]       sq_active,
  input  logic [QUEUE_PAIRS-1:0][11:0] sq_tail,
  input  logic [QUEUE_PAIRS-1:0][11:0] sq_fetch_pointer,
  input  logic [QUEUE_PAIRS-1:0][1:0]  sq_class,
  input  logic [QUEUE_PAIRS-1:0][9:0]  sq_tags_held,
  input  logic [9:0]                   tag_limit,
  input  logic [9:0]                   free_tags,
  input  logic [7:0]                   buffer_free,
  input  logic [7:0]                   grant_entries,
  input  logic [7:0]                   arb_weight_high,
  input  logic [7:0]                   arb_weight_medium,
  input  logic [7:0]                   arb_weight_low,

  input  logic                         grant_done_valid,
  input  logic [6:0]                   grant_done_queue,

  output logic                         grant_valid,
  output logic [6:0]                   grant_queue,
  output logic                         grant_coming,
  output logic                         grant_coming_io
);

  // Classes as searched; the SQ_CONFIG class field maps 0 to 3 onto urgent to low
  localparam int CLASS_URGENT = 0;
  localparam int CLASS_HIGH   = 1;
  localparam int CLASS_MEDIUM = 2;
  localparam int CLASS_LOW    = 3;
  localparam int CLASS_ADMIN  = 4;

  // Lowest set bit, as a tree so that its depth is seven muxes
  function automatic logic [7:0] first_set(input logic [127:0] request);
    logic [127:0]      found;
    logic [127:0][6:0] index;
    found = request;
    for (int node = 0; node < 128; node++) begin
      index[node] = 7'(node);
    end
    for (int span = 1; span < 128; span = span * 2) begin
      for (int node = 0; node < 128; node = node + 2 * span) begin
        if (!found[node]) begin
          found[node] = found[node + span];
          index[node] = index[node + span];
        end
      end
    end
    return {found[0], index[0]};
  endfunction

  function automatic logic [1:0] next_weighted(input logic [1:0] class_number);
    return (class_number == 2'(CLASS_LOW)) ? 2'(CLASS_HIGH) : class_number + 2'd1;
  endfunction

  // Eligibility
  logic                   search_valid;
  logic [QUEUE_PAIRS-1:0] mask;
  logic [QUEUE_PAIRS-1:0] eligible;
  logic [3:0][127:0]      class_request;
  logic                   buffer_room;
  logic                   admin_tag_room;
  logic                   other_tag_room;

  // Free count above an offset plus the entries of a thermometer code: free > offset + entries
  function automatic logic room_above(input logic [9:0] free, input logic [4:0] offset,
                                      input logic [7:0] entries);
    logic result;
    result = free > {5'd0, offset};
    for (int step = 0; step < 8; step++) begin
      result = result & (!entries[step] | (free > {5'd0, offset} + 10'(step + 1)));
    end
    return result;
  endfunction

  // Room. An eligibility of this cycle becomes a grant three cycles on, which fetch sizes in the
  // cycle after from its free counts of that cycle. Those counts lack the reservations of the
  // grants in the search, grant, sizing and apply stages now. Grants are two cycles apart, so
  // these are at most two: one in search or grant, counted as one entry, and one in sizing or
  // apply, counted by its size (grant_entries). When fetch sizes the first of them, it leaves one
  // entry for a grant whose class choice or search is then under way (grant_coming), and 17 tags
  // where that grant is an I/O SQ's (grant_coming_io). Returns only add room, and a queue's own
  // tags held move only by its own grants, which the mask keeps out until they are applied. So a
  // grant made here finds a free buffer entry and a tag above the admin reserve (any tag for the
  // admin queue) when it is sized.
  logic       grant_pending;
  logic [4:0] pending_offset;

  assign grant_pending   = search_valid | grant_valid;
  assign pending_offset  = {4'd0, grant_pending};
  assign buffer_room     = room_above({2'd0, buffer_free}, pending_offset, grant_entries);
  assign admin_tag_room  = room_above(free_tags, pending_offset, grant_entries);
  assign other_tag_room  = room_above(free_tags, pending_offset + 5'd16, grant_entries);

  for (genvar queue = 0; queue < QUEUE_PAIRS; queue++) begin : g_eligible
    logic tag_room;

    if (queue == 0) begin : g_admin
      assign tag_room = admin_tag_room;
    end
    else begin : g_other
      assign tag_room = other_tag_room;
    end

    assign eligible[queue] = sq_active[queue] & ~mask[queue] & buffer_room & tag_room
                             & (sq_tail[queue] != sq_fetch_pointer[queue])
                             & (sq_tags_held[queue] < tag_limit);
  end

  for (genvar class_number = 0; class_number < 4; class_number++) begin : g_class
    for (genvar queue = 0; queue < 128; queue++) begin : g_queue
      if (queue == 0 || queue >= QUEUE_PAIRS) begin : g_none
        assign class_request[class_number][queue] = 1'b0;
      end
      else begin : g_member
        assign class_request[class_number][queue] = eligible[queue]
                                                    & (sq_class[queue] == 2'(class_number));
      end
    end
  end

  logic [3:0][127:0] request_registered;
  logic [3:0]        class_any;
  logic              admin_any;

  // The class of a search that finds a queue is taken as requesting in the next choice, as that
  // queue is not yet masked, whatever the room. If no other queue of the class is eligible, the
  // search after it finds that queue masked and passes. So while a grant of the admin SQ or the
  // urgent class is in flight, at most one grant of another class is made, unless a full read
  // address queue holds that search back.
  logic search_found;
  logic [2:0] search_class;

  always_ff @(posedge clk) begin
    if (reset) begin
      class_any <= '0;
      admin_any <= 1'b0;
    end
    else begin
      for (int class_number = 0; class_number < 4; class_number++) begin
        class_any[class_number] <= |class_request[class_number]
                                   || (search_found && search_class == 3'(class_number));
      end
      admin_any <= eligible[0] || (search_found && search_class == 3'(CLASS_ADMIN));
    end
  end

  always_ff @(posedge clk) begin
    request_registered <= class_request;
  end

  // Class choice
  logic [1:0]        weighted_class;
  logic [7:0]        weighted_count;
  logic [1:0]        weighted_second;
  logic [1:0]        weighted_third;
  logic              choice_found;
  logic [2:0]        choice;
  logic [3:0][6:0]   round_robin;
  logic [7:0]        weight_of_class [4];

  assign weight_of_class[CLASS_URGENT] = 8'd0;
  assign weight_of_class[CLASS_HIGH]   = arb_weight_high;
  assign weight_of_class[CLASS_MEDIUM] = arb_weight_medium;
  assign weight_of_class[CLASS_LOW]    = arb_weight_low;

  assign weighted_second = next_weighted(weighted_class);
  assign weighted_third  = next_weighted(weighted_second);

  always_comb begin
    choice_found = 1'b1;
    if (admin_any) begin
      choice = 3'(CLASS_ADMIN);
    end
    else if (class_any[CLASS_URGENT]) begin
      choice = 3'(CLASS_URGENT);
    end
    else if (class_any[weighted_class]) begin
      choice = {1'b0, weighted_class};
    end
    else if (class_any[weighted_second]) begin
      choice = {1'b0, weighted_second};
    end
    else if (class_any[weighted_third]) begin
      choice = {1'b0, weighted_third};
    end
    else begin
      choice       = 3'(CLASS_ADMIN);
      choice_found = 1'b0;
    end
  end

  logic [127:0] search_request;
  logic [6:0]   search_pointer;
  logic         search_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
    end
    else begin
      search_valid <= !search_valid && search_enable && choice_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!search_valid) begin
      search_class   <= choice;
      search_pointer <= round_robin[choice[1:0]];
      if (choice == 3'(CLASS_ADMIN)) begin
        search_request <= 128'd1;
        search_any     <= !mask[0];
      end
      else begin
        search_request <= request_registered[choice[1:0]];
        search_any     <= |(request_registered[choice[1:0]] & ~128'(mask));
      end
    end
  end

  // A grant on its way, for fetch to size the grant of two searches before: a search under way that
  // will find a queue, or a class chosen for a search in the next cycle. The search masks its
  // request vector again, but no search sets a mask bit between the cycle that loads the vector
  // and the search, so search_any, taken with the mask of the loading cycle, says whether it finds
  // a queue. A class chosen while fetch sizes a grant finds one: no search was made in the cycle
  // before, so its request vector was registered after the last grant was masked.
  assign grant_coming    = search_valid ? search_any : (search_enable && choice_found);
  assign grant_coming_io = search_valid ? (search_any && search_class != 3'(CLASS_ADMIN))
                                        : (search_enable && choice_found
                                           && choice != 3'(CLASS_ADMIN));

  // Round-robin search
  // The request vector was registered before the last grant was masked, so the mask is applied
  // again here.
  logic [127:0] masked_request;
  logic [127:0] above_pointer;
  logic [7:0]   first_above;
  logic [7:0]   first_any;
  logic [6:0]   search_winner;

  assign masked_request = search_request & ~128'(mask);

  assign above_pointer[0] = 1'b0;

  for (genvar queue = 1; queue < 128; queue++) begin : g_above
    assign above_pointer[queue] = 7'(queue) > search_pointer;
  end

  assign first_above   = first_set(masked_request & above_pointer);
  assign first_any     = first_set(masked_request);
  assign search_found  = search_valid & first_any[7];
  assign search_winner = first_above[7] ? first_above[6:0] : first_any[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
    end
    else begin
      grant_valid <= search_found;
    end
  end

  always_ff @(posedge clk) begin
    grant_queue <= search_winner;
  end

  // Weighted round and pointers
  logic weighted_search;
  logic weighted_done;
  logic same_class;

  assign weighted_search = search_class != 3'(CLASS_ADMIN) && search_class != 3'(CLASS_URGENT);
  assign same_class      = search_class[1:0] == weighted_class;
  assign weighted_done   = same_class ? (weighted_count == weight_of_class[search_class[1:0]])
                                      : (weight_of_class[search_class[1:0]] == 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      weighted_class <= 2'(CLASS_HIGH);
      weighted_count <= '0;
      round_robin    <= '0;
    end
    else if (search_found) begin
      if (search_class != 3'(CLASS_ADMIN)) begin
        round_robin[search_class[1:0]] <= search_winner;
      end
      if (weighted_search) begin
        if (weighted_done) begin
          weighted_class <= next_weighted(search_class[1:0]);
          weighted_count <= '0;
        end
        else begin
          weighted_class <= search_class[1:0];
          weighted_count <= same_class ? weighted_count + 8'd1 : 8'd1;
        end
      end
    end
  end

  // Grant mask
  always_ff @(posedge clk) begin
    if (reset) begin
      mask <= '0;
    end
    else begin
      for (int queue = 0; queue < QUEUE_PAIRS; queue++) begin
        if (grant_done_valid && grant_done_queue == 7'(queue)) begin
          mask[queue] <= 1'b0;
        end
        if (search_found && search_winner == 7'(queue)) begin
          mask[queue] <= 1'b1;
        end
      end
    end
  end

  // Design rules
  logic [127:0] mask_all;

  assign mask_all = 128'(mask);

  always_ff @(posedge clk) begin
    if (!reset) begin
      grant_only_eligible: assert (!search_found || (!mask_all[search_winner]));
      grants_apart: assert (!(search_valid && grant_valid));
      search_foreseen: assert (search_found == (search_valid && search_any));
    end
  end

endmodule
