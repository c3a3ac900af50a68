// Four-state check: no control output of nqe is unknown once reset has acted
`timescale 1ns / 1ps

module nqe_xcheck_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  wire          m_axi_arvalid;
  wire  [63:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  logic         m_axi_arready = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic [255:0] m_axi_rdata = 'x;
  logic [1:0]   m_axi_rresp = 'x;
  logic         m_axi_rlast = 'x;
  wire          m_axi_rready;
  wire          m_axi_awvalid;
  wire  [63:0]  m_axi_awaddr;
  logic         m_axi_awready = 1'b0;
  wire          m_axi_wvalid;
  wire  [255:0] m_axi_wdata;
  wire  [31:0]  m_axi_wstrb;
  logic         m_axi_wready = 1'b0;
  logic         m_axi_bvalid = 1'b0;
  logic [1:0]   m_axi_bresp = 'x;
  wire          m_axi_bready;
  logic         db_valid = 1'b0;
  logic [63:0]  db_data = 'x;
  wire          db_ready;
  wire          irq_valid;
  wire  [6:0]   irq_vector;
  logic         irq_ready = 1'b0;
  wire          cmd_valid;
  wire  [511:0] cmd_data;
  logic         cmd_ready = 1'b0;
  logic         cpl_valid = 1'b0;
  logic [127:0] cpl_data = 'x;
  wire          cpl_credit;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = 'x;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_data;

  nqe dut (.*);

  always #0.4545 clk = ~clk;

  initial begin
    #2.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Unknowns on control outputs, and on payloads while they are valid
  bit checking = 0;
  int unknowns = 0;

  always @(posedge clk) begin
    if (unknowns >= 20) begin
      $display("XCHECK FAIL: %0d cycles with unknown outputs", unknowns);
      $finish;
    end
    if (checking) begin
      if ($isunknown({m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, db_ready, irq_valid,
                      cmd_valid, cpl_credit, scan_out})
          || (m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arlen}))
          || (m_axi_awvalid === 1'b1 && $isunknown(m_axi_awaddr))
          || (m_axi_wvalid === 1'b1 && $isunknown(m_axi_wstrb))
          || (irq_valid === 1'b1 && $isunknown(irq_vector))
          || (cmd_valid === 1'b1 && $isunknown(cmd_data))) begin
        unknowns++;
        $error("unknown control output at %0t: arvalid %b rready %b awvalid %b wvalid %b bready %b db_ready %b irq_valid %b irq_vector %b cmd_valid %b cpl_credit %b",
               $time, m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, db_ready, irq_valid,
               irq_vector, cmd_valid, cpl_credit);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking && ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data)))) begin
      unknowns++;
      $error("unknown ring output at %0t: ring_out_valid %b ring_out_data %h", $time, ring_out_valid, ring_out_data);
    end
  end

  // Ring master: one access at a time
  bit [3:0] sequence_number = 0;

  task automatic ring_access(bit [2:0] kind, bit [19:0] address, bit [31:0] data, output bit [63:0] response);
    int waited;
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {kind, 5'd1, sequence_number, address, data};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 'x;
    sequence_number++;
    waited = 0;
    response = '0;
    while (waited < 200) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        response = ring_out_data;
        break;
      end
      waited++;
    end
    if (waited == 200)
      $error("ring access to %h had no response", address);
  endtask

  task automatic ring_write(bit [19:0] address, bit [31:0] data);
    bit [63:0] response;
    ring_access(3'd1, address, data, response);
    if (response[63:61] != 3'd5)
      $error("ring write of %h answered by %h", address, response);
  endtask

  // Host memory holds two NVM read commands at the SQ base
  function automatic bit [255:0] host_line(bit [63:0] address);
    bit [511:0] entry;
    entry = '0;
    entry[7:0] = 8'h02;
    entry[31:16] = 16'(address[6]);
    entry[63:32] = 32'd1;
    return address[5] ? entry[511:256] : entry[255:0];
  endfunction

  // AXI slave: reads in order, writes answered OKAY
  bit [63:0] read_addresses[$];
  int        read_lengths[$];
  int        read_beat = 0;
  int        write_responses = 0;

  always @(posedge clk) begin
    m_axi_arready <= 1'b1;
    m_axi_awready <= 1'b1;
    m_axi_wready <= 1'b1;
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      read_addresses.push_back(m_axi_araddr);
      read_lengths.push_back(int'(m_axi_arlen) + 1);
    end
    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      read_beat++;
      if (read_beat == read_lengths[0]) begin
        void'(read_addresses.pop_front());
        void'(read_lengths.pop_front());
        read_beat = 0;
      end
    end
    if (read_addresses.size() > 0) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rdata <= host_line(read_addresses[0] + 64'(32 * read_beat));
      m_axi_rresp <= 2'b00;
      m_axi_rlast <= read_beat == read_lengths[0] - 1;
    end
    else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rdata <= 'x;
      m_axi_rresp <= 'x;
      m_axi_rlast <= 'x;
    end
    if (m_axi_bvalid && m_axi_bready === 1'b1)
      write_responses--;
    if (m_axi_wvalid === 1'b1 && m_axi_wready)
      write_responses++;
    m_axi_bvalid <= write_responses > 0;
    m_axi_bresp <= write_responses > 0 ? 2'b00 : 2'bxx;
  end

  // East: take commands, answer each on a credit
  int credits = 0;
  int commands = 0;
  int tags[$];

  always @(posedge clk) begin
    cmd_ready <= 1'b1;
    irq_ready <= 1'b1;
    if (cpl_credit === 1'b1)
      credits++;
    if (cmd_valid === 1'b1 && cmd_ready) begin
      tags.push_back(int'(cmd_data[24:16]));
      commands++;
    end
    cpl_valid <= 1'b0;
    cpl_data <= 'x;
    if (credits > 0 && tags.size() > 0) begin
      cpl_valid <= 1'b1;
      cpl_data <= {15'b0, 8'b0, 9'(tags.pop_front()), 32'b0, 64'h1234_5678_9ABC_DEF0};
      credits--;
    end
  end

  initial begin
    bit [63:0] response;
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    #5;
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    #200;
    checking = 1;
    #20;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Set up queue pair 1, then one doorbell for two entries
    repeat (100) @(posedge clk);
    repeat (6) @(posedge ring_clk);
    ring_write(20'h003, 32'd1);
    ring_write(20'h004, 32'h0000_0000);
    ring_write(20'h112, 32'h8000_0000);
    ring_write(20'h115, 32'h8081_000F);
    ring_write(20'h110, 32'h4000_0000);
    ring_write(20'h114, 32'h8001_100F);
    @(posedge clk);
    db_valid <= 1'b1;
    db_data <= {32'd8, 32'd2};
    @(posedge clk);
    for (int waited = 0; waited < 1000 && db_ready !== 1'b1; waited++)
      @(posedge clk);
    db_valid <= 1'b0;
    db_data <= 'x;
    repeat (600) @(posedge clk);
    ring_access(3'd0, 20'h00E, 0, response);
    if (response[63:61] != 3'd4 || response[31:0] != 2)
      $error("COMPLETIONS answered %h, expected two completions", response);
    repeat (20) @(posedge clk);
    $display("%0d commands, %0d credits left, COMPLETIONS %0d at %0t", commands, credits, response[31:0], $time);
    if (unknowns == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with unknown outputs", unknowns);
    $finish;
  end

endmodule
