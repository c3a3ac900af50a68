// Coalescing state of 128 vectors in two banks, chosen by vector bit 0
module nqe_sram_coalescing (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [1:0]       write_enable,
  input  logic [1:0][5:0]  write_address,
  input  logic [1:0][63:0] write_data,
  input  logic [1:0]       read_enable,
  input  logic [1:0][5:0]  read_address,
  output logic [1:0][63:0] read_data
);

  logic [1:0] write_clock;
  logic [1:0] read_clock;

  // A clock gate for each clock pin
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    nqe_clock_gate u_write_clock_gate (
      .clk         (clk),
      .enable      (write_enable[bank]),
      .test_enable (scan_en),
      .gated_clock (write_clock[bank])
    );

    nqe_clock_gate u_read_clock_gate (
      .clk         (clk),
      .enable      (read_enable[bank]),
      .test_enable (scan_en),
      .gated_clock (read_clock[bank])
    );
  end

  fakeregfile_64x64 u_bank0_slice0 (
    .wclk      (write_clock[0]),
    .wen_in    (write_enable[0]),
    .waddr_in  (write_address[0]),
    .wdata_in  (write_data[0]),
    .wmask_in  ('1),
    .rclk      (read_clock[0]),
    .ren_in    (read_enable[0]),
    .raddr_in  (read_address[0]),
    .rdata_out (read_data[0])
  );

  fakeregfile_64x64 u_bank1_slice0 (
    .wclk      (write_clock[1]),
    .wen_in    (write_enable[1]),
    .waddr_in  (write_address[1]),
    .wdata_in  (write_data[1]),
    .wmask_in  ('1),
    .rclk      (read_clock[1]),
    .ren_in    (read_enable[1]),
    .raddr_in  (read_address[1]),
    .rdata_out (read_data[1])
  );

endmodule
