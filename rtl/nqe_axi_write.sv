// AXI write of completion queue entries and tracking of their B responses.
// Built entries wait in a short queue for the output register, which drives AW and W as two
// independent handshakes. When the output is taken from a queue holding slots 2j and 2j+1 of one
// CQ, both go in one beat. A skid register behind the output catches the write that was built while
// AW or W stalled, so the ready inputs reach only the output registers. Each built write leaves its
// CQ, vector and entry count in a FIFO that the in-order B responses pop. Two queries ask whether a
// CQ has a write on the input, in the queue or awaiting its B response.
module nqe_axi_write #(
  parameter int WRITE_QUEUE_DEPTH = 8,
  parameter int RESPONSE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         write_valid,
  input  logic [6:0]   write_cq,
  input  logic [11:0]  write_slot,
  input  logic [63:5]  write_address,
  input  logic [127:0] write_entry,
  input  logic [6:0]   write_vector,
  input  logic         write_irq_enable,
  output logic [1:0]   write_dequeue,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [63:0]  m_axi_awaddr,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  output logic         irq_count_valid,
  output logic [6:0]   irq_count_vector,
  output logic [1:0]   irq_count_entries,
  output logic [1:0]   count_completion,
  output logic         cq_write_error_valid,
  output logic [6:0]   cq_write_error_cq,
  input  logic [1:0][6:0] busy_query_cq,
  output logic [1:0]   busy_query_held
);

  localparam int QUEUE_BITS = $clog2(WRITE_QUEUE_DEPTH);
  localparam int RESPONSE_BITS = $clog2(RESPONSE_DEPTH);
  localparam int GATE_BITS = 32;

  typedef struct packed {
    logic [6:0]   cq;
    logic [11:0]  slot;
    logic [58:0]  address;
    logic [127:0] entry;
    logic [6:0]   vector;
    logic         irq_enable;
  } pending_t;

  typedef struct packed {
    logic [6:0] cq;
    logic [6:0] vector;
    logic       irq_enable;
    logic [1:0] entries;
  } response_t;

  localparam int ENTRY_BITS = $bits(pending_t);
  localparam int ENTRY_SLICES = (ENTRY_BITS + GATE_BITS - 1) / GATE_BITS;

  // Slices of these registers sit behind separate clock gates, so each has several driving blocks.
  // They are packed arrays, because an unpacked one written from several clocks reads back as
  // one memory that the register checks can't map to flops.
  /* verilator lint_off MULTIDRIVEN */
  pending_t [WRITE_QUEUE_DEPTH-1:0] queue;
  /* verilator lint_on MULTIDRIVEN */
  logic [QUEUE_BITS-1:0]     queue_read_pointer;
  logic [QUEUE_BITS-1:0]     queue_write_pointer;
  logic [QUEUE_BITS:0]       queue_count;
  pending_t                  incoming;
  pending_t                  first;
  logic [6:0]                second_cq;
  logic [11:0]               second_slot;
  logic [127:0]              second_entry;
  logic                      first_valid;
  logic                      second_valid;
  logic                      pair;
  logic                      can_build;
  logic                      load;
  logic [1:0]                taken;
  logic [1:0]                from_queue;
  logic                      push;
  logic [WRITE_QUEUE_DEPTH-1:0] entry_loads;

  logic                      ready;
  logic [63:5]               build_address;
  logic [255:0]              build_data;
  logic [1:0]                build_lanes;
  response_t                 build_response;

  logic                      skid_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [63:5]               skid_address;
  logic [255:0]              skid_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]                skid_lanes;

  logic                      address_pending;
  logic                      data_pending;
  logic [63:5]               output_address;
  logic [255:0]              output_data;
  logic [1:0]                output_lanes;
  logic                      out_valid;
  logic                      out_finish;
  logic                      out_free;
  logic                      out_take;
  logic [63:5]               next_address;
  logic [255:0]              next_data;
  logic [1:0]                next_lanes;
  logic                      address_valid_next;
  logic                      data_valid_next;
  logic [63:5]               address_next;
  logic [255:0]              data_next;
  logic [1:0]                lanes_next;

  /* verilator lint_off MULTIDRIVEN */
  response_t [RESPONSE_DEPTH-1:0] responses;
  /* verilator lint_on MULTIDRIVEN */
  logic [RESPONSE_BITS-1:0]  response_read_pointer;
  logic [RESPONSE_BITS-1:0]  response_write_pointer;
  logic [RESPONSE_BITS:0]    response_count;
  logic                      response_room;
  logic                      b_valid;
  logic [1:0]                b_resp;
  response_t                 b_head;

  assign incoming = '{cq: write_cq, slot: write_slot, address: write_address, entry: write_entry,
                      vector: write_vector, irq_enable: write_irq_enable};

  // Candidates for the output: queue head and the entry behind it, or the incoming entry
  always_comb begin
    first        = queue[queue_read_pointer];
    second_cq    = queue[QUEUE_BITS'(queue_read_pointer + 1'b1)].cq;
    second_slot  = queue[QUEUE_BITS'(queue_read_pointer + 1'b1)].slot;
    second_entry = queue[QUEUE_BITS'(queue_read_pointer + 1'b1)].entry;
    first_valid  = queue_count != '0;
    second_valid = queue_count > (QUEUE_BITS + 1)'(1);
    if (queue_count == '0) begin
      first       = incoming;
      first_valid = write_valid;
    end
    else if (queue_count == (QUEUE_BITS + 1)'(1)) begin
      second_cq    = write_cq;
      second_slot  = write_slot;
      second_entry = write_entry;
      second_valid = write_valid;
    end
  end

  // Slots 2j and 2j+1 of one CQ share a beat; slot size-1 and slot 0 never do
  assign pair = second_valid & ~first.slot[0] & second_slot[0]
                & (second_cq == first.cq) & (second_slot[11:1] == first.slot[11:1]);

  // A write is built whenever the skid register is empty, so the choice needs no ready input
  assign response_room = response_count != (RESPONSE_BITS + 1)'(RESPONSE_DEPTH);
  assign can_build     = ready & ~skid_valid & response_room;
  assign load          = can_build & first_valid;
  assign taken         = load ? (pair ? 2'd2 : 2'd1) : 2'd0;

  // Entries taken from the queue itself, the rest of taken is the incoming entry
  always_comb begin
    if (queue_count >= (QUEUE_BITS + 1)'(2))
      from_queue = taken;
    else if (queue_count == (QUEUE_BITS + 1)'(1))
      from_queue = (taken != 2'd0) ? 2'd1 : 2'd0;
    else
      from_queue = 2'd0;
  end

  assign push          = write_valid & (taken == from_queue);
  assign write_dequeue = taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read_pointer  <= '0;
      queue_write_pointer <= '0;
      queue_count         <= '0;
    end
    else begin
      queue_read_pointer  <= queue_read_pointer + QUEUE_BITS'(from_queue);
      queue_write_pointer <= queue_write_pointer + QUEUE_BITS'(push);
      queue_count         <= queue_count + (QUEUE_BITS + 1)'(push) - (QUEUE_BITS + 1)'(from_queue);
    end
  end

  // Queue entries, gated by slice
  // Each gate works out push for its own entry. With one entry held, that entry sits just below
  // the write pointer, so the pair test reads it directly and the read multiplexer stays out of
  // the enable, which must settle before the gate's clock edge.
  for (genvar index = 0; index < WRITE_QUEUE_DEPTH; index++) begin : g_queue
    localparam int BELOW = (index + WRITE_QUEUE_DEPTH - 1) % WRITE_QUEUE_DEPTH;

    logic pairs_below;
    logic entry_push;

    assign pairs_below = ~queue[BELOW].slot[0] & write_slot[0] & (write_cq == queue[BELOW].cq)
                         & (write_slot[11:1] == queue[BELOW].slot[11:1]);

    always_comb begin
      if (queue_count >= (QUEUE_BITS + 1)'(2))
        entry_push = write_valid;
      else if (queue_count == (QUEUE_BITS + 1)'(1))
        entry_push = write_valid & ~(can_build & pairs_below);
      else
        entry_push = write_valid & ~can_build;
    end

    assign entry_loads[index] = entry_push & (queue_write_pointer == QUEUE_BITS'(index));

    for (genvar slice = 0; slice < ENTRY_SLICES; slice++) begin : g_slice
      localparam int LOW = GATE_BITS * slice;
      localparam int HIGH = (LOW + GATE_BITS < ENTRY_BITS) ? LOW + GATE_BITS - 1 : ENTRY_BITS - 1;

      logic entry_clock;

      nqe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_loads[index]),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        queue[index][HIGH:LOW] <= incoming[HIGH:LOW];
      end
    end
  end

  // Built write, with one strobe bit for each 16-byte lane
  always_comb begin
    build_address = first.address;
    if (pair) begin
      build_data  = {second_entry, first.entry};
      build_lanes = 2'b11;
    end
    else if (first.slot[0]) begin
      build_data  = {first.entry, 128'd0};
      build_lanes = 2'b10;
    end
    else begin
      build_data  = {128'd0, first.entry};
      build_lanes = 2'b01;
    end
    build_response = '{cq: first.cq, vector: first.vector, irq_enable: first.irq_enable,
                       entries: pair ? 2'd2 : 2'd1};
  end

  // Skid register, eight gates for the data and two for the address and lanes
  logic [9:0] skid_clock;

  for (genvar slice = 0; slice < 10; slice++) begin : g_skid
    nqe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clock (skid_clock[slice])
    );
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_skid_data
    always_ff @(posedge skid_clock[slice]) begin
      skid_data[GATE_BITS*slice +: GATE_BITS] <= build_data[GATE_BITS*slice +: GATE_BITS];
    end
  end

  always_ff @(posedge skid_clock[8]) begin
    skid_address[36:5] <= build_address[36:5];
  end

  always_ff @(posedge skid_clock[9]) begin
    skid_address[63:37] <= build_address[63:37];
    skid_lanes          <= build_lanes;
  end

  assign out_valid  = address_pending | data_pending;
  assign out_finish = out_valid & (~address_pending | m_axi_awready)
                      & (~data_pending | m_axi_wready);
  assign out_free   = ~out_valid | out_finish;
  assign out_take   = out_free & (skid_valid | load);

  assign next_address = skid_valid ? skid_address : build_address;
  assign next_data    = skid_valid ? skid_data : build_data;
  assign next_lanes   = skid_valid ? skid_lanes : build_lanes;

  // Output register, AW and W held until each is accepted
  // The port registers hold from internal copies, so that they drive the pins alone.
  assign address_valid_next = out_free ? (skid_valid | load) : (address_pending & ~m_axi_awready);
  assign data_valid_next    = out_free ? (skid_valid | load) : (data_pending & ~m_axi_wready);
  assign address_next       = out_take ? next_address : output_address;
  assign data_next          = out_take ? next_data : output_data;
  assign lanes_next         = out_take ? next_lanes : output_lanes;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready           <= 1'b0;
      m_axi_bready    <= 1'b0;
      skid_valid      <= 1'b0;
      address_pending <= 1'b0;
      data_pending    <= 1'b0;
      m_axi_awvalid   <= 1'b0;
      m_axi_wvalid    <= 1'b0;
    end
    else begin
      ready           <= core_ready;
      m_axi_bready    <= core_ready;
      skid_valid      <= (skid_valid | load) & ~out_free;
      address_pending <= address_valid_next;
      data_pending    <= data_valid_next;
      m_axi_awvalid   <= address_valid_next;
      m_axi_wvalid    <= data_valid_next;
    end
  end

  // The output copies stay on the free clock. Their enable (out_take) follows m_axi_awready and
  // m_axi_wready in the same cycle, which is too late for a clock gate.
  always_ff @(posedge clk) begin
    output_address <= address_next;
    output_data    <= data_next;
    output_lanes   <= lanes_next;
    m_axi_awaddr   <= {address_next, 5'd0};
    m_axi_wdata    <= data_next;
    m_axi_wstrb    <= {{16{lanes_next[1]}}, {16{lanes_next[0]}}};
  end

  // Responses, in order
  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end
    else begin
      b_valid <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= m_axi_bresp;
  end

  assign b_head = responses[response_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      response_read_pointer  <= '0;
      response_write_pointer <= '0;
      response_count         <= '0;
    end
    else begin
      response_read_pointer  <= response_read_pointer + RESPONSE_BITS'(b_valid);
      response_write_pointer <= response_write_pointer + RESPONSE_BITS'(load);
      response_count         <= response_count + (RESPONSE_BITS + 1)'(load)
                                - (RESPONSE_BITS + 1)'(b_valid);
    end
  end

  // A write's response record is written when it is built, ahead of its B response
  for (genvar index = 0; index < RESPONSE_DEPTH; index++) begin : g_responses
    logic record_load;
    logic record_clock;

    assign record_load = load & (response_write_pointer == RESPONSE_BITS'(index));

    nqe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (record_load),
      .test_enable (scan_en),
      .gated_clock (record_clock)
    );

    always_ff @(posedge record_clock) begin
      responses[index] <= build_response;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_count_valid      <= 1'b0;
      count_completion     <= 2'd0;
      cq_write_error_valid <= 1'b0;
    end
    else begin
      irq_count_valid      <= b_valid & (b_resp == 2'd0) & b_head.irq_enable;
      count_completion     <= (b_valid & (b_resp == 2'd0)) ? b_head.entries : 2'd0;
      cq_write_error_valid <= b_valid & (b_resp != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    irq_count_vector  <= b_head.vector;
    irq_count_entries <= b_head.entries;
    cq_write_error_cq <= b_head.cq;
  end

  // Writes held for a CQ
  // A response record stays until the cycle after its B response, so a write counts as held
  // in the cycle in which its response arrives.
  logic [WRITE_QUEUE_DEPTH-1:0] queue_held;
  logic [RESPONSE_DEPTH-1:0]    response_held;

  always_comb begin
    for (int index = 0; index < WRITE_QUEUE_DEPTH; index++) begin
      queue_held[index] = (QUEUE_BITS + 1)'(QUEUE_BITS'(QUEUE_BITS'(index) - queue_read_pointer))
                          < queue_count;
    end
    for (int index = 0; index < RESPONSE_DEPTH; index++) begin
      response_held[index] = (RESPONSE_BITS + 1)'(RESPONSE_BITS'(RESPONSE_BITS'(index)
                                                     - response_read_pointer)) < response_count;
    end
  end

  always_comb begin
    for (int query = 0; query < 2; query++) begin
      busy_query_held[query] = write_valid & (write_cq == busy_query_cq[query]);
      for (int index = 0; index < WRITE_QUEUE_DEPTH; index++) begin
        if (queue_held[index] && queue[index].cq == busy_query_cq[query])
          busy_query_held[query] = 1'b1;
      end
      for (int index = 0; index < RESPONSE_DEPTH; index++) begin
        if (response_held[index] && responses[index].cq == busy_query_cq[query])
          busy_query_held[query] = 1'b1;
      end
    end
  end

  // Rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(b_valid && response_count == '0))
        else $error("B response with no write outstanding");
      assert (!(push && queue_count == (QUEUE_BITS + 1)'(WRITE_QUEUE_DEPTH)))
        else $error("AXI write queue overflow");
      assert (entry_loads == (push ? WRITE_QUEUE_DEPTH'(1) << queue_write_pointer : '0))
        else $error("queue entry gates out of step with push");
      assert (!(out_valid && response_count == '0))
        else $error("write on the port with no response record");
      assert (m_axi_awvalid == address_pending && m_axi_wvalid == data_pending)
        else $error("AXI write valid out of step with its copy");
      assert (!(skid_valid && !out_valid))
        else $error("skid register full behind an empty output");
      assert (!(write_valid && !ready))
        else $error("completion write before the core was ready");
    end
  end

endmodule
