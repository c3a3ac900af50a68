// AXI write of completion queue entries and tracking of their B responses.
// Built entries wait in a short queue for the output register, which drives AW and W as two
// independent handshakes. When the output is taken from a queue holding slots 2j and 2j+1 of one
// CQ, both go in one beat. Each issued write leaves its CQ, vector and entry count in a FIFO that
// the in-order B responses pop.
module nqe_axi_write #(
  parameter int WRITE_QUEUE_DEPTH = 8,
  parameter int RESPONSE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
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
  output logic         writes_outstanding
);

  localparam int QUEUE_BITS = $clog2(WRITE_QUEUE_DEPTH);
  localparam int RESPONSE_BITS = $clog2(RESPONSE_DEPTH);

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

  pending_t                  queue [WRITE_QUEUE_DEPTH];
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
  logic                      load;
  logic [1:0]                taken;
  logic [1:0]                from_queue;
  logic                      push;

  logic                      ready;
  logic                      out_valid;
  logic                      out_finish;
  logic                      out_free;
  response_t                 out_response;

  response_t                 responses [RESPONSE_DEPTH];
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

  assign out_valid     = m_axi_awvalid | m_axi_wvalid;
  assign out_finish    = out_valid & (~m_axi_awvalid | m_axi_awready) & (~m_axi_wvalid | m_axi_wready);
  assign out_free      = ~out_valid | out_finish;
  assign response_room = response_count <= (RESPONSE_BITS + 1)'(RESPONSE_DEPTH - 2);
  assign load          = ready & out_free & response_room & first_valid;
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

  always_ff @(posedge clk) begin
    if (push)
      queue[queue_write_pointer] <= incoming;
  end

  // Output register, AW and W held until each is accepted
  always_ff @(posedge clk) begin
    if (reset) begin
      ready         <= 1'b0;
      m_axi_bready  <= 1'b0;
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
    end
    else begin
      ready         <= core_ready;
      m_axi_bready  <= core_ready;
      m_axi_awvalid <= load | (m_axi_awvalid & ~m_axi_awready);
      m_axi_wvalid  <= load | (m_axi_wvalid & ~m_axi_wready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axi_awaddr <= {first.address, 5'd0};
      if (pair) begin
        m_axi_wdata <= {second_entry, first.entry};
        m_axi_wstrb <= '1;
      end
      else if (first.slot[0]) begin
        m_axi_wdata <= {first.entry, 128'd0};
        m_axi_wstrb <= 32'hFFFF_0000;
      end
      else begin
        m_axi_wdata <= {128'd0, first.entry};
        m_axi_wstrb <= 32'h0000_FFFF;
      end
      out_response <= '{cq: first.cq, vector: first.vector, irq_enable: first.irq_enable,
                        entries: pair ? 2'd2 : 2'd1};
    end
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
      response_write_pointer <= response_write_pointer + RESPONSE_BITS'(out_finish);
      response_count         <= response_count + (RESPONSE_BITS + 1)'(out_finish)
                                - (RESPONSE_BITS + 1)'(b_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (out_finish)
      responses[response_write_pointer] <= out_response;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_count_valid      <= 1'b0;
      count_completion     <= 2'd0;
      cq_write_error_valid <= 1'b0;
      writes_outstanding   <= 1'b0;
    end
    else begin
      irq_count_valid      <= b_valid & (b_resp == 2'd0) & b_head.irq_enable;
      count_completion     <= (b_valid & (b_resp == 2'd0)) ? b_head.entries : 2'd0;
      cq_write_error_valid <= b_valid & (b_resp != 2'd0);
      writes_outstanding   <= write_valid | (queue_count != '0) | out_valid
                              | (response_count != '0) | b_valid;
    end
  end

  always_ff @(posedge clk) begin
    irq_count_vector  <= b_head.vector;
    irq_count_entries <= b_head.entries;
    cq_write_error_cq <= b_head.cq;
  end

  // Rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(b_valid && response_count == '0))
        else $error("B response with no write outstanding");
      assert (!(push && queue_count == (QUEUE_BITS + 1)'(WRITE_QUEUE_DEPTH)))
        else $error("AXI write queue overflow");
      assert (!(m_axi_wvalid && m_axi_awaddr[4:0] != 5'd0))
        else $error("write address not aligned to the beat");
      assert (!(write_valid && !ready))
        else $error("completion write before the core was ready");
    end
  end

endmodule
