// Carries one register access at a time between ring_clk and clk with a four-phase request and
// acknowledge, each level passing through nqe_sync. The ring side loads the request payload while
// the handshake is idle and raises the request a cycle later, and the core side captures the
// payload when it sees the request, runs the access and answers with its own payload and the
// acknowledge. If the core resets while the ring side waits, the ring side sees core_ready fall and
// ends the access with an error, and an access abandoned by a ring reset completes in the core with
// its response dropped.
module nqe_ring_crossing (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        request_start,
  input  logic        request_write,
  input  logic [19:0] request_address,
  input  logic [31:0] request_data,
  output logic        request_idle,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        ring_core_ready,

  // Core side
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [19:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  typedef enum logic [2:0] {
    RING_ARMING,
    RING_IDLE,
    RING_LAUNCH,
    RING_WAIT,
    RING_RELEASE
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_ARMING,
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ANSWER
  } core_state_t;

  ring_state_t ring_state;
  core_state_t core_state;

  logic        request_level;
  logic        payload_write;
  logic [19:0] payload_address;
  logic [31:0] payload_data;
  logic        ring_error;

  logic        acknowledge_level;
  logic [31:0] answer_data;
  logic        abandoned;

  logic        request_seen;
  logic        acknowledge_seen;

  // Synchronizers
  nqe_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  nqe_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_seen)
  );

  nqe_sync #(.WIDTH(1)) u_ready_sync (
    .clk      (ring_clk),
    .async_in (core_ready),
    .sync_out (ring_core_ready)
  );

  // Ring side handshake
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_state     <= RING_ARMING;
      request_level  <= 1'b0;
      response_valid <= 1'b0;
      ring_error     <= 1'b0;
    end
    else begin
      response_valid <= 1'b0;
      case (ring_state)
        RING_ARMING: begin
          if (!acknowledge_seen)
            ring_state <= RING_IDLE;
        end
        RING_IDLE: begin
          if (request_start)
            ring_state <= RING_LAUNCH;
        end
        RING_LAUNCH: begin
          request_level <= 1'b1;
          ring_state    <= RING_WAIT;
        end
        RING_WAIT: begin
          if (acknowledge_seen) begin
            request_level <= 1'b0;
            ring_error    <= 1'b0;
            ring_state    <= RING_RELEASE;
          end
          else if (!ring_core_ready) begin
            request_level <= 1'b0;
            ring_error    <= 1'b1;
            ring_state    <= RING_RELEASE;
          end
        end
        RING_RELEASE: begin
          if (!acknowledge_seen) begin
            response_valid <= 1'b1;
            ring_state     <= RING_IDLE;
          end
        end
        default: ring_state <= RING_ARMING;
      endcase
    end
  end

  assign request_idle   = ring_state == RING_IDLE;
  assign response_error = ring_error;

  // Ring side payload, loaded only while idle
  always_ff @(posedge ring_clk) begin
    if (request_idle && request_start) begin
      payload_write   <= request_write;
      payload_address <= request_address;
      payload_data    <= request_data;
    end
  end

  // Answer capture, qualified by the acknowledge synchronizer
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_WAIT && acknowledge_seen)
      response_data <= answer_data;
  end

  // Core side handshake
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_state        <= CORE_ARMING;
      acknowledge_level <= 1'b0;
      access_valid      <= 1'b0;
      abandoned         <= 1'b0;
    end
    else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_ARMING: begin
          if (!request_seen)
            core_state <= CORE_IDLE;
        end
        CORE_IDLE: begin
          if (request_seen) begin
            access_valid <= 1'b1;
            abandoned    <= 1'b0;
            core_state   <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          // A request that falls before the answer was dropped by a ring reset
          if (!request_seen)
            abandoned <= 1'b1;
          if (access_done) begin
            if (abandoned || !request_seen) begin
              core_state <= CORE_IDLE;
            end
            else begin
              acknowledge_level <= 1'b1;
              core_state        <= CORE_ANSWER;
            end
          end
        end
        CORE_ANSWER: begin
          if (!request_seen) begin
            acknowledge_level <= 1'b0;
            core_state        <= CORE_IDLE;
          end
        end
        default: core_state <= CORE_ARMING;
      endcase
    end
  end

  // Request capture, qualified by the request synchronizer
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      access_write      <= payload_write;
      access_address    <= payload_address;
      access_write_data <= payload_data;
    end
  end

  // Answer payload, loaded before the acknowledge rises
  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS && access_done)
      answer_data <= access_read_data;
  end

  // Handshake rules
  always_ff @(posedge ring_clk) begin
    if (!ring_reset && request_start)
      start_when_idle : assert (request_idle);
  end

  always_ff @(posedge clk) begin
    if (!core_reset && access_done)
      done_when_busy : assert (core_state == CORE_ACCESS);
  end

endmodule
