// Doorbell decode: capture, check in a stage of its own, then write from a register.
// The check reads the queue's enable and size, so keeping it out of the write cycle lets the CQ
// update take the new head from a register.
module nqe_doorbell #(
  parameter int QUEUE_PAIRS = 128
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         core_ready,

  input  logic                         db_valid,
  output logic                         db_ready,
  input  logic [63:0]                  db_data,

  input  logic [QUEUE_PAIRS-1:0]       sq_enabled,
  input  logic [QUEUE_PAIRS-1:0]       cq_enabled,
  input  logic [QUEUE_PAIRS-1:0][11:0] sq_last_slot,
  input  logic [QUEUE_PAIRS-1:0][11:0] cq_last_slot,

  input  logic                         config_valid,
  input  logic                         config_is_cq,
  input  logic [6:0]                   config_queue,
  input  logic [31:0]                  config_data,

  output logic                         doorbell_write_valid,
  output logic                         doorbell_write_is_cq,
  output logic [6:0]                   doorbell_write_queue,
  output logic [11:0]                  doorbell_write_value,
  output logic                         invalid_doorbell
);

  // Port register
  logic        capture_valid;
  logic [63:0] capture_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      db_ready      <= 1'b0;
      capture_valid <= 1'b0;
    end
    else begin
      db_ready      <= core_ready;
      capture_valid <= db_valid & db_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= db_data;
  end

  // Queue state padded to 128 queues
  // A queue at or beyond QUEUE_PAIRS then reads as disabled, so its doorbell is invalid.
  logic [127:0]       sq_enabled_all;
  logic [127:0]       cq_enabled_all;
  logic [127:0][11:0] sq_last_slot_all;
  logic [127:0][11:0] cq_last_slot_all;

  assign sq_enabled_all   = 128'(sq_enabled);
  assign cq_enabled_all   = 128'(cq_enabled);
  assign sq_last_slot_all = (128 * 12)'(sq_last_slot);
  assign cq_last_slot_all = (128 * 12)'(cq_last_slot);

  // Check
  logic [31:0] offset;
  logic [31:0] value;
  logic [6:0]  queue;
  logic        is_cq;
  logic        offset_valid;
  logic        queue_enabled;
  logic [11:0] last_slot;
  logic        value_valid;
  logic        disabling;
  logic        doorbell_valid;

  assign offset        = capture_data[63:32];
  assign value         = capture_data[31:0];
  assign queue         = offset[9:3];
  assign is_cq         = offset[2];
  assign offset_valid  = (offset[1:0] == 2'd0) && (offset[31:10] == 22'd0)
                         && (32'(queue) < QUEUE_PAIRS);
  assign queue_enabled = is_cq ? cq_enabled_all[queue] : sq_enabled_all[queue];
  assign last_slot     = is_cq ? cq_last_slot_all[queue] : sq_last_slot_all[queue];
  assign value_valid   = (value[31:12] == 20'd0) && (value[11:0] <= last_slot);

  // A disable of the same queue in this cycle goes first
  assign disabling      = config_valid && (config_is_cq == is_cq) && (config_queue == queue)
                          && !config_data[31];
  assign doorbell_valid = offset_valid && queue_enabled && value_valid && !disabling;

  // Write register
  always_ff @(posedge clk) begin
    if (reset) begin
      doorbell_write_valid <= 1'b0;
      invalid_doorbell     <= 1'b0;
    end
    else begin
      doorbell_write_valid <= capture_valid & doorbell_valid;
      invalid_doorbell     <= capture_valid & ~doorbell_valid;
    end
  end

  always_ff @(posedge clk) begin
    doorbell_write_is_cq <= is_cq;
    doorbell_write_queue <= queue;
    doorbell_write_value <= value[11:0];
  end

endmodule
