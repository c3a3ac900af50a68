// Unit testbench of nqe_sram_staging
module tb_sram_staging;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PINS = 4;

  `include "bench_common.svh"
  `include "bench_clocks.svh"

  logic         write_enable = 1'b0;
  logic [5:0]   write_address = '0;
  logic [127:0] write_data = '0;
  logic         read_enable = 1'b0;
  logic [5:0]   read_address = '0;
  logic [127:0] read_data;

  nqe_sram_staging dut (.*);

  assign macro_clock = {dut.u_bank0_slice1.rclk, dut.u_bank0_slice1.wclk, dut.u_bank0_slice0.rclk, dut.u_bank0_slice0.wclk};

  // Input registers
  logic         next_write_enable = 1'b0;
  logic [5:0]   next_write_address = '0;
  logic [127:0] next_write_data = '0;
  logic         next_read_enable = 1'b0;
  logic [5:0]   next_read_address = '0;

  always_ff @(posedge clk) begin
    write_enable <= next_write_enable;
    write_address <= next_write_address;
    write_data <= next_write_data;
    read_enable <= next_read_enable;
    read_address <= next_read_address;
  end

  logic [127:0] shadow [64];
  logic         pending = 1'b0;
  logic         collision = 1'b0;
  logic [127:0] pending_data;
  logic         held = 1'b0;
  logic [127:0] held_data;

  // At a falling edge, check the last edge, then model the access that the next edge takes.
  // A read of the slot being written returns the old data.
  task automatic step();
    @(negedge clk);
    check_clocks();
    if (pending) begin
      check(collision ? "collision" : "data", read_data, pending_data);
      held = 1'b1;
      held_data = pending_data;
    end
    else if (held) begin
      check("hold", read_data, held_data);
    end

    pending = read_enable;
    pending_data = shadow[read_address];
    collision = read_enable && write_enable && read_address == write_address && write_data != pending_data;
    if (write_enable)
      shadow[write_address] = write_data;
    expected_clock = {2{read_enable | scan_en, write_enable | scan_en}};
  endtask

  initial begin
    void'($urandom(seed));

    // Fill every slot
    for (int slot = 0; slot < 64; slot++) begin
      next_write_enable = 1'b1;
      next_write_address = 6'(slot);
      next_write_data = 128'(random_wide());
      step();
    end

    // Random accesses, half of them to eight slots
    for (int cycle = 0; cycle < 3000; cycle++) begin
      next_write_enable = $urandom_range(1) != 0;
      next_write_address = $urandom_range(1) != 0 ? 6'($urandom_range(7)) : 6'($urandom);
      next_write_data = 128'(random_wide());
      next_read_enable = $urandom_range(1) != 0;
      next_read_address = $urandom_range(1) != 0 ? 6'($urandom_range(7)) : 6'($urandom);
      step();
    end

    // Idle with moving inputs
    for (int cycle = 0; cycle < 50; cycle++) begin
      next_write_enable = 1'b0;
      next_read_enable = 1'b0;
      next_write_address = 6'($urandom);
      next_read_address = 6'($urandom);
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

    // Read back every slot
    for (int slot = 0; slot < 64; slot++) begin
      next_read_enable = 1'b1;
      next_read_address = 6'(slot);
      step();
    end
    next_read_enable = 1'b0;
    repeat (3)
      step();

    if (shift_mode)
      finish('{"data", "collision", "hold", "gating", "scan"});
    else
      finish('{"data", "collision", "hold", "gating"});
  end

endmodule
