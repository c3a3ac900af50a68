// Completion staging of 64 slots, each two 64-bit slices
module nqe_sram_staging (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data
);

  logic [1:0] write_clock;
  logic [1:0] read_clock;

  // A clock gate for each clock pin
  for (genvar slice = 0; slice < 2; slice++) begin : g_slice
    nqe_clock_gate u_write_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clock (write_clock[slice])
    );

    nqe_clock_gate u_read_clock_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clock (read_clock[slice])
    );
  end

  fakeregfile_64x64 u_bank0_slice0 (
    .wclk      (write_clock[0]),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ('1),
    .rclk      (read_clock[0]),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_64x64 u_bank0_slice1 (
    .wclk      (write_clock[1]),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ('1),
    .rclk      (read_clock[1]),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[127:64])
  );

endmodule
