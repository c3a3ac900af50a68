// Tag table of 512 tags in two banks of 256 rows, each row four 128-bit slices
module nqe_sram_tag_table (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [1:0]        enable,
  input  logic [1:0]        write,
  input  logic [1:0][7:0]   address,
  input  logic [1:0][3:0]   slice_enable,
  input  logic [1:0][511:0] write_data,
  output logic [1:0][511:0] read_data
);

  logic [1:0][3:0] access;
  logic [1:0][3:0] macro_clock;

  // A clock gate for each macro
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      assign access[bank][slice] = enable[bank] & slice_enable[bank][slice];

      nqe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (access[bank][slice]),
        .test_enable (scan_en),
        .gated_clock (macro_clock[bank][slice])
      );
    end
  end

  // Bank 0
  fakeram_256x128 u_bank0_slice0 (
    .clk     (macro_clock[0][0]),
    .ce_in   (access[0][0]),
    .we_in   (write[0]),
    .addr_in (address[0]),
    .wd_in   (write_data[0][127:0]),
    .rd_out  (read_data[0][127:0])
  );

  fakeram_256x128 u_bank0_slice1 (
    .clk     (macro_clock[0][1]),
    .ce_in   (access[0][1]),
    .we_in   (write[0]),
    .addr_in (address[0]),
    .wd_in   (write_data[0][255:128]),
    .rd_out  (read_data[0][255:128])
  );

  fakeram_256x128 u_bank0_slice2 (
    .clk     (macro_clock[0][2]),
    .ce_in   (access[0][2]),
    .we_in   (write[0]),
    .addr_in (address[0]),
    .wd_in   (write_data[0][383:256]),
    .rd_out  (read_data[0][383:256])
  );

  fakeram_256x128 u_bank0_slice3 (
    .clk     (macro_clock[0][3]),
    .ce_in   (access[0][3]),
    .we_in   (write[0]),
    .addr_in (address[0]),
    .wd_in   (write_data[0][511:384]),
    .rd_out  (read_data[0][511:384])
  );

  // Bank 1
  fakeram_256x128 u_bank1_slice0 (
    .clk     (macro_clock[1][0]),
    .ce_in   (access[1][0]),
    .we_in   (write[1]),
    .addr_in (address[1]),
    .wd_in   (write_data[1][127:0]),
    .rd_out  (read_data[1][127:0])
  );

  fakeram_256x128 u_bank1_slice1 (
    .clk     (macro_clock[1][1]),
    .ce_in   (access[1][1]),
    .we_in   (write[1]),
    .addr_in (address[1]),
    .wd_in   (write_data[1][255:128]),
    .rd_out  (read_data[1][255:128])
  );

  fakeram_256x128 u_bank1_slice2 (
    .clk     (macro_clock[1][2]),
    .ce_in   (access[1][2]),
    .we_in   (write[1]),
    .addr_in (address[1]),
    .wd_in   (write_data[1][383:256]),
    .rd_out  (read_data[1][383:256])
  );

  fakeram_256x128 u_bank1_slice3 (
    .clk     (macro_clock[1][3]),
    .ce_in   (access[1][3]),
    .we_in   (write[1]),
    .addr_in (address[1]),
    .wd_in   (write_data[1][511:384]),
    .rd_out  (read_data[1][511:384])
  );

endmodule
