// Unit testbench of nqe_sram_queue_context
module tb_sram_queue_context;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PINS = 3;

  `include "bench_common.svh"
  `include "bench_clocks.svh"

  logic [2:0]       enable = '0;
  logic [2:0]       write = '0;
  logic [2:0][6:0]  address = '0;
  logic [2:0][63:0] write_data = '0;
  logic [2:0][63:0] read_data;

  nqe_sram_queue_context dut (.*);

  assign macro_clock = {dut.u_memory2.clk, dut.u_memory1.clk, dut.u_memory0.clk};

  // Input registers
  logic [2:0]       next_enable = '0;
  logic [2:0]       next_write = '0;
  logic [2:0][6:0]  next_address = '0;
  logic [2:0][63:0] next_write_data = '0;

  always_ff @(posedge clk) begin
    enable <= next_enable;
    write <= next_write;
    address <= next_address;
    write_data <= next_write_data;
  end

  logic [63:0]      shadow [3][128];
  logic [2:0]       pending = '0;
  logic [2:0][63:0] pending_data;
  logic [2:0]       held = '0;
  logic [2:0][63:0] held_data;

  // At a falling edge, check the last edge, then model the access that the next edge takes
  task automatic step();
    @(negedge clk);
    check_clocks();
    for (int memory = 0; memory < 3; memory++) begin
      if (pending[memory]) begin
        check("data", read_data[memory], pending_data[memory]);
        held[memory] = 1'b1;
        held_data[memory] = pending_data[memory];
      end
      else if (held[memory]) begin
        check("hold", read_data[memory], held_data[memory]);
      end

      pending[memory] = enable[memory] & ~write[memory];
      pending_data[memory] = shadow[memory][address[memory]];
      if (enable[memory] && write[memory]) begin
        shadow[memory][address[memory]] = write_data[memory];
        held[memory] = 1'b0;
      end
    end
    expected_clock = scan_en ? '1 : enable;
  endtask

  initial begin
    void'($urandom(seed));

    // Fill every row
    for (int row = 0; row < 128; row++) begin
      next_enable = '1;
      next_write = '1;
      next_address = {7'(row), 7'(row), 7'(row)};
      next_write_data = 192'(random_wide());
      step();
    end

    // Random accesses, half of them to eight rows
    for (int cycle = 0; cycle < 3000; cycle++) begin
      for (int memory = 0; memory < 3; memory++) begin
        next_enable[memory] = $urandom_range(3) != 0;
        next_write[memory] = $urandom_range(2) == 0;
        next_address[memory] = $urandom_range(1) != 0 ? 7'($urandom_range(7)) : 7'($urandom);
        next_write_data[memory] = {$urandom, $urandom};
      end
      step();
    end

    // Idle with moving inputs
    for (int cycle = 0; cycle < 50; cycle++) begin
      next_enable = '0;
      next_write = 3'($urandom);
      next_address = 21'($urandom);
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
    for (int row = 0; row < 128; row++) begin
      next_enable = '1;
      next_write = '0;
      next_address = {7'(row), 7'(row), 7'(row)};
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
