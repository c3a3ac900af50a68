// Unit testbench of nqe_sram_coalescing
module tb_sram_coalescing;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PINS = 4;

  `include "bench_common.svh"
  `include "bench_clocks.svh"

  logic [1:0]       write_enable = '0;
  logic [1:0][5:0]  write_address = '0;
  logic [1:0][63:0] write_data = '0;
  logic [1:0]       read_enable = '0;
  logic [1:0][5:0]  read_address = '0;
  logic [1:0][63:0] read_data;

  nqe_sram_coalescing dut (.*);

  assign macro_clock = {dut.u_bank1_slice0.rclk, dut.u_bank1_slice0.wclk, dut.u_bank0_slice0.rclk, dut.u_bank0_slice0.wclk};

  // Input registers
  logic [1:0]       next_write_enable = '0;
  logic [1:0][5:0]  next_write_address = '0;
  logic [1:0][63:0] next_write_data = '0;
  logic [1:0]       next_read_enable = '0;
  logic [1:0][5:0]  next_read_address = '0;

  always_ff @(posedge clk) begin
    write_enable <= next_write_enable;
    write_address <= next_write_address;
    write_data <= next_write_data;
    read_enable <= next_read_enable;
    read_address <= next_read_address;
  end

  logic [63:0]      shadow [2][64];
  logic [1:0]       pending = '0;
  logic [1:0]       collision = '0;
  logic [1:0][63:0] pending_data;
  logic [1:0]       held = '0;
  logic [1:0][63:0] held_data;

  // At a falling edge, check the last edge, then model the access that the next edge takes.
  // A read of the address being written returns the old data.
  task automatic step();
    @(negedge clk);
    check_clocks();
    for (int bank = 0; bank < 2; bank++) begin
      if (pending[bank]) begin
        check(collision[bank] ? "collision" : "data", read_data[bank], pending_data[bank]);
        held[bank] = 1'b1;
        held_data[bank] = pending_data[bank];
      end
      else if (held[bank]) begin
        check("hold", read_data[bank], held_data[bank]);
      end

      pending[bank] = read_enable[bank];
      pending_data[bank] = shadow[bank][read_address[bank]];
      collision[bank] = read_enable[bank] && write_enable[bank] && read_address[bank] == write_address[bank]
                        && write_data[bank] != pending_data[bank];
      if (write_enable[bank])
        shadow[bank][write_address[bank]] = write_data[bank];
      expected_clock[2*bank] = write_enable[bank] | scan_en;
      expected_clock[2*bank+1] = read_enable[bank] | scan_en;
    end
  endtask

  initial begin
    void'($urandom(seed));

    // Fill every row
    for (int row = 0; row < 64; row++) begin
      next_write_enable = '1;
      next_write_address = {2{6'(row)}};
      next_write_data = 128'(random_wide());
      step();
    end

    // Random accesses, half of them to eight rows
    for (int cycle = 0; cycle < 3000; cycle++) begin
      for (int bank = 0; bank < 2; bank++) begin
        next_write_enable[bank] = $urandom_range(1) != 0;
        next_write_address[bank] = $urandom_range(1) != 0 ? 6'($urandom_range(7)) : 6'($urandom);
        next_write_data[bank] = {$urandom, $urandom};
        next_read_enable[bank] = $urandom_range(1) != 0;
        next_read_address[bank] = $urandom_range(1) != 0 ? 6'($urandom_range(7)) : 6'($urandom);
      end
      step();
    end

    // Idle with moving inputs
    for (int cycle = 0; cycle < 50; cycle++) begin
      next_write_enable = '0;
      next_read_enable = '0;
      next_write_address = 12'($urandom);
      next_read_address = 12'($urandom);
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
      next_read_enable = '1;
      next_read_address = {2{6'(row)}};
      step();
    end
    next_read_enable = '0;
    repeat (3)
      step();

    if (shift_mode)
      finish('{"data", "collision", "hold", "gating", "scan"});
    else
      finish('{"data", "collision", "hold", "gating"});
  end

endmodule
