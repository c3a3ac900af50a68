// Fetch buffer: 128 entries in fetch order, in two banks chosen by entry index bit 0.
// Every assembled entry is written to its slot. The output register takes it straight from the
// assembly when nothing older waits, otherwise from a buffer read, and offers it to validation.
// A write always wins its bank, so a read waits for a cycle in which its bank is not written.
module nqe_fetch_buffer #(
  parameter int QUEUE_PAIRS = 128
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   assemble_valid,
  input  logic [511:0]           assemble_data,
  input  logic [6:0]             oldest_sq,
  input  logic [6:0]             oldest_cq,
  output logic                   entry_taken,
  input  logic [QUEUE_PAIRS-1:0] sq_active,

  output logic                   entry_valid,
  input  logic                   entry_ready,
  output logic [511:0]           entry_data,
  output logic [6:0]             entry_sq,
  output logic [6:0]             entry_cq,
  output logic                   entry_discard
);

  logic [6:0] write_slot;
  logic [6:0] read_slot;
  logic [7:0] stored;
  logic       read_pending;
  logic       read_bank;
  logic       output_free;
  logic       direct;
  logic       read_issue;
  logic       read_load;

  assign output_free = !entry_valid || entry_ready;
  assign direct      = assemble_valid && stored == 8'd0 && !read_pending && output_free;
  assign read_issue  = !read_pending && stored != 8'd0 && output_free
                       && !(assemble_valid && write_slot[0] == read_slot[0]);
  assign read_load   = read_pending;
  assign entry_taken = direct || read_load;

  // Slots
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot   <= '0;
      read_slot    <= '0;
      stored       <= '0;
      read_pending <= 1'b0;
    end
    else begin
      if (assemble_valid) begin
        write_slot <= write_slot + 7'd1;
      end
      if (entry_taken) begin
        read_slot <= read_slot + 7'd1;
      end
      stored       <= stored + 8'(assemble_valid && !direct) - 8'(read_load);
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_slot[0];
  end

  // Memory
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][5:0]   bank_address;
  logic [1:0][511:0] bank_write_data;
  logic [1:0][511:0] bank_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here            = assemble_valid && write_slot[0] == 1'(bank);
    assign read_here             = read_issue && read_slot[0] == 1'(bank);
    assign bank_enable[bank]     = write_here || read_here;
    assign bank_write[bank]      = write_here;
    assign bank_address[bank]    = write_here ? write_slot[6:1] : read_slot[6:1];
    assign bank_write_data[bank] = assemble_data;
  end

  nqe_sram_fetch_buffer u_memory (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank_enable),
    .write        (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end
    else if (entry_taken) begin
      entry_valid <= 1'b1;
    end
    else if (entry_ready) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_taken) begin
      entry_data <= direct ? assemble_data : bank_read_data[read_bank];
      entry_sq   <= oldest_sq;
      entry_cq   <= oldest_cq;
    end
  end

  // An entry whose SQ was disabled or faulted while it waited is still handed on, marked for
  // validation to drop. An SQ number at or beyond QUEUE_PAIRS reads as inactive.
  logic [127:0] sq_active_all;

  assign sq_active_all = 128'(sq_active);
  assign entry_discard = !sq_active_all[entry_sq];

  // Design rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      buffer_never_overfills: assert (stored <= 8'd128);
      output_never_overwritten: assert (!entry_taken || (output_free));
    end
  end

endmodule
