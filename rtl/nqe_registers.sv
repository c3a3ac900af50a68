// Register map behind the ring crossing, and owner of the cold queue context. A ring access runs
// through a small state machine: it looks up the queue's status and enable, then either answers
// from flops or reads, merges and writes one context word in cycles that no fetch or posting read
// of that memory uses, so those reads are never delayed. After reset the context is cleared by a
// sweep of QUEUE_PAIRS cycles, and a ring access that arrives earlier waits for it.
module nqe_registers #(
  parameter int QUEUE_PAIRS = 128
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Ring access
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [19:0]            access_address,
  input  logic [31:0]            access_write_data,
  output logic                   access_done,
  output logic [31:0]            access_read_data,

  // Queue set-up
  output logic                   config_valid,
  output logic                   config_is_cq,
  output logic [6:0]             config_queue,
  output logic [31:0]            config_data,
  input  logic                   config_refused,
  input  logic [QUEUE_PAIRS-1:0] sq_enabled,
  input  logic [QUEUE_PAIRS-1:0] cq_enabled,
  output logic [7:0]             arb_weight_high,
  output logic [7:0]             arb_weight_medium,
  output logic [7:0]             arb_weight_low,
  output logic [9:0]             tag_limit,

  // Queue status
  output logic [6:0]             status_queue,
  input  logic [31:0]            status_sq_config,
  input  logic [31:0]            status_cq_config,
  input  logic [4:0]             status_flags,
  input  logic [31:0]            status_sq_pointers,
  input  logic [31:0]            status_cq_pointers,

  // Cold queue context
  input  logic                   context_sq_read_valid,
  input  logic [6:0]             context_sq_read_queue,
  output logic [63:0]            context_sq_base,
  output logic [63:0]            context_sq_attributes,
  input  logic                   context_cq_read_valid,
  input  logic [6:0]             context_cq_read_queue,
  output logic [63:0]            context_cq_word,

  // Settings
  output logic [31:0]            namespace_count,
  output logic [7:0]             coalesce_threshold,
  output logic [7:0]             coalesce_time,
  output logic [19:0]            tick_cycles,

  // Status and counter pulses
  input  logic                   invalid_doorbell,
  input  logic                   read_error,
  input  logic                   cq_write_error_valid,
  input  logic                   count_command,
  input  logic [1:0]             count_completion,
  input  logic                   count_validation_error,
  input  logic                   count_unknown_tag,
  input  logic                   count_dropped,

  // Diagnostic window
  output logic                   diag_read_valid,
  output logic [8:0]             diag_read_tag,
  input  logic                   diag_read_done,
  input  logic [511:0]           diag_read_data
);

  localparam logic [31:0] ID_VALUE  = 32'h4E51_4501;
  localparam logic [19:0] QUEUE_END = 20'h100 + 20'(16 * QUEUE_PAIRS);

  // Memories of the cold context
  localparam logic [1:0] MEMORY_SQ_BASE       = 2'd0;
  localparam logic [1:0] MEMORY_CQ_BASE       = 2'd1;
  localparam logic [1:0] MEMORY_SQ_ATTRIBUTES = 2'd2;

  // Queue register fields
  localparam logic [3:0] FIELD_SQ_BASE_LO  = 4'd0;
  localparam logic [3:0] FIELD_SQ_BASE_HI  = 4'd1;
  localparam logic [3:0] FIELD_CQ_BASE_LO  = 4'd2;
  localparam logic [3:0] FIELD_CQ_BASE_HI  = 4'd3;
  localparam logic [3:0] FIELD_SQ_CONFIG   = 4'd4;
  localparam logic [3:0] FIELD_CQ_CONFIG   = 4'd5;
  localparam logic [3:0] FIELD_STATUS      = 4'd6;
  localparam logic [3:0] FIELD_SQ_POINTERS = 4'd7;
  localparam logic [3:0] FIELD_CQ_POINTERS = 4'd8;

  typedef enum logic [3:0] {
    STATE_SWEEP,
    STATE_IDLE,
    STATE_LOOKUP,
    STATE_DECODE,
    STATE_READ,
    STATE_MERGE,
    STATE_WRITE,
    STATE_DIAG,
    STATE_REPLY
  } state_t;

  state_t state;

  // Request capture
  logic        request_pending;
  logic        request_write;
  logic [19:0] request_address;
  logic [31:0] request_data;
  logic [6:0]  request_queue;

  always_ff @(posedge clk) begin
    if (reset)
      request_pending <= 1'b0;
    else if (access_valid)
      request_pending <= 1'b1;
    else if (state == STATE_IDLE)
      request_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      request_write   <= access_write;
      request_address <= access_address;
      request_data    <= access_write_data;
      request_queue   <= 7'(access_address[11:4] - 8'h10);
    end
  end

  // Request decode
  logic       is_queue_register;
  logic [3:0] field;
  logic       field_in_memory;
  logic       field_of_cq;
  logic [1:0] field_memory;

  assign field             = request_address[3:0];
  assign is_queue_register = request_address >= 20'h100 && request_address < QUEUE_END
                           && field <= FIELD_CQ_POINTERS;
  assign field_in_memory   = is_queue_register && field <= FIELD_CQ_CONFIG;
  assign field_of_cq       = field == FIELD_CQ_BASE_LO || field == FIELD_CQ_BASE_HI
                           || field == FIELD_CQ_CONFIG;
  assign status_queue      = request_queue;

  always_comb begin
    case (field)
      FIELD_SQ_BASE_LO,
      FIELD_SQ_BASE_HI: field_memory = MEMORY_SQ_BASE;
      FIELD_SQ_CONFIG:  field_memory = MEMORY_SQ_ATTRIBUTES;
      default:          field_memory = MEMORY_CQ_BASE;
    endcase
  end

  // Status lookup, registered because it comes through the queue pointers' own selection
  logic [127:0] sq_enabled_all;
  logic [127:0] cq_enabled_all;
  logic [31:0]  status_word;
  logic         queue_enabled;

  assign sq_enabled_all = 128'(sq_enabled);
  assign cq_enabled_all = 128'(cq_enabled);

  always_ff @(posedge clk) begin
    if (state == STATE_LOOKUP) begin
      queue_enabled <= field_of_cq ? cq_enabled_all[request_queue] : sq_enabled_all[request_queue];
      case (field)
        FIELD_SQ_CONFIG:   status_word <= status_sq_config;
        FIELD_CQ_CONFIG:   status_word <= status_cq_config;
        FIELD_STATUS:      status_word <= {27'd0, status_flags};
        FIELD_SQ_POINTERS: status_word <= status_sq_pointers;
        FIELD_CQ_POINTERS: status_word <= status_cq_pointers;
        default:           status_word <= 32'd0;
      endcase
      if (!is_queue_register || request_write)
        status_word <= 32'd0;
    end
  end

  // Event pulses
  logic       event_invalid_doorbell;
  logic       event_refused;
  logic       event_read_error;
  logic       event_write_error;
  logic       event_command;
  logic [1:0] event_completion;
  logic       event_validation_error;
  logic       event_unknown_tag;
  logic       event_dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_invalid_doorbell <= 1'b0;
      event_refused          <= 1'b0;
      event_read_error       <= 1'b0;
      event_write_error      <= 1'b0;
      event_command          <= 1'b0;
      event_completion       <= 2'd0;
      event_validation_error <= 1'b0;
      event_unknown_tag      <= 1'b0;
      event_dropped          <= 1'b0;
    end
    else begin
      event_invalid_doorbell <= invalid_doorbell;
      event_refused          <= config_refused;
      event_read_error       <= read_error;
      event_write_error      <= cq_write_error_valid;
      event_command          <= count_command;
      event_completion       <= count_completion;
      event_validation_error <= count_validation_error;
      event_unknown_tag      <= count_unknown_tag;
      event_dropped          <= count_dropped;
    end
  end

  // Counters
  logic [31:0] invalid_doorbells;
  logic [31:0] dropped_completions;
  logic [31:0] unknown_tags;
  logic [31:0] validation_errors;
  logic [31:0] commands;
  logic [31:0] completions;

  always_ff @(posedge clk) begin
    if (reset) begin
      invalid_doorbells   <= 32'd0;
      dropped_completions <= 32'd0;
      unknown_tags        <= 32'd0;
      validation_errors   <= 32'd0;
      commands            <= 32'd0;
      completions         <= 32'd0;
    end
    else begin
      invalid_doorbells   <= invalid_doorbells + 32'(event_invalid_doorbell);
      dropped_completions <= dropped_completions + 32'(event_dropped);
      unknown_tags        <= unknown_tags + 32'(event_unknown_tag);
      validation_errors   <= validation_errors + 32'(event_validation_error);
      commands            <= commands + 32'(event_command);
      completions         <= completions + 32'(event_completion);
    end
  end

  // Plain registers
  logic        plain_write;
  logic [4:0]  status_bits;
  logic [4:0]  status_clear;
  logic [8:0]  diag_tag;
  logic        diag_captured;
  logic [511:0] diag_data;

  assign plain_write  = state == STATE_DECODE && request_write;
  assign status_clear = (plain_write && request_address == 20'h008) ? request_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      arb_weight_high    <= 8'd0;
      arb_weight_medium  <= 8'd0;
      arb_weight_low     <= 8'd0;
      namespace_count    <= 32'd0;
      coalesce_threshold <= 8'd0;
      coalesce_time      <= 8'd0;
      tick_cycles        <= 20'd110000;
      tag_limit          <= 10'd128;
      diag_tag           <= 9'd0;
    end
    else if (plain_write) begin
      case (request_address)
        20'h002: begin
          arb_weight_high   <= request_data[7:0];
          arb_weight_medium <= request_data[15:8];
          arb_weight_low    <= request_data[23:16];
        end
        20'h003: namespace_count <= request_data;
        20'h004: begin
          coalesce_threshold <= request_data[7:0];
          coalesce_time      <= request_data[15:8];
        end
        20'h005: tick_cycles <= request_data[19:0];
        20'h006: tag_limit   <= request_data[9:0];
        20'h010: diag_tag    <= request_data[8:0];
        default: ;
      endcase
    end
  end

  // A set in the cycle of a clear wins, so no event is lost
  always_ff @(posedge clk) begin
    if (reset) begin
      status_bits <= 5'd0;
    end
    else begin
      status_bits <= (status_bits & ~status_clear)
                   | {event_unknown_tag, event_write_error, event_read_error, event_refused,
                      event_invalid_doorbell};
    end
  end

  // Diagnostic window, which reads 0 until the first capture
  always_ff @(posedge clk) begin
    if (reset)
      diag_captured <= 1'b0;
    else if (state == STATE_DIAG && diag_read_done)
      diag_captured <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DIAG && diag_read_done)
      diag_data <= diag_read_data;
  end

  assign diag_read_tag = diag_tag;

  // Plain read selection, in two stages
  // The word within each group is registered in the lookup cycle and the group is chosen in the
  // decode cycle, because the 512-bit window and the counters do not fit one cycle with the rest.
  logic [31:0] low_read;
  logic [31:0] low_word;
  logic [31:0] diag_word;
  logic        select_low;
  logic        select_diag;
  logic        select_diag_tag;
  logic [31:0] plain_read;

  always_comb begin
    case (request_address[3:0])
      4'h0:    low_read = ID_VALUE;
      4'h1:    low_read = 32'(QUEUE_PAIRS);
      4'h2:    low_read = {8'd0, arb_weight_low, arb_weight_medium, arb_weight_high};
      4'h3:    low_read = namespace_count;
      4'h4:    low_read = {16'd0, coalesce_time, coalesce_threshold};
      4'h5:    low_read = {12'd0, tick_cycles};
      4'h6:    low_read = {22'd0, tag_limit};
      4'h8:    low_read = {27'd0, status_bits};
      4'h9:    low_read = invalid_doorbells;
      4'hA:    low_read = dropped_completions;
      4'hB:    low_read = unknown_tags;
      4'hC:    low_read = validation_errors;
      4'hD:    low_read = commands;
      4'hE:    low_read = completions;
      default: low_read = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == STATE_LOOKUP) begin
      low_word        <= low_read;
      diag_word       <= diag_data[32 * request_address[3:0] +: 32];
      select_low      <= request_address[19:4] == 16'h0000;
      select_diag     <= request_address[19:4] == 16'h0002 && diag_captured;
      select_diag_tag <= request_address == 20'h010;
    end
  end

  assign plain_read = ({32{select_low}} & low_word)
                    | ({32{select_diag}} & diag_word)
                    | ({32{select_diag_tag}} & {23'd0, diag_tag});

  // Context word merge
  logic [63:0] merge_mask;
  logic [63:0] merge_value;
  logic [63:0] memory_word;
  logic [31:0] memory_field;

  always_comb begin
    merge_mask  = 64'd0;
    merge_value = 64'd0;
    case (field)
      FIELD_SQ_BASE_LO,
      FIELD_CQ_BASE_LO: begin
        merge_mask[31:12]  = '1;
        merge_value[31:12] = request_data[31:12];
      end
      FIELD_SQ_BASE_HI,
      FIELD_CQ_BASE_HI: begin
        merge_mask[63:32]  = '1;
        merge_value[63:32] = request_data;
      end
      FIELD_SQ_CONFIG: begin
        merge_mask[6:0]  = '1;
        merge_value[6:0] = request_data[22:16];
      end
      FIELD_CQ_CONFIG: begin
        merge_mask[7:0]  = '1;
        merge_value[7:0] = request_data[23:16];
      end
      default: ;
    endcase
  end

  always_comb begin
    case (field)
      FIELD_SQ_BASE_LO,
      FIELD_CQ_BASE_LO: memory_field = {memory_word[31:12], 12'd0};
      FIELD_SQ_BASE_HI,
      FIELD_CQ_BASE_HI: memory_field = memory_word[63:32];
      FIELD_SQ_CONFIG:  memory_field = {9'd0, memory_word[6:0], 16'd0};
      FIELD_CQ_CONFIG:  memory_field = {8'd0, memory_word[7:0], 16'd0};
      default:          memory_field = 32'd0;
    endcase
  end

  // Access state machine
  logic [1:0]   memory_select;
  logic [2:0]   functional_read;
  logic         ring_port_free;
  logic         sweep_go;
  logic [6:0]   sweep_queue;
  logic [63:0]  merged_word;
  logic [31:0]  response_data;
  logic [2:0][63:0] read_data;

  assign functional_read = {context_sq_read_valid, context_cq_read_valid, context_sq_read_valid};
  assign sweep_go        = state == STATE_SWEEP && functional_read == 3'b000;

  // Code 3 of memory_select is never written and reads like code 2
  always_comb begin
    case (memory_select)
      MEMORY_SQ_BASE: begin
        ring_port_free = !functional_read[0];
        memory_word    = read_data[0];
      end
      MEMORY_CQ_BASE: begin
        ring_port_free = !functional_read[1];
        memory_word    = read_data[1];
      end
      default: begin
        ring_port_free = !functional_read[2];
        memory_word    = read_data[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= STATE_SWEEP;
      sweep_queue     <= 7'd0;
      access_done     <= 1'b0;
      config_valid    <= 1'b0;
      diag_read_valid <= 1'b0;
    end
    else begin
      access_done     <= 1'b0;
      config_valid    <= 1'b0;
      diag_read_valid <= 1'b0;
      case (state)
        STATE_SWEEP: begin
          if (sweep_go) begin
            sweep_queue <= sweep_queue + 7'd1;
            if (sweep_queue == 7'(QUEUE_PAIRS - 1))
              state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (request_pending)
            state <= STATE_LOOKUP;
        end
        STATE_LOOKUP: begin
          state <= STATE_DECODE;
        end
        STATE_DECODE: begin
          if (request_write && is_queue_register
              && (field == FIELD_SQ_CONFIG || field == FIELD_CQ_CONFIG))
            config_valid <= 1'b1;

          if (request_write && request_address == 20'h010) begin
            diag_read_valid <= 1'b1;
            state           <= STATE_DIAG;
          end
          else if (field_in_memory && !(request_write && queue_enabled)) begin
            state <= STATE_READ;
          end
          else begin
            state <= STATE_REPLY;
          end
        end
        STATE_READ: begin
          if (ring_port_free)
            state <= STATE_MERGE;
        end
        STATE_MERGE: begin
          state <= request_write ? STATE_WRITE : STATE_REPLY;
        end
        STATE_WRITE: begin
          if (ring_port_free)
            state <= STATE_REPLY;
        end
        STATE_DIAG: begin
          if (diag_read_done)
            state <= STATE_REPLY;
        end
        STATE_REPLY: begin
          access_done <= 1'b1;
          state       <= STATE_IDLE;
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      STATE_DECODE: begin
        memory_select <= field_memory;
        response_data <= plain_read;
      end
      STATE_MERGE: begin
        merged_word   <= (memory_word & ~merge_mask) | (merge_value & merge_mask);
        response_data <= memory_field;
      end
      STATE_REPLY: begin
        access_read_data <= request_write ? 32'd0 : (response_data | status_word);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      config_is_cq <= field == FIELD_CQ_CONFIG;
      config_queue <= request_queue;
      config_data  <= request_data;
    end
  end

  // Context memories: fetch and posting reads first, then the sweep or a ring access
  logic [2:0]       memory_enable;
  logic [2:0]       memory_write;
  logic [2:0][6:0]  memory_address;
  logic [2:0][63:0] memory_write_data;
  logic [2:0][6:0]  functional_queue;
  logic             ring_read;
  logic             ring_write;

  assign functional_queue = {context_sq_read_queue, context_cq_read_queue, context_sq_read_queue};
  assign ring_read        = state == STATE_READ;
  assign ring_write       = state == STATE_WRITE;

  for (genvar memory = 0; memory < 3; memory++) begin : g_memory
    logic ring_access;

    assign ring_access = (ring_read || ring_write) && memory_select == 2'(memory)
                       && !functional_read[memory];

    assign memory_enable[memory]     = functional_read[memory] || ring_access || sweep_go;
    assign memory_write[memory]      = !functional_read[memory] && ((ring_access && ring_write) || sweep_go);
    assign memory_address[memory]    = functional_read[memory] ? functional_queue[memory]
                                     : sweep_go                ? sweep_queue
                                     :                           request_queue;
    assign memory_write_data[memory] = sweep_go ? 64'd0 : merged_word;
  end

  nqe_sram_queue_context u_queue_context (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (read_data)
  );

  assign context_sq_base       = read_data[MEMORY_SQ_BASE];
  assign context_cq_word       = read_data[MEMORY_CQ_BASE];
  assign context_sq_attributes = read_data[MEMORY_SQ_ATTRIBUTES];

  // Access rules
  always_ff @(posedge clk) begin
    if (!reset && access_valid)
      one_access_at_a_time : assert (!request_pending && (state == STATE_SWEEP || state == STATE_IDLE));
    if (!reset && context_sq_read_valid)
      sq_read_in_range : assert ({1'b0, context_sq_read_queue} < 8'(QUEUE_PAIRS));
  end

endmodule
