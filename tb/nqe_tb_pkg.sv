// Testbench constants, random sources and command helpers
package nqe_tb_pkg;

  // Register word addresses
  localparam bit [19:0] REG_ID                  = 20'h000;
  localparam bit [19:0] REG_QUEUE_PAIRS         = 20'h001;
  localparam bit [19:0] REG_ARB_WEIGHTS         = 20'h002;
  localparam bit [19:0] REG_NN                  = 20'h003;
  localparam bit [19:0] REG_COALESCE            = 20'h004;
  localparam bit [19:0] REG_TICK_CYCLES         = 20'h005;
  localparam bit [19:0] REG_TAG_LIMIT           = 20'h006;
  localparam bit [19:0] REG_STATUS              = 20'h008;
  localparam bit [19:0] REG_INVALID_DOORBELLS   = 20'h009;
  localparam bit [19:0] REG_DROPPED_COMPLETIONS = 20'h00A;
  localparam bit [19:0] REG_UNKNOWN_TAGS        = 20'h00B;
  localparam bit [19:0] REG_VALIDATION_ERRORS   = 20'h00C;
  localparam bit [19:0] REG_COMMANDS            = 20'h00D;
  localparam bit [19:0] REG_COMPLETIONS         = 20'h00E;
  localparam bit [19:0] REG_DIAG_TAG            = 20'h010;
  localparam bit [19:0] REG_DIAG_DATA           = 20'h020;
  localparam bit [19:0] REG_QUEUE_BASE          = 20'h100;

  // Per-queue register offsets
  localparam int SQ_BASE_LO   = 0;
  localparam int SQ_BASE_HI   = 1;
  localparam int CQ_BASE_LO   = 2;
  localparam int CQ_BASE_HI   = 3;
  localparam int SQ_CONFIG    = 4;
  localparam int CQ_CONFIG    = 5;
  localparam int QUEUE_STATUS = 6;
  localparam int SQ_POINTERS  = 7;
  localparam int CQ_POINTERS  = 8;

  // Counters, in register order from INVALID_DOORBELLS
  localparam int COUNT_INVALID_DOORBELLS   = 0;
  localparam int COUNT_DROPPED_COMPLETIONS = 1;
  localparam int COUNT_UNKNOWN_TAGS        = 2;
  localparam int COUNT_VALIDATION_ERRORS   = 3;
  localparam int COUNT_COMMANDS            = 4;
  localparam int COUNT_COMPLETIONS         = 5;
  localparam int COUNTERS                  = 6;

  // STATUS bits
  localparam int STATUS_INVALID_DOORBELL = 0;
  localparam int STATUS_ENABLE_REFUSED   = 1;
  localparam int STATUS_READ_ERROR       = 2;
  localparam int STATUS_WRITE_ERROR      = 3;
  localparam int STATUS_UNKNOWN_TAG      = 4;

  localparam bit [31:0] ID_VALUE      = 32'h4E514501;
  localparam int        MAX_QUEUES    = 128;
  localparam int        TAGS          = 512;
  localparam int        ADMIN_RESERVE = 16;
  localparam int        CREDITS       = 64;
  localparam int        TICK_RESET    = 110000;

  // Ring flits
  localparam bit [2:0] KIND_READ           = 3'd0;
  localparam bit [2:0] KIND_WRITE          = 3'd1;
  localparam bit [2:0] KIND_READ_RESPONSE  = 3'd4;
  localparam bit [2:0] KIND_WRITE_RESPONSE = 3'd5;
  localparam bit [2:0] KIND_BUSY           = 3'd6;
  localparam bit [2:0] KIND_ERROR          = 3'd7;
  localparam bit [4:0] ENGINE_NODE         = 5'd1;

  // Status codes of the engine's own error completions
  localparam bit [7:0] SC_OPCODE     = 8'h01;
  localparam bit [7:0] SC_FIELD      = 8'h02;
  localparam bit [7:0] SC_PRP_OFFSET = 8'h13;
  localparam bit [7:0] SC_NAMESPACE  = 8'h0B;

  function automatic bit [63:0] make_flit(bit [2:0] kind, bit [4:0] node, bit [3:0] sequence_number,
                                          bit [19:0] address, bit [31:0] data);
    return {kind, node, sequence_number, address, data};
  endfunction

  function automatic bit [19:0] queue_register(int queue, int offset);
    return REG_QUEUE_BASE + 20'(16 * queue + offset);
  endfunction

  // Opcode sets
  function automatic bit admin_opcode(bit [7:0] opcode);
    case (opcode)
      8'h00, 8'h01, 8'h02, 8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A, 8'h0C, 8'h0D, 8'h10,
      8'h11, 8'h14, 8'h15, 8'h18, 8'h19, 8'h1A, 8'h7C, 8'h7F, 8'h80, 8'h81, 8'h82, 8'h84: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit nvm_opcode(bit [7:0] opcode);
    case (opcode)
      8'h00, 8'h01, 8'h02, 8'h04, 8'h05, 8'h08, 8'h09, 8'h0C, 8'h0D, 8'h0E, 8'h11, 8'h15: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Validation outcome of an entry, 0 when it passes
  function automatic bit [7:0] validation_code(bit [511:0] entry, bit admin, bit [31:0] namespaces);
    bit [7:0]  opcode;
    bit [31:0] nsid;
    opcode = entry[7:0];
    nsid = entry[63:32];
    if (admin ? !admin_opcode(opcode) : !nvm_opcode(opcode))
      return SC_OPCODE;
    if (entry[9:8] != 0 || entry[15:14] != 0)
      return SC_FIELD;
    if (entry[193:192] != 0 || entry[257:256] != 0)
      return SC_PRP_OFFSET;
    if (!admin && (nsid == 0 || nsid > namespaces) && !(nsid == 32'hFFFF_FFFF && opcode == 8'h00))
      return SC_NAMESPACE;
    return 8'h00;
  endfunction

  // Status field of an error completion: SC, SCT 0, DNR 1
  function automatic bit [14:0] error_status(bit [7:0] code);
    return {1'b1, 1'b0, 2'b00, 3'b000, code};
  endfunction

  // Random sources
  // Each neighbour, the ring master, the host and the test thread draw from a source of their own,
  // seeded from the run's seed and a fixed stream number. A shared source hands out its values in
  // the order in which the simulator runs the processes of a time step, and that order changes
  // from the RTL to a netlist. Never use $urandom, which the gate simulation reseeds.
  localparam int STREAM_RUN       = 1;
  localparam int STREAM_DOORBELLS = 2;
  localparam int STREAM_READS     = 3;
  localparam int STREAM_WRITES    = 4;
  localparam int STREAM_EAST      = 5;
  localparam int STREAM_IRQ       = 6;
  localparam int STREAM_RING      = 7;
  localparam int STREAM_HOST      = 8;

  class random_source;
    longint unsigned state = 1;

    function void reseed(int seed, int stream);
      longint unsigned mixed;
      mixed = (64'(seed) << 8 | 64'(stream)) * 64'h9E37_79B9_7F4A_7C15;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      state = mixed ^ (mixed >> 31);
      if (state == 0)
        state = 1;
      repeat (4) void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next64() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function bit [511:0] next512();
      bit [511:0] value;
      for (int i = 0; i < 8; i++)
        value[64*i +: 64] = next64();
      return value;
    endfunction
  endclass

  // Entry kinds that the host writes
  typedef enum int {
    ENTRY_VALID,
    ENTRY_BAD_OPCODE,
    ENTRY_BAD_FUSE,
    ENTRY_BAD_PSDT,
    ENTRY_BAD_PRP1,
    ENTRY_BAD_PRP2,
    ENTRY_BAD_NSID_ZERO,
    ENTRY_BAD_NSID_HIGH,
    ENTRY_FLUSH_ALL
  } entry_kind_t;

  function automatic bit [7:0] random_opcode(random_source source, bit admin, bit valid);
    bit [7:0] opcode;
    forever begin
      opcode = 8'(source.next64());
      if ((admin ? admin_opcode(opcode) : nvm_opcode(opcode)) == valid)
        return opcode;
    end
  endfunction

  function automatic bit [511:0] make_entry(random_source source, bit admin, bit [15:0] cid, bit [31:0] namespaces,
                                            entry_kind_t kind);
    bit [511:0] entry;
    entry = source.next512();
    entry[7:0] = random_opcode(source, admin, 1'b1);
    entry[9:8] = 2'b00;
    entry[15:14] = 2'b00;
    entry[31:16] = cid;
    entry[193:192] = 2'b00;
    entry[257:256] = 2'b00;
    if (!admin)
      entry[63:32] = 32'(source.range(1, namespaces < 1 ? 1 : int'(namespaces > 1000 ? 1000 : namespaces)));
    case (kind)
      ENTRY_BAD_OPCODE:    entry[7:0] = random_opcode(source, admin, 1'b0);
      ENTRY_BAD_FUSE:      entry[9:8] = 2'(source.range(1, 3));
      ENTRY_BAD_PSDT:      entry[15:14] = 2'(source.range(1, 3));
      ENTRY_BAD_PRP1:      entry[193:192] = 2'(source.range(1, 3));
      ENTRY_BAD_PRP2:      entry[257:256] = 2'(source.range(1, 3));
      ENTRY_BAD_NSID_ZERO: entry[63:32] = 0;
      ENTRY_BAD_NSID_HIGH: begin
        entry[63:32] = namespaces + 32'(source.range(1, 5));
        if (entry[7:0] == 8'h00)
          entry[7:0] = 8'h01;
      end
      ENTRY_FLUSH_ALL: begin
        entry[7:0] = 8'h00;
        entry[63:32] = 32'hFFFF_FFFF;
      end
      default: ;
    endcase
    return entry;
  endfunction

  // Injected faults
  // A run given +inject=NAME corrupts the expected value or the stimulus of one check, once.
  string inject_name = "";
  bit    inject_used = 1'b0;

  function automatic bit inject(string name);
    if (inject_name == name && !inject_used) begin
      inject_used = 1'b1;
      $display("INJECT %s", name);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // The same for a limit, which stays corrupted for the whole run
  function automatic bit injected(string name);
    if (inject_name != name)
      return 1'b0;
    if (!inject_used)
      $display("INJECT %s", name);
    inject_used = 1'b1;
    return 1'b1;
  endfunction

endpackage
