// The engine's stop on the register ring, one ring_clk cycle from ring_in to ring_out. Requests
// for RING_NODE are taken off the ring and handed to the crossing, or answered at once in their
// own slot with busy (an access is in progress) or error (the core is not ready, or the address
// maps to no register). The response of a finished access waits for the first empty slot.
module nqe_ring_node #(
  parameter int         QUEUE_PAIRS = 128,
  parameter logic [4:0] RING_NODE   = 5'd1
) (
  input  logic        ring_clk,
  input  logic        reset,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // Crossing
  input  logic        ring_core_ready,
  input  logic        request_idle,
  output logic        request_start,
  output logic        request_write,
  output logic [19:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [2:0] KIND_READ           = 3'd0;
  localparam logic [2:0] KIND_WRITE          = 3'd1;
  localparam logic [2:0] KIND_READ_RESPONSE  = 3'd4;
  localparam logic [2:0] KIND_WRITE_RESPONSE = 3'd5;
  localparam logic [2:0] KIND_BUSY           = 3'd6;
  localparam logic [2:0] KIND_ERROR          = 3'd7;

  localparam logic [19:0] QUEUE_END = 20'h100 + 20'(16 * QUEUE_PAIRS);

  logic [2:0]  in_kind;
  logic [4:0]  in_node;
  logic [3:0]  in_sequence;
  logic [19:0] in_address;
  logic        is_request;
  logic        mapped;
  logic        in_progress;
  logic        answer_pending;
  logic        busy;
  logic        accept;
  logic [2:0]  reject_kind;
  logic        insert;

  logic        held_write;
  logic [3:0]  held_sequence;
  logic [19:0] held_address;
  logic        held_error;
  logic [31:0] held_data;

  logic [2:0]  response_kind;
  logic [31:0] response_word;

  // Flit fields
  assign in_kind     = ring_in_data[63:61];
  assign in_node     = ring_in_data[60:56];
  assign in_sequence = ring_in_data[55:52];
  assign in_address  = ring_in_data[51:32];

  assign is_request = ring_in_valid
                    && (in_kind == KIND_READ || in_kind == KIND_WRITE)
                    && in_node == RING_NODE;

  // Register map
  always_comb begin
    if (in_address < 20'h007)
      mapped = 1'b1;
    else if (in_address >= 20'h008 && in_address <= 20'h00E)
      mapped = 1'b1;
    else if (in_address == 20'h010)
      mapped = 1'b1;
    else if (in_address >= 20'h020 && in_address <= 20'h02F)
      mapped = 1'b1;
    else if (in_address >= 20'h100 && in_address < QUEUE_END)
      mapped = in_address[3:0] <= 4'd8;
    else
      mapped = 1'b0;
  end

  // Immediate answers
  assign busy        = in_progress || !request_idle;
  assign accept      = is_request && ring_core_ready && !busy && mapped;
  assign reject_kind = (ring_core_ready && busy) ? KIND_BUSY : KIND_ERROR;
  assign insert      = !ring_in_valid && answer_pending;

  // Crossing request
  assign request_start   = accept;
  assign request_write   = in_kind == KIND_WRITE;
  assign request_address = in_address;
  assign request_data    = ring_in_data[31:0];

  // Access tracking
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      in_progress    <= 1'b0;
      answer_pending <= 1'b0;
    end
    else begin
      if (accept)
        in_progress <= 1'b1;
      else if (insert)
        in_progress <= 1'b0;

      if (response_valid)
        answer_pending <= 1'b1;
      else if (insert)
        answer_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_write    <= request_write;
      held_sequence <= in_sequence;
      held_address  <= in_address;
    end
    if (response_valid) begin
      held_error <= response_error;
      held_data  <= response_data;
    end
  end

  // Response of a finished access
  always_comb begin
    if (held_error) begin
      response_kind = KIND_ERROR;
      response_word = 32'd0;
    end
    else if (held_write) begin
      response_kind = KIND_WRITE_RESPONSE;
      response_word = 32'd0;
    end
    else begin
      response_kind = KIND_READ_RESPONSE;
      response_word = held_data;
    end
  end

  // Output slot
  always_ff @(posedge ring_clk) begin
    if (reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= (ring_in_valid && !accept) || insert;
  end

  always_ff @(posedge ring_clk) begin
    if (is_request && !accept)
      ring_out_data <= {reject_kind, RING_NODE, in_sequence, in_address, 32'd0};
    else if (insert)
      ring_out_data <= {response_kind, RING_NODE, held_sequence, held_address, response_word};
    else
      ring_out_data <= ring_in_data;
  end

  // Node rules
  always_ff @(posedge ring_clk) begin
    if (!reset && response_valid)
      response_when_busy : assert (in_progress && !answer_pending);
  end

endmodule
