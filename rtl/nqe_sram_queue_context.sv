// Cold queue context with one word a queue pair in each of three memories
module nqe_sram_queue_context (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       enable,
  input  logic [2:0]       write,
  input  logic [2:0][6:0]  address,
  input  logic [2:0][63:0] write_data,
  output logic [2:0][63:0] read_data
);

  logic [2:0] macro_clock;

  // A clock gate for each macro
  for (genvar memory = 0; memory < 3; memory++) begin : g_memory
    nqe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable[memory]),
      .test_enable (scan_en),
      .gated_clock (macro_clock[memory])
    );
  end

  // SQ base
  fakeram7_128x64 u_memory0 (
    .clk     (macro_clock[0]),
    .ce_in   (enable[0]),
    .we_in   (write[0]),
    .addr_in (address[0]),
    .wd_in   (write_data[0]),
    .rd_out  (read_data[0])
  );

  // CQ base
  fakeram7_128x64 u_memory1 (
    .clk     (macro_clock[1]),
    .ce_in   (enable[1]),
    .we_in   (write[1]),
    .addr_in (address[1]),
    .wd_in   (write_data[1]),
    .rd_out  (read_data[1])
  );

  // Attributes
  fakeram7_128x64 u_memory2 (
    .clk     (macro_clock[2]),
    .ce_in   (enable[2]),
    .we_in   (write[2]),
    .addr_in (address[2]),
    .wd_in   (write_data[2]),
    .rd_out  (read_data[2])
  );

endmodule
