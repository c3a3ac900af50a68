// Validation of fetched submission entries, cycles 2 and 3 of the command path.
// Cycle 2 takes the entry and decodes its opcode against the admin or NVM set. Cycle 3 runs the
// remaining checks and picks the status of the first one that fails. Entries of a disabled or
// faulted SQ are dropped here and give back their tag reservation.
module nqe_validate (
  input  logic         clk,
  input  logic         reset,

  input  logic         entry_valid,
  output logic         entry_ready,
  input  logic [511:0] entry_data,
  input  logic [6:0]   entry_sq,
  input  logic [6:0]   entry_cq,
  input  logic         entry_discard,

  input  logic [31:0]  namespace_count,

  output logic         discard_valid,
  output logic [6:0]   discard_sq,

  output logic         command_valid,
  input  logic         command_ready,
  output logic [511:0] command_data,
  output logic [6:0]   command_sq,
  output logic [6:0]   command_cq,
  output logic         command_failed,
  output logic [14:0]  command_status
);

  localparam logic [7:0] SC_OPCODE    = 8'h01;
  localparam logic [7:0] SC_FIELD     = 8'h02;
  localparam logic [7:0] SC_PRP       = 8'h13;
  localparam logic [7:0] SC_NAMESPACE = 8'h0B;

  logic         accept;
  logic         accepted_last;
  logic         decode_valid;
  logic [511:0] decode_data;
  logic [6:0]   decode_sq;
  logic [6:0]   decode_cq;
  logic         decode_opcode_bad;
  logic         decode_move;
  logic         opcode_admin_ok;
  logic         opcode_nvm_ok;
  logic [7:0]   opcode;

  logic [31:0]  nsid;
  logic         field_bad;
  logic         prp_bad;
  logic         namespace_bad;
  logic         any_bad;
  logic [7:0]   status_code;

  // Opcode sets
  assign opcode = entry_data[7:0];

  always_comb begin
    case (opcode)
      8'h00, 8'h01, 8'h02, 8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A, 8'h0C, 8'h0D, 8'h10, 8'h11,
      8'h14, 8'h15, 8'h18, 8'h19, 8'h1A, 8'h7C, 8'h7F, 8'h80, 8'h81, 8'h82, 8'h84:
        opcode_admin_ok = 1'b1;
      default:
        opcode_admin_ok = 1'b0;
    endcase
  end

  always_comb begin
    case (opcode)
      8'h00, 8'h01, 8'h02, 8'h04, 8'h05, 8'h08, 8'h09, 8'h0C, 8'h0D, 8'h0E, 8'h11, 8'h15:
        opcode_nvm_ok = 1'b1;
      default:
        opcode_nvm_ok = 1'b0;
    endcase
  end

  // Entry intake, at most one entry every two cycles
  assign decode_move = decode_valid & (~command_valid | command_ready);
  assign entry_ready = ~accepted_last & (~decode_valid | decode_move);
  assign accept      = entry_valid & entry_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_last <= 1'b0;
      decode_valid  <= 1'b0;
      discard_valid <= 1'b0;
    end
    else begin
      accepted_last <= accept;
      decode_valid  <= (decode_valid & ~decode_move) | (accept & ~entry_discard);
      discard_valid <= accept & entry_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      decode_data       <= entry_data;
      decode_sq         <= entry_sq;
      decode_cq         <= entry_cq;
      decode_opcode_bad <= (entry_sq == 7'd0) ? ~opcode_admin_ok : ~opcode_nvm_ok;
    end
  end

  always_ff @(posedge clk) begin
    discard_sq <= entry_sq;
  end

  // Remaining checks, first failure wins
  assign nsid          = decode_data[63:32];
  assign field_bad     = (decode_data[9:8] != 2'd0) | (decode_data[15:14] != 2'd0);
  assign prp_bad       = (decode_data[193:192] != 2'd0) | (decode_data[257:256] != 2'd0);
  assign namespace_bad = (decode_sq != 7'd0)
                         & ((nsid == 32'd0) | (nsid > namespace_count))
                         & ~((nsid == 32'hFFFF_FFFF) & (decode_data[7:0] == 8'h00));
  assign any_bad       = decode_opcode_bad | field_bad | prp_bad | namespace_bad;

  always_comb begin
    if (decode_opcode_bad)
      status_code = SC_OPCODE;
    else if (field_bad)
      status_code = SC_FIELD;
    else if (prp_bad)
      status_code = SC_PRP;
    else
      status_code = SC_NAMESPACE;
  end

  // Result register towards allocation
  always_ff @(posedge clk) begin
    if (reset)
      command_valid <= 1'b0;
    else if (decode_move)
      command_valid <= 1'b1;
    else if (command_ready)
      command_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (decode_move) begin
      command_data   <= decode_data;
      command_sq     <= decode_sq;
      command_cq     <= decode_cq;
      command_failed <= any_bad;
      command_status <= {1'b1, 6'd0, status_code};
    end
  end

endmodule
