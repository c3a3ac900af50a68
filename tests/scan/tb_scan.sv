// Scan shift through every chain of the stitched nqe netlist
`timescale 1ns/1ps

module tb_scan;

  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
  localparam int COMPARED_BITS = 256;

  // The ring clock runs at a period of its own, so a chain that strays into
  // the other clock domain loses or repeats bits and fails.
  localparam realtime CLK_PERIOD = 10ns;
  localparam realtime RING_PERIOD = 13ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Functional outputs
  wire         m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready;
  wire [63:0]  m_axi_araddr, m_axi_awaddr;
  wire [7:0]   m_axi_arlen;
  wire [255:0] m_axi_wdata;
  wire [31:0]  m_axi_wstrb;
  wire         db_ready, irq_valid, cmd_valid, cpl_credit, ring_out_valid;
  wire [6:0]   irq_vector;
  wire [511:0] cmd_data;
  wire [63:0]  ring_out_data;

  // Functional inputs and resets rest at 0, because scan_en masks them all.
  nqe u_nqe (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (256'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b0),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b0),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (2'd0),
    .db_valid       (1'b0),
    .db_ready       (db_ready),
    .db_data        (64'd0),
    .irq_valid      (irq_valid),
    .irq_ready      (1'b0),
    .irq_vector     (irq_vector),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (1'b0),
    .cmd_data       (cmd_data),
    .cpl_valid      (1'b0),
    .cpl_data       (128'd0),
    .cpl_credit     (cpl_credit),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Chain lengths and patterns
  int length [CHAINS];
  int cycles [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    int seed;
    int longest_core;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest_core = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan: no length for chain %0d (+length_%0d=N)", chain, chain);
      if (chain != RING_CHAIN && length[chain] > longest_core) longest_core = length[chain];
    end

    // Every chain of a clock shifts for as many cycles as its longest chain needs
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles[chain] = (chain == RING_CHAIN ? length[chain] : longest_core) + COMPARED_BITS;
      for (int bit_index = 0; bit_index < cycles[chain]; bit_index++)
        pattern[chain].push_back(1'($urandom));
    end
  end

  // Drive and check, one chain
  // Before edge k the chain's scan_in carries bit k. The last flop holds bit
  // k - length + 1 after edge k, complemented once for every SDFH flop on the
  // way because each shifts its SI to QN inverted. Before then it must still
  // be unknown from power-up, which pins the delay to the reported length.
  task automatic shift_chain(input int chain);
    bit odd = length[chain] % 2;
    logic expected;
    for (int edge_index = 0; edge_index < cycles[chain]; edge_index++) begin
      scan_in[chain] = pattern[chain][edge_index];
      if (chain == RING_CHAIN) @(posedge ring_clk); else @(posedge clk);
      if (chain == RING_CHAIN) @(negedge ring_clk); else @(negedge clk);
      if (edge_index < length[chain] - 1)
        expected = 1'bx;
      else
        expected = pattern[chain][edge_index - length[chain] + 1] ^ odd;
      if (edge_index >= length[chain] - 1) compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 4)
          $display("scan: chain %0d after edge %0d: scan_out %b, expected %b", chain, edge_index, scan_out[chain], expected);
      end
    end
  endtask

  // Shifting
  initial begin
    int passed;
    int failed;

    #1ns;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int chain_index = chain;
        shift_chain(chain_index);
      join_none
    end
    wait fork;

    // Results
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= COMPARED_BITS) begin
        passed++;
        $display("PASS chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end
      else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d cycles wrong", chain, length[chain], mismatches[chain], cycles[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan: %0d chains failed", failed);
    $finish;
  end

endmodule
