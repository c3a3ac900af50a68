// Tag allocation, the tag table and tag context, and dispatch of commands east.
// A validated entry takes the tag at the head of the free list in cycle 4 and is written to its
// tag-table row and tag context. It goes on to the write register when no older command waits,
// otherwise its tag queues and the command is read back from the tag table when the output frees.
// The write register and the output register form a two-entry buffer whose fill count is all the
// dispatch sees. The output register loads only while it is empty, so cmd_ready reaches the valid
// and count registers alone and none of the 1,024 data registers.
// A failed command takes its tag too, and its error completion waits in a register for posting.
module nqe_tags (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               command_valid,
  output logic               command_ready,
  input  logic [511:0]       command_data,
  input  logic [6:0]         command_sq,
  input  logic [6:0]         command_cq,
  input  logic               command_failed,
  input  logic [14:0]        command_status,

  output logic               cmd_valid,
  input  logic               cmd_ready,
  output logic [511:0]       cmd_data,

  output logic [511:0]       tag_in_use,
  input  logic               intake_clear_valid,
  input  logic [8:0]         intake_clear_tag,

  input  logic               free_valid,
  input  logic [8:0]         free_tag,

  input  logic               context_read_valid,
  input  logic [8:0]         context_read_tag,
  output logic [38:0]        context_read_data,
  input  logic               link_write_valid,
  input  logic [8:0]         link_write_tag,
  input  logic [8:0]         link_write_next,

  input  logic               park_write_valid,
  input  logic [8:0]         park_write_tag,
  input  logic [127:0]       park_write_data,
  input  logic               release_read_valid,
  input  logic [8:0]         release_read_tag,
  output logic               release_read_grant,
  output logic [127:0]       release_read_data,

  output logic               error_valid,
  input  logic               error_taken,
  output logic [8:0]         error_tag,
  output logic [6:0]         error_sq,
  output logic [6:0]         error_cq,
  output logic [15:0]        error_cid,
  output logic [14:0]        error_status,

  input  logic               diag_read_valid,
  input  logic [8:0]         diag_read_tag,
  output logic               diag_read_done,
  output logic [511:0]       diag_read_data,

  output logic               count_command,
  output logic               count_validation_error
);

  localparam int TAGS = 512;
  localparam int DISPATCH_DEPTH = 8;

  // Free list
  // A tag is held from the cycle it enters a head register until posting returns it, so the
  // in-use vector, which failed commands never set and intake clears early, can't serve here.
  logic [TAGS-1:0]  tag_held;
  logic [8:0]       search_start;
  logic [1:0][8:0]  free_head;
  logic [1:0]       free_head_count;
  logic             free_pop;
  logic [1:0]       head_count_after_pop;
  logic             refill;
  logic [8:0]       search_tag;
  logic [8:0]       allocate_tag;

  assign allocate_tag         = free_head[0];
  assign head_count_after_pop = free_head_count - 2'(free_pop);

  // Search for the first free tag at or after the start, in 32 groups of 16
  // The search takes two cycles: the first picks a group, the second a tag in it. Returns only
  // clear held bits, so the group still has a free tag when the second cycle reads it again.
  localparam int GROUPS = TAGS / 16;

  logic [TAGS-1:0]      tag_free;
  logic [GROUPS-1:0]    group_free;
  logic [4:0]           start_group;
  logic [15:0]          offset_mask;
  logic [GROUPS-1:0]    groups_after_start;
  logic [GROUPS-1:0]    upper_groups;
  logic                 upper_found;
  logic                 search_found;
  logic [4:0]           upper_group;
  logic [4:0]           lower_group;
  logic                 search_second;
  logic [4:0]           search_group;
  logic                 search_masked;
  logic [15:0]          chosen_bits;
  logic [3:0]           chosen_offset;

  assign tag_free    = ~tag_held;
  assign start_group = search_start[8:4];
  assign offset_mask = 16'hFFFF << search_start[3:0];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_free[group]         = |tag_free[group * 16 +: 16];
    assign groups_after_start[group] = 5'(group) > start_group;
  end

  // Groups past the start, with the start group's upper part; else from group 0 again
  assign upper_groups = (group_free & groups_after_start)
                        | (GROUPS'(|(tag_free[start_group * 16 +: 16] & offset_mask)) << start_group);
  assign upper_found  = |upper_groups;
  assign search_found = |group_free;

  always_comb begin
    upper_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--)
      if (upper_groups[group])
        upper_group = 5'(group);
    lower_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--)
      if (group_free[group])
        lower_group = 5'(group);
  end

  // Second cycle: the tag inside the chosen group
  assign chosen_bits = tag_free[search_group * 16 +: 16] & (search_masked ? offset_mask : 16'hFFFF);

  always_comb begin
    chosen_offset = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--)
      if (chosen_bits[bit_index])
        chosen_offset = 4'(bit_index);
  end

  assign search_tag = {search_group, chosen_offset};
  assign refill     = search_second & (free_head_count != 2'd2) & (|chosen_bits);

  always_ff @(posedge clk) begin
    if (!search_second) begin
      search_group  <= upper_found ? upper_group : lower_group;
      search_masked <= upper_found & (upper_group == start_group);
    end
  end

  // A search whose second cycle finds both heads full starts again, so that a
  // group chosen before later returns never goes stale
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_held        <= '0;
      search_start    <= 9'd0;
      search_second   <= 1'b0;
      free_head_count <= 2'd0;
    end
    else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (refill && search_tag == 9'(tag))
          tag_held[tag] <= 1'b1;
        else if (free_valid && free_tag == 9'(tag))
          tag_held[tag] <= 1'b0;
      end
      if (refill)
        search_start <= search_tag + 9'd1;
      search_second   <= ~search_second & search_found;
      free_head_count <= head_count_after_pop + 2'(refill);
    end
  end

  // Head registers shift on a pop, and a refill lands behind what is left
  always_ff @(posedge clk) begin
    if (free_pop)
      free_head[0] <= free_head[1];
    if (refill) begin
      if (head_count_after_pop == 2'd0)
        free_head[0] <= search_tag;
      else
        free_head[1] <= search_tag;
    end
  end

  // Tag-table port use, one access a bank and cycle
  logic [1:0]   bank_park;
  logic [1:0]   bank_release;
  logic [1:0]   bank_allocate;
  logic [1:0]   bank_dispatch;
  logic [1:0]   bank_diag;
  logic [3:0]   context_bank_link;
  logic         allocate;
  logic         allocate_pass;
  logic         direct;
  logic         dispatch_read;
  logic         diag_issue;
  logic         error_room;
  logic         dispatch_room;
  logic         dispatch_push;

  logic [8:0]   dispatch_queue [DISPATCH_DEPTH];
  logic [2:0]   dispatch_write_pointer;
  logic [2:0]   dispatch_read_pointer;
  logic [3:0]   dispatch_count;
  logic [8:0]   dispatch_tag;
  logic         dispatch_pending;
  logic         dispatch_bank;

  logic         write_valid;
  logic [511:0] write_data;
  logic         output_load;
  logic         output_room;
  logic         output_valid;
  logic [511:0] output_data;
  logic [1:0]   output_count;

  logic         diag_pending;
  logic [8:0]   diag_tag;
  logic         diag_bank;
  logic         release_bank;

  logic [511:0] command_tagged;

  assign command_tagged = {command_data[511:32], 7'd0, allocate_tag, command_data[15:0]};

  assign bank_park    = {2{park_write_valid}} & {park_write_tag[0], ~park_write_tag[0]};
  assign bank_release = {2{release_read_valid}} & {release_read_tag[0], ~release_read_tag[0]}
                        & ~bank_park;
  assign release_read_grant = |bank_release;

  for (genvar bank = 0; bank < 4; bank++) begin : g_context_bank
    assign context_bank_link[bank] = link_write_valid & (link_write_tag[8:7] == 2'(bank));
  end

  assign error_room    = ~error_valid;
  assign dispatch_room = dispatch_count != 4'(DISPATCH_DEPTH);
  assign allocate      = command_valid
                         & (free_head_count != 2'd0)
                         & (command_failed ? error_room : dispatch_room)
                         & ~bank_park[allocate_tag[0]]
                         & ~bank_release[allocate_tag[0]]
                         & ~context_bank_link[allocate_tag[8:7]];
  assign allocate_pass = allocate & ~command_failed;
  assign command_ready = allocate;
  assign free_pop      = allocate;

  assign bank_allocate = {2{allocate}} & {allocate_tag[0], ~allocate_tag[0]};

  // Dispatch east
  // A command is started only while fewer than two are held in flight, in the write register or
  // in the output register. The output register loads only in a cycle in which it is empty, so a
  // command that cmd_ready takes is followed two cycles later at the earliest, one command every
  // two cycles as the table's single port allows. cmd_ready thus reaches no data register: at
  // 1.25 GHz its fan-out of 1,024 multiplexer selects was the latest class of paths after the
  // clock tree (cmd_ready to u_tags.cmd_data[447], 42.8 ps against the 40 ps margin).
  assign output_room   = output_count != 2'd2;
  assign output_load   = write_valid & ~output_valid;
  assign direct        = allocate_pass & (dispatch_count == 4'd0) & ~dispatch_pending & output_room;
  assign dispatch_push = allocate_pass & ~direct;
  assign dispatch_tag  = dispatch_queue[dispatch_read_pointer];
  assign dispatch_read = (dispatch_count != 4'd0) & ~dispatch_pending & output_room
                         & ~bank_park[dispatch_tag[0]] & ~bank_release[dispatch_tag[0]]
                         & ~bank_allocate[dispatch_tag[0]];
  assign bank_dispatch = {2{dispatch_read}} & {dispatch_tag[0], ~dispatch_tag[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_write_pointer <= 3'd0;
      dispatch_read_pointer  <= 3'd0;
      dispatch_count         <= 4'd0;
      dispatch_pending       <= 1'b0;
      write_valid            <= 1'b0;
      output_count           <= 2'd0;
      output_valid           <= 1'b0;
      cmd_valid              <= 1'b0;
    end
    else begin
      dispatch_write_pointer <= dispatch_write_pointer + 3'(dispatch_push);
      dispatch_read_pointer  <= dispatch_read_pointer + 3'(dispatch_read);
      dispatch_count         <= dispatch_count + 4'(dispatch_push) - 4'(dispatch_read);
      dispatch_pending       <= dispatch_read;
      write_valid            <= (write_valid & ~output_load) | direct | dispatch_pending;
      output_count           <= output_count + 2'(direct | dispatch_read)
                                - 2'(output_valid & cmd_ready);
      output_valid           <= (output_valid & ~cmd_ready) | output_load;
      cmd_valid              <= (output_valid & ~cmd_ready) | output_load;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_push)
      dispatch_queue[dispatch_write_pointer] <= allocate_tag;
    if (dispatch_read)
      dispatch_bank <= dispatch_tag[0];
  end

  logic [1:0][511:0] table_read_data;

  always_ff @(posedge clk) begin
    if (direct)
      write_data <= command_tagged;
    else if (dispatch_pending)
      write_data <= table_read_data[dispatch_bank];
  end

  // The port register holds from its internal copy, so that it drives the pins alone
  always_ff @(posedge clk) begin
    output_data <= output_load ? write_data : output_data;
    cmd_data    <= output_load ? write_data : output_data;
  end

  // Diagnostic read takes a cycle that nothing else wants
  assign diag_issue = diag_pending
                      & ~bank_park[diag_tag[0]] & ~bank_release[diag_tag[0]]
                      & ~bank_allocate[diag_tag[0]] & ~bank_dispatch[diag_tag[0]];
  assign bank_diag  = {2{diag_issue}} & {diag_tag[0], ~diag_tag[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      diag_pending   <= 1'b0;
      diag_read_done <= 1'b0;
    end
    else begin
      diag_pending   <= (diag_pending & ~diag_issue) | diag_read_valid;
      diag_read_done <= diag_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (diag_read_valid)
      diag_tag <= diag_read_tag;
    if (diag_issue)
      diag_bank <= diag_tag[0];
    if (release_read_grant)
      release_bank <= release_read_tag[0];
  end

  assign diag_read_data    = table_read_data[diag_bank];
  assign release_read_data = table_read_data[release_bank][127:0];

  // Tag table
  logic [1:0]        table_enable;
  logic [1:0]        table_write;
  logic [1:0][7:0]   table_address;
  logic [1:0][3:0]   table_slice_enable;
  logic [1:0][511:0] table_write_data;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      table_enable[bank]       = bank_park[bank] | bank_release[bank] | bank_allocate[bank]
                                 | bank_dispatch[bank] | bank_diag[bank];
      table_write[bank]        = bank_park[bank] | bank_allocate[bank];
      table_slice_enable[bank] = (bank_park[bank] | bank_release[bank]) ? 4'b0001 : 4'b1111;
      if (bank_park[bank]) begin
        table_address[bank]    = park_write_tag[8:1];
        table_write_data[bank] = {384'd0, park_write_data};
      end
      else if (bank_release[bank]) begin
        table_address[bank]    = release_read_tag[8:1];
        table_write_data[bank] = command_tagged;
      end
      else if (bank_allocate[bank]) begin
        table_address[bank]    = allocate_tag[8:1];
        table_write_data[bank] = command_tagged;
      end
      else if (bank_dispatch[bank]) begin
        table_address[bank]    = dispatch_tag[8:1];
        table_write_data[bank] = command_tagged;
      end
      else begin
        table_address[bank]    = diag_tag[8:1];
        table_write_data[bank] = command_tagged;
      end
    end
  end

  nqe_sram_tag_table u_tag_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (table_enable),
    .write        (table_write),
    .address      (table_address),
    .slice_enable (table_slice_enable),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

  // Tag context: 6:0 SQ, 13:7 CQ, 29:14 CID, 38:30 park-list link
  logic [3:0]        context_write_enable;
  logic [3:0][6:0]   context_write_address;
  logic [3:0][63:0]  context_write_data;
  logic [3:0][63:0]  context_write_mask;
  logic [3:0]        context_read_enable;
  logic [3:0][6:0]   context_read_address;
  logic [3:0][63:0]  context_read_banks;
  logic [1:0]        context_read_bank;
  logic [63:0]       allocate_context;

  assign allocate_context = {34'd0, command_data[31:16], command_cq, command_sq};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (context_bank_link[bank]) begin
        context_write_enable[bank]  = 1'b1;
        context_write_address[bank] = link_write_tag[6:0];
        context_write_data[bank]    = {25'd0, link_write_next, 30'd0};
        context_write_mask[bank]    = {25'd0, 9'h1FF, 30'd0};
      end
      else begin
        context_write_enable[bank]  = allocate & (allocate_tag[8:7] == 2'(bank));
        context_write_address[bank] = allocate_tag[6:0];
        context_write_data[bank]    = allocate_context;
        context_write_mask[bank]    = '1;
      end
      context_read_enable[bank]  = context_read_valid & (context_read_tag[8:7] == 2'(bank));
      context_read_address[bank] = context_read_tag[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (context_read_valid)
      context_read_bank <= context_read_tag[8:7];
  end

  assign context_read_data = context_read_banks[context_read_bank][38:0];

  nqe_sram_tag_context u_tag_context (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (context_write_enable),
    .write_address (context_write_address),
    .write_data    (context_write_data),
    .write_mask    (context_write_mask),
    .read_enable   (context_read_enable),
    .read_address  (context_read_address),
    .read_data     (context_read_banks)
  );

  // In-use vector, set at dispatch allocation and cleared at completion intake
  always_ff @(posedge clk) begin
    if (reset)
      tag_in_use <= '0;
    else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (allocate_pass && allocate_tag == 9'(tag))
          tag_in_use[tag] <= 1'b1;
        else if (intake_clear_valid && intake_clear_tag == 9'(tag))
          tag_in_use[tag] <= 1'b0;
      end
    end
  end

  // Error completion of a failed command
  always_ff @(posedge clk) begin
    if (reset)
      error_valid <= 1'b0;
    else if (allocate & command_failed)
      error_valid <= 1'b1;
    else if (error_taken)
      error_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (allocate & command_failed) begin
      error_tag    <= allocate_tag;
      error_sq     <= command_sq;
      error_cq     <= command_cq;
      error_cid    <= command_data[31:16];
      error_status <= command_status;
    end
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      count_command          <= 1'b0;
      count_validation_error <= 1'b0;
    end
    else begin
      count_command          <= output_valid & cmd_ready;
      count_validation_error <= allocate & command_failed;
    end
  end

  // Rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(free_valid && !tag_held[free_tag]))
        else $error("returned tag was not held");
      assert (!(refill && tag_held[search_tag]))
        else $error("search took a held tag");
      assert (!(free_valid && ((free_head_count != 2'd0 && free_head[0] == free_tag)
                               || (free_head_count == 2'd2 && free_head[1] == free_tag))))
        else $error("returned tag is waiting in a head");
      assert (!(free_head_count == 2'd2 && free_head[0] == free_head[1]))
        else $error("both heads hold one tag");
      assert (!(search_second && !(|chosen_bits)))
        else $error("chosen tag group has no free tag");
      assert (!(command_valid && free_head_count == 2'd0 && !search_found && !search_second))
        else $error("allocation found no free tag");
      assert (!(allocate_pass && tag_in_use[allocate_tag]))
        else $error("allocated tag already in use");
      assert (!(error_taken && !error_valid))
        else $error("error completion taken twice");
      assert (!((direct || dispatch_pending) && write_valid && !output_load))
        else $error("write register overwritten");
      assert (cmd_valid == output_valid)
        else $error("command output out of step with its copy");
    end
  end

endmodule
