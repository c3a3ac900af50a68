// Tag context in four banks of 128 words, chosen by tag bits 8:7, with a per-bit write mask
module nqe_sram_tag_context (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0]       write_enable,
  input  logic [3:0][6:0]  write_address,
  input  logic [3:0][63:0] write_data,
  input  logic [3:0][63:0] write_mask,
  input  logic [3:0]       read_enable,
  input  logic [3:0][6:0]  read_address,
  output logic [3:0][63:0] read_data
);

  logic [3:0] write_clock;
  logic [3:0] read_clock;

  // A clock gate for each clock pin
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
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

  fakeregfile_128x64 u_bank0_slice0 (
    .wclk      (write_clock[0]),
    .wen_in    (write_enable[0]),
    .waddr_in  (write_address[0]),
    .wdata_in  (write_data[0]),
    .wmask_in  (write_mask[0]),
    .rclk      (read_clock[0]),
    .ren_in    (read_enable[0]),
    .raddr_in  (read_address[0]),
    .rdata_out (read_data[0])
  );

  fakeregfile_128x64 u_bank1_slice0 (
    .wclk      (write_clock[1]),
    .wen_in    (write_enable[1]),
    .waddr_in  (write_address[1]),
    .wdata_in  (write_data[1]),
    .wmask_in  (write_mask[1]),
    .rclk      (read_clock[1]),
    .ren_in    (read_enable[1]),
    .raddr_in  (read_address[1]),
    .rdata_out (read_data[1])
  );

  fakeregfile_128x64 u_bank2_slice0 (
    .wclk      (write_clock[2]),
    .wen_in    (write_enable[2]),
    .waddr_in  (write_address[2]),
    .wdata_in  (write_data[2]),
    .wmask_in  (write_mask[2]),
    .rclk      (read_clock[2]),
    .ren_in    (read_enable[2]),
    .raddr_in  (read_address[2]),
    .rdata_out (read_data[2])
  );

  fakeregfile_128x64 u_bank3_slice0 (
    .wclk      (write_clock[3]),
    .wen_in    (write_enable[3]),
    .waddr_in  (write_address[3]),
    .wdata_in  (write_data[3]),
    .wmask_in  (write_mask[3]),
    .rclk      (read_clock[3]),
    .ren_in    (read_enable[3]),
    .raddr_in  (read_address[3]),
    .rdata_out (read_data[3])
  );

endmodule
