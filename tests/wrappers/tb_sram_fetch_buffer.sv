// Unit testbench of nqe_sram_fetch_buffer
module tb_sram_fetch_buffer;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PINS = 4;

  `include "bench_common.svh"
  `include "bench_clocks.svh"

  logic [1:0]        enable = '0;
  logic [1:0]        write = '0;
  logic [1:0][5:0]   address = '0;
  logic [1:0][511:0] write_data = '0;
  logic [1:0][511:0] read_data;

  nqe_sram_fetch_buffer dut (.*);

  assign macro_clock = {dut.u_bank1_slice1.clk, dut.u_bank1_slice0.clk, dut.u_bank0_slice1.clk, dut.u_bank0_slice0.clk};

  // Input registers
  logic [1:0]        next_enable = '0;
  logic [1:0]        next_write = '0;
  logic [1:0][5:0]   next_address = '0;
  logic [1:0][511:0] next_write_data = '0;

  always_ff @(posedge clk) begin
    enable <= next_enable;
    write <= next_write;
    address <= next_address;
    write_data <= next_write_data;
  end

  logic [511:0]      shadow [2][64];
  logic [1:0]        pending = '0;
  logic [1:0][511:0] pending_data;
  logic [1:0]        held = '0;
  logic [1:0][511:0] held_data;

  // At a falling edge, check the last edge, then model the access that the next edge takes
  task automatic step();
    @(negedge clk);
    check_clocks();
    for (int bank = 0; bank < 2; bank++) begin
      if (pending[bank]) begin
        check("data", read_data[bank], pending_data[bank]);
        held[bank] = 1'b1;
        held_data[bank] = pending_data[bank];
      end
      else if (held[bank]) begin
        check("hold", read_data[bank], held_data[bank]);
      end

      pending[bank] = enable[bank] & ~write[bank];
      pending_data[bank] = shadow[bank][address[bank]];
      if (enable[bank] && write[bank]) begin
        shadow[bank][address[bank]] = write_data[bank];
        held[bank] = 1'b0;
      end
      expected_clock[2*bank +: 2] = {2{enable[bank] | scan_en}};
    end
  endtask

  initial begin
    void'($urandom(seed));

    // Fill every row
    for (int row = 0; row < 64; row++) begin
      next_enable = '1;
      next_write = '1;
      next_address = {6'(row), 6'(row)};
      next_write_data = {random_wide(), random_wide()};
      step();
    end

    // Random accesses, half of them to eight rows
    for (int cycle = 0; cycle < 3000; cycle++) begin
      for (int bank = 0; bank < 2; bank++) begin
        next_enable[bank] = $urandom_range(3) != 0;
        next_write[bank] = $urandom_range(2) == 0;
        next_address[bank] = $urandom_range(1) != 0 ? 6'($urandom_range(7)) : 6'($urandom);
        next_write_data[bank] = random_wide();
      end
      step();
    end

    // Idle with moving inputs
    for (int cycle = 0; cycle < 50; cycle++) begin
      next_enable = '0;
      next_write = 2'($urandom);
      next_address = 12'($urandom);
      step();
    end

    // Shift mode runs every macro clock
    if (shift_mode) begin
      next_scan_en = 1'b1;
      repeat (2)
        step();
      clock_check = "scan";
      repeat (20)
        step();
      next_scan_en = 1'b0;
      repeat (2)
        step();
      clock_check = "gating";
    end

    // Read back every row
    for (int row = 0; row < 64; row++) begin
      next_enable = '1;
      next_write = '0;
      next_address = {6'(row), 6'(row)};
      step();
    end
    next_enable = '0;
    repeat (3)
      step();

    if (shift_mode)
      finish('{"data", "hold", "gating", "scan"});
    else
      finish('{"data", "hold", "gating"});
  end

endmodule
