// Unit testbench of nqe_sram_tag_context
module tb_sram_tag_context;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PINS = 8;

  `include "bench_common.svh"
  `include "bench_clocks.svh"

  logic [3:0]       write_enable = '0;
  logic [3:0][6:0]  write_address = '0;
  logic [3:0][63:0] write_data = '0;
  logic [3:0][63:0] write_mask = '0;
  logic [3:0]       read_enable = '0;
  logic [3:0][6:0]  read_address = '0;
  logic [3:0][63:0] read_data;

  nqe_sram_tag_context dut (.*);

  assign macro_clock = {dut.u_bank3_slice0.rclk, dut.u_bank3_slice0.wclk, dut.u_bank2_slice0.rclk, dut.u_bank2_slice0.wclk,
                        dut.u_bank1_slice0.rclk, dut.u_bank1_slice0.wclk, dut.u_bank0_slice0.rclk, dut.u_bank0_slice0.wclk};

  // Input registers
  logic [3:0]       next_write_enable = '0;
  logic [3:0][6:0]  next_write_address = '0;
  logic [3:0][63:0] next_write_data = '0;
  logic [3:0][63:0] next_write_mask = '0;
  logic [3:0]       next_read_enable = '0;
  logic [3:0][6:0]  next_read_address = '0;

  always_ff @(posedge clk) begin
    write_enable <= next_write_enable;
    write_address <= next_write_address;
    write_data <= next_write_data;
    write_mask <= next_write_mask;
    read_enable <= next_read_enable;
    read_address <= next_read_address;
  end

  logic [63:0]      shadow [4][128];
  logic [3:0]       pending = '0;
  logic [3:0]       collision = '0;
  logic [3:0][63:0] pending_data;
  logic [3:0]       held = '0;
  logic [3:0][63:0] held_data;

  // At a falling edge, check the last edge, then model the access that the next edge takes.
  // A read of the address being written returns the old data.
  task automatic step();
    @(negedge clk);
    check_clocks();
    for (int bank = 0; bank < 4; bank++) begin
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
                        && ((write_data[bank] ^ pending_data[bank]) & write_mask[bank]) != '0;
      if (write_enable[bank]) begin
        shadow[bank][write_address[bank]] = (shadow[bank][write_address[bank]] & ~write_mask[bank])
                                            | (write_data[bank] & write_mask[bank]);
      end
      expected_clock[2*bank] = write_enable[bank] | scan_en;
      expected_clock[2*bank+1] = read_enable[bank] | scan_en;
    end
  endtask

  initial begin
    void'($urandom(seed));

    // Fill every row
    for (int row = 0; row < 128; row++) begin
      next_write_enable = '1;
      next_write_address = {4{7'(row)}};
      next_write_data = 256'(random_wide());
      next_write_mask = '1;
      step();
    end

    // Random accesses, half of them to eight rows, with random masks
    for (int cycle = 0; cycle < 3000; cycle++) begin
      for (int bank = 0; bank < 4; bank++) begin
        next_write_enable[bank] = $urandom_range(1) != 0;
        next_write_address[bank] = $urandom_range(1) != 0 ? 7'($urandom_range(7)) : 7'($urandom);
        next_write_data[bank] = {$urandom, $urandom};
        next_write_mask[bank] = $urandom_range(3) == 0 ? '1 : {$urandom, $urandom};
        next_read_enable[bank] = $urandom_range(1) != 0;
        next_read_address[bank] = $urandom_range(1) != 0 ? 7'($urandom_range(7)) : 7'($urandom);
      end
      step();
    end

    // Idle with moving inputs
    for (int cycle = 0; cycle < 50; cycle++) begin
      next_write_enable = '0;
      next_read_enable = '0;
      next_write_address = 28'($urandom);
      next_read_address = 28'($urandom);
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
      next_read_enable = '1;
      next_read_address = {4{7'(row)}};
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
