// Fetch buffer of 128 entries in two banks, each row two 256-bit slices
module nqe_sram_fetch_buffer (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [1:0]        enable,
  input  logic [1:0]        write,
  input  logic [1:0][5:0]   address,
  input  logic [1:0][511:0] write_data,
  output logic [1:0][511:0] read_data
);

  logic [1:0][1:0] macro_clock;

  // A clock gate for each macro
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slice = 0; slice < 2; slice++) begin : g_slice
      nqe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable[bank]),
        .test_enable (scan_en),
        .gated_clock (macro_clock[bank][slice])
      );
    end
  end

  // Bank 0
  fakeram7_64x256 u_bank0_slice0 (
    .clk     (macro_clock[0][0]),
    .ce_in   (enable[0]),
    .we_in   (write[0]),
    .addr_in (address[0]),
    .wd_in   (write_data[0][255:0]),
    .rd_out  (read_data[0][255:0])
  );

  fakeram7_64x256 u_bank0_slice1 (
    .clk     (macro_clock[0][1]),
    .ce_in   (enable[0]),
    .we_in   (write[0]),
    .addr_in (address[0]),
    .wd_in   (write_data[0][511:256]),
    .rd_out  (read_data[0][511:256])
  );

  // Bank 1
  fakeram7_64x256 u_bank1_slice0 (
    .clk     (macro_clock[1][0]),
    .ce_in   (enable[1]),
    .we_in   (write[1]),
    .addr_in (address[1]),
    .wd_in   (write_data[1][255:0]),
    .rd_out  (read_data[1][255:0])
  );

  fakeram7_64x256 u_bank1_slice1 (
    .clk     (macro_clock[1][1]),
    .ce_in   (enable[1]),
    .we_in   (write[1]),
    .addr_in (address[1]),
    .wd_in   (write_data[1][511:256]),
    .rd_out  (read_data[1][511:256])
  );

endmodule
