// Logic that release 1.1 adds to the routed 1.0 layout: whether a write or a flush is held for the
// configured and for the status queue. The inputs are the registers' inverted outputs (the flops
// have QN only), named after the registers they come from; the outputs take the place of the
// 1.0 net that gave "no write outstanding and no flush in flight" to every CQ.
module nqe_eco_cone (
  input  logic [6:0]   config_queue_n,
  input  logic [6:0]   request_queue_n,
  input  logic         stage5_valid_n,
  input  logic [1:0]   post_result_action_n,
  input  logic [6:0]   stage5_cq_n,
  input  logic [55:0]  queue_cq_n,
  input  logic [2:0]   queue_read_pointer_n,
  input  logic [3:0]   queue_count_n,
  input  logic [111:0] response_cq_n,
  input  logic [3:0]   response_read_pointer_n,
  input  logic [4:0]   response_count_n,
  input  logic [27:0]  flush_queue_n,
  input  logic [2:0]   flush_count_n,
  input  logic         cq_flush_valid_n,
  input  logic [6:0]   cq_flush_cq_n,
  output logic         config_idle,
  output logic         status_idle
);

  localparam logic [1:0] ACTION_POST = 2'd0;

  logic [1:0][6:0]  query_n;
  logic             write_valid;
  logic [7:0]       queue_held;
  logic [15:0]      response_held;
  logic [1:0]       held;

  // Equal values have equal complements, so the CQ numbers are compared as the flops give them
  assign query_n     = {request_queue_n, config_queue_n};
  assign write_valid = ~stage5_valid_n & (~post_result_action_n == ACTION_POST);

  // Entries and records in use
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      queue_held[index] = 4'(3'(3'(index) - ~queue_read_pointer_n)) < ~queue_count_n;
    end
    for (int index = 0; index < 16; index++) begin
      response_held[index] = 5'(4'(4'(index) - ~response_read_pointer_n)) < ~response_count_n;
    end
  end

  // Writes and flushes of each queried CQ
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      held[side] = write_valid & (stage5_cq_n == query_n[side]);
      held[side] = held[side] | (~cq_flush_valid_n & (cq_flush_cq_n == query_n[side]));
      for (int index = 0; index < 8; index++) begin
        if (queue_held[index] && queue_cq_n[index * 7 +: 7] == query_n[side])
          held[side] = 1'b1;
      end
      for (int index = 0; index < 16; index++) begin
        if (response_held[index] && response_cq_n[index * 7 +: 7] == query_n[side])
          held[side] = 1'b1;
      end
      for (int index = 0; index < 4; index++) begin
        if (3'(index) < ~flush_count_n && flush_queue_n[index * 7 +: 7] == query_n[side])
          held[side] = 1'b1;
      end
    end
  end

  assign config_idle = ~held[0];
  assign status_idle = ~held[1];

endmodule
