// Interrupt coalescing for 128 vectors. Each vector's count and first-entry tick live in the
// coalescing memory (two banks by vector bit 0), updated by a three-stage read-modify-write per
// event with forwarding from the two stages behind it. A scan pass over both banks, started by
// every tick and by a change of the settings, checks the time threshold in cycles that events
// leave free. Triggered vectors wait as pending bits and go out lowest first on irq_valid. A loaded
// vector's pending bit is cleared in the cycle after the load, so irq_ready reaches only the port.
module nqe_interrupts (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        irq_count_valid,
  input  logic [6:0]  irq_count_vector,
  input  logic [1:0]  irq_count_entries,

  input  logic [7:0]  coalesce_threshold,
  input  logic [7:0]  coalesce_time,
  input  logic [19:0] tick_cycles,

  output logic        irq_valid,
  output logic [6:0]  irq_vector,
  input  logic        irq_ready,

  output logic        core_ready
);

  // Word layout: count in 8:0, tick of the first counted entry in 31:16
  localparam int COUNT_LSB = 0;
  localparam int STAMP_LSB = 16;

  // Clearing sweep
  logic       sweeping;
  logic [5:0] sweep_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping   <= 1'b1;
      sweep_row  <= 6'd0;
      core_ready <= 1'b0;
    end
    else if (sweeping) begin
      sweep_row <= sweep_row + 6'd1;
      if (sweep_row == 6'd63) begin
        sweeping   <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // Event register
  logic       event_valid;
  logic [6:0] event_vector;
  logic [1:0] event_entries;

  always_ff @(posedge clk) begin
    if (reset)
      event_valid <= 1'b0;
    else
      event_valid <= irq_count_valid;
  end

  always_ff @(posedge clk) begin
    event_vector  <= irq_count_vector;
    event_entries <= irq_count_entries;
  end

  // Tick counter, counting up so that a new TICK_CYCLES applies from the current tick
  logic [19:0] tick_count;
  logic [19:0] tick_last;
  logic [15:0] tick_now;
  logic        tick;

  assign tick_last = (tick_cycles == 20'd0) ? 20'd0 : tick_cycles - 20'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= 20'd0;
      tick_now   <= 16'd0;
      tick       <= 1'b0;
    end
    else begin
      tick <= tick_count >= tick_last;
      if (tick_count >= tick_last) begin
        tick_count <= 20'd0;
        tick_now   <= tick_now + 16'd1;
      end
      else begin
        tick_count <= tick_count + 20'd1;
      end
    end
  end

  // Scan pass control
  logic [15:0]     settings_seen;
  logic            settings_changed;
  logic            scan_request;
  logic            scan_start;
  logic [1:0]      scan_active;
  logic [1:0][5:0] scan_row;
  logic [1:0]      scan_issue;
  logic [1:0]      event_in_bank;

  assign settings_changed = settings_seen != {coalesce_time, coalesce_threshold};
  assign scan_start       = scan_request && scan_active == 2'b00 && !sweeping;

  always_ff @(posedge clk) begin
    if (reset) begin
      settings_seen <= 16'd0;
      scan_request  <= 1'b0;
    end
    else begin
      settings_seen <= {coalesce_time, coalesce_threshold};
      if (tick || settings_changed)
        scan_request <= 1'b1;
      else if (scan_start)
        scan_request <= 1'b0;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_scan
    assign event_in_bank[bank] = event_valid && event_vector[0] == 1'(bank);
    assign scan_issue[bank]    = scan_active[bank] && !event_in_bank[bank];

    always_ff @(posedge clk) begin
      if (reset) begin
        scan_active[bank] <= 1'b0;
      end
      else if (scan_start) begin
        scan_active[bank] <= 1'b1;
      end
      else if (scan_issue[bank] && scan_row[bank] == 6'd63) begin
        scan_active[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (scan_start)
        scan_row[bank] <= 6'd0;
      else if (scan_issue[bank])
        scan_row[bank] <= scan_row[bank] + 6'd1;
    end
  end

  // Read-modify-write, one pipeline a bank
  logic [1:0]       read_enable;
  logic [1:0][5:0]  read_address;
  logic [1:0][63:0] read_data;
  logic [1:0]       write_enable;
  logic [1:0][5:0]  write_address;
  logic [1:0][63:0] write_data;

  logic [1:0]       stage2_valid;
  logic [1:0][5:0]  stage2_row;
  logic [1:0][1:0]  stage2_entries;
  logic [1:0][63:0] stage2_word;

  logic [1:0]       stage3_valid;
  logic [1:0][5:0]  stage3_row;
  logic [1:0][1:0]  stage3_entries;
  logic [1:0][63:0] stage3_word;
  logic [1:0][63:0] stage3_result;
  logic [1:0]       stage3_write;
  logic [1:0]       stage3_trigger;

  logic [1:0]       stage4_valid;
  logic [1:0][5:0]  stage4_row;
  logic [1:0][63:0] stage4_word;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [8:0]  count;
    logic [8:0]  count_sum;
    logic [15:0] stamp;
    logic [15:0] elapsed;
    logic        first_entry;
    logic        expired;

    // Stage 1, read
    assign read_enable[bank]  = event_in_bank[bank] || scan_issue[bank];
    assign read_address[bank] = event_in_bank[bank] ? event_vector[6:1] : scan_row[bank];

    always_ff @(posedge clk) begin
      if (reset)
        stage2_valid[bank] <= 1'b0;
      else
        stage2_valid[bank] <= read_enable[bank];
    end

    always_ff @(posedge clk) begin
      stage2_row[bank]     <= read_address[bank];
      stage2_entries[bank] <= event_in_bank[bank] ? event_entries : 2'd0;
    end

    // Stage 2, forward the two words not yet readable
    always_comb begin
      if (stage3_valid[bank] && stage3_row[bank] == stage2_row[bank])
        stage2_word[bank] = stage3_result[bank];
      else if (stage4_valid[bank] && stage4_row[bank] == stage2_row[bank])
        stage2_word[bank] = stage4_word[bank];
      else
        stage2_word[bank] = read_data[bank];
    end

    always_ff @(posedge clk) begin
      if (reset)
        stage3_valid[bank] <= 1'b0;
      else
        stage3_valid[bank] <= stage2_valid[bank];
    end

    always_ff @(posedge clk) begin
      stage3_row[bank]     <= stage2_row[bank];
      stage3_entries[bank] <= stage2_entries[bank];
      stage3_word[bank]    <= stage2_word[bank];
    end

    // Stage 3, update and write
    assign count       = stage3_word[bank][COUNT_LSB +: 9];
    assign stamp       = stage3_word[bank][STAMP_LSB +: 16];
    assign count_sum   = count + 9'(stage3_entries[bank]);
    assign first_entry = count == 9'd0;
    assign elapsed     = tick_now - stamp;

    always_comb begin
      if (first_entry)
        expired = coalesce_time == 8'd0;
      else
        expired = elapsed[15:8] != 8'd0 || elapsed[7:0] >= coalesce_time;
    end

    assign stage3_trigger[bank] = stage3_valid[bank]
                                && count_sum != 9'd0
                                && (count_sum > 9'(coalesce_threshold) || expired);

    always_comb begin
      stage3_result[bank] = 64'd0;
      if (!stage3_trigger[bank]) begin
        stage3_result[bank][COUNT_LSB +: 9]  = count_sum;
        stage3_result[bank][STAMP_LSB +: 16] = first_entry ? tick_now : stamp;
      end
    end

    // A scan that finds nothing to do leaves the word as it is
    assign stage3_write[bank] = stage3_valid[bank]
                              && (stage3_entries[bank] != 2'd0 || stage3_trigger[bank]);

    assign write_enable[bank]  = sweeping || stage3_write[bank];
    assign write_address[bank] = sweeping ? sweep_row : stage3_row[bank];
    assign write_data[bank]    = sweeping ? 64'd0 : stage3_result[bank];

    // Stage 4, the word written last cycle
    always_ff @(posedge clk) begin
      if (reset)
        stage4_valid[bank] <= 1'b0;
      else
        stage4_valid[bank] <= stage3_valid[bank];
    end

    always_ff @(posedge clk) begin
      stage4_row[bank]  <= stage3_row[bank];
      stage4_word[bank] <= stage3_result[bank];
    end

    // Count and stage rules
    always_ff @(posedge clk) begin
      if (!reset && stage3_valid[bank])
        count_in_range : assert (count_sum <= 9'd257);
    end
  end

  nqe_sram_coalescing u_coalescing (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Pending requests
  logic [127:0] pending;
  logic [127:0] pending_set;
  logic [127:0] pending_clear;
  logic [127:0] pending_open;
  logic         next_valid;
  logic [6:0]   next_vector;
  logic [6:0]   lowest_vector;
  logic         load;
  logic         loaded;
  logic         request_valid;
  logic [6:0]   request_vector;

  always_comb begin
    pending_set = 128'd0;
    for (int bank = 0; bank < 2; bank++) begin
      // A trigger for the vector already on irq_vector merges into that request
      if (stage3_trigger[bank]
          && !(request_valid && request_vector == {stage3_row[bank], 1'(bank)}))
        pending_set[{stage3_row[bank], 1'(bank)}] = 1'b1;
    end
  end

  // The vector on the port is never set again in the cycle of its clear, so the order of set and
  // clear does not matter.
  assign load          = next_valid && (!request_valid || irq_ready);
  assign pending_clear = loaded ? (128'd1 << request_vector) : 128'd0;
  assign pending_open  = pending & ~pending_clear;

  always_ff @(posedge clk) begin
    if (reset)
      pending <= 128'd0;
    else
      pending <= pending_open | pending_set;
  end

  // Lowest pending vector, in groups of eight
  logic [15:0]      group_any;
  logic [15:0][2:0] group_lowest;
  logic [3:0]       lowest_group;

  for (genvar group = 0; group < 16; group++) begin : g_group
    assign group_any[group] = |pending_open[8 * group +: 8];

    always_comb begin
      group_lowest[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (pending_open[8 * group + bit_index])
          group_lowest[group] = 3'(bit_index);
      end
    end
  end

  always_comb begin
    lowest_group = 4'd0;
    for (int group = 15; group >= 0; group--) begin
      if (group_any[group])
        lowest_group = 4'(group);
    end
  end

  assign lowest_vector = {lowest_group, group_lowest[lowest_group]};

  // The cycle after a load the choice is made again, so the loaded vector is never taken twice
  always_ff @(posedge clk) begin
    if (reset)
      next_valid <= 1'b0;
    else
      next_valid <= |pending_open && !load;
  end

  always_ff @(posedge clk) begin
    next_vector <= lowest_vector;
  end

  // Port, held from internal copies so that the port registers drive the pins alone
  always_ff @(posedge clk) begin
    if (reset) begin
      loaded        <= 1'b0;
      request_valid <= 1'b0;
      irq_valid     <= 1'b0;
    end
    else begin
      loaded        <= load;
      request_valid <= load | (request_valid & ~irq_ready);
      irq_valid     <= load | (request_valid & ~irq_ready);
    end
  end

  always_ff @(posedge clk) begin
    request_vector <= load ? next_vector : request_vector;
    irq_vector     <= load ? next_vector : request_vector;
  end

  // Port and start-up rules
  always_ff @(posedge clk) begin
    if (!reset && irq_count_valid)
      event_after_ready : assert (core_ready);
    if (!reset && load)
      loaded_vector_pending : assert (pending[next_vector]);
    if (!reset)
      // The vector registers have no reset, so they are compared only while a request is shown
      port_matches_copy : assert (irq_valid == request_valid && (!irq_valid || irq_vector == request_vector));
  end

endmodule
