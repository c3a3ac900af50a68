// Completion intake from the east credit link.
// Every completion is captured in the port register, where its tag's in-use bit is checked and
// cleared. A completion with a known tag goes straight on to posting when posting offers the slot
// and staging holds nothing older, otherwise it waits in staging. Unknown and repeated tags are
// dropped and counted. Each completion leaving intake, by either way, returns its credit.
module nqe_completion_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         cpl_valid,
  input  logic [127:0] cpl_data,
  output logic         cpl_credit,

  input  logic [511:0] tag_in_use,
  output logic         intake_clear_valid,
  output logic [8:0]   intake_clear_tag,

  input  logic         arrival_grant,
  output logic         arrival_present,
  output logic         arrival_valid,
  output logic [8:0]   arrival_tag,
  output logic [127:0] arrival_data,

  output logic         count_unknown_tag
);

  localparam int CREDITS = 64;

  logic         ready;
  logic         port_valid;
  logic [127:0] port_data;
  logic [8:0]   port_tag;
  logic         port_known;
  logic         granted;
  logic         read_pending;
  logic         bypass;
  logic         stage_write;
  logic         stage_read;
  logic [5:0]   stage_write_pointer;
  logic [5:0]   stage_read_pointer;
  logic [6:0]   stage_count;
  logic [127:0] stage_read_data;
  logic [6:0]   credits_owed;
  logic [1:0]   credits_freed;
  logic         credit_send;
  logic         port_unknown;

  // Port register
  always_ff @(posedge clk) begin
    if (reset) begin
      ready      <= 1'b0;
      port_valid <= 1'b0;
    end
    else begin
      ready      <= core_ready;
      port_valid <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= cpl_data;
  end

  assign port_tag = port_data[104:96];

  // In-use check, with the clear of the previous cycle bypassed because the vector sees it late
  assign port_known = tag_in_use[port_tag] & ~(intake_clear_valid & (intake_clear_tag == port_tag));

  // Only a known tag is cleared, since an unknown one may be the tag that dispatch takes in
  // this very cycle.
  always_ff @(posedge clk) begin
    if (reset)
      intake_clear_valid <= 1'b0;
    else
      intake_clear_valid <= port_valid & port_known;
  end

  always_ff @(posedge clk) begin
    intake_clear_tag <= port_tag;
  end

  // Slot offered by posting, filled from staging or the port register
  assign stage_read   = arrival_grant & (stage_count != 7'd0);
  assign bypass       = granted & ~read_pending & (stage_count == 7'd0) & port_valid & port_known;
  assign stage_write  = port_valid & port_known & ~bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      granted             <= 1'b0;
      read_pending        <= 1'b0;
      stage_write_pointer <= 6'd0;
      stage_read_pointer  <= 6'd0;
      stage_count         <= 7'd0;
    end
    else begin
      granted             <= arrival_grant;
      read_pending        <= stage_read;
      stage_write_pointer <= stage_write_pointer + 6'(stage_write);
      stage_read_pointer  <= stage_read_pointer + 6'(stage_read);
      stage_count         <= stage_count + 7'(stage_write) - 7'(stage_read);
    end
  end

  // Present is known early and enables the tag-context read, valid adds the in-use check
  assign arrival_present = read_pending | (granted & (stage_count == 7'd0) & port_valid);
  assign arrival_valid   = read_pending | bypass;
  assign arrival_data  = read_pending ? stage_read_data : port_data;
  assign arrival_tag   = arrival_data[104:96];

  nqe_sram_staging u_staging (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (stage_write),
    .write_address (stage_write_pointer),
    .write_data    (port_data),
    .read_enable   (stage_read),
    .read_address  (stage_read_pointer),
    .read_data     (stage_read_data)
  );

  // Credits, 64 after reset and one for each completion that leaves intake
  assign port_unknown  = port_valid & ~port_known;
  assign credits_freed = 2'(port_unknown) + 2'(bypass) + 2'(read_pending);
  assign credit_send   = ready & (credits_owed != 7'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed      <= 7'(CREDITS);
      cpl_credit        <= 1'b0;
      count_unknown_tag <= 1'b0;
    end
    else begin
      credits_owed      <= credits_owed + 7'(credits_freed) - 7'(credit_send);
      cpl_credit        <= credit_send;
      count_unknown_tag <= port_unknown;
    end
  end

  // Rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(stage_write && stage_count == 7'(CREDITS)))
        else $error("completion arrived without a free staging slot");
      assert (credits_owed <= 7'(CREDITS))
        else $error("more than 64 credits owed to the east");
      assert (!(port_valid && !ready))
        else $error("completion arrived before the core was ready");
    end
  end

endmodule
