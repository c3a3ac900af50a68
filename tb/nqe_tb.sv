// Self-checking top-level testbench of nqe
`timescale 1ns / 1ps

module nqe_tb;

  import nqe_tb_pkg::*;
  import nqe_reference_model_pkg::*;

  // Clocks and resets
  real    clk_period = 0.909;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   ring_rst_n = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset so that its edges drift against clk. The offset is not a
  // multiple of 5 ps, so no ring edge falls in the time step of a clk edge, where the order of the
  // two domains' processes would be up to the simulator.
  initial begin
    #3.371;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Ports
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  wire          m_axi_arvalid;
  wire  [63:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  logic         m_axi_arready = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  wire          m_axi_rready;
  wire          m_axi_awvalid;
  wire  [63:0]  m_axi_awaddr;
  logic         m_axi_awready = 1'b0;
  wire          m_axi_wvalid;
  wire  [255:0] m_axi_wdata;
  wire  [31:0]  m_axi_wstrb;
  logic         m_axi_wready = 1'b0;
  logic         m_axi_bvalid = 1'b0;
  logic [1:0]   m_axi_bresp = '0;
  wire          m_axi_bready;
  logic         db_valid = 1'b0;
  logic [63:0]  db_data = '0;
  wire          db_ready;
  wire          irq_valid;
  wire  [6:0]   irq_vector;
  logic         irq_ready = 1'b0;
  wire          cmd_valid;
  wire  [511:0] cmd_data;
  logic         cmd_ready = 1'b0;
  logic         cpl_valid = 1'b0;
  logic [127:0] cpl_data = '0;
  wire          cpl_credit;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_data;

  nqe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bready   (m_axi_bready),
    .db_valid       (db_valid),
    .db_data        (db_data),
    .db_ready       (db_ready),
    .irq_valid      (irq_valid),
    .irq_vector     (irq_vector),
    .irq_ready      (irq_ready),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_credit     (cpl_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  nqe_reference_model model = new();

  // Run settings
  string  test_name = "random";
  int     seed = 1;
  longint cycle_limit = 400000;
  int     bench_errors = 0;

  // Random sources, one for each process that draws
  random_source run_random = new();
  random_source doorbell_random = new();
  random_source read_random = new();
  random_source write_random = new();
  random_source east_random = new();
  random_source irq_random = new();
  random_source ring_random = new();
  random_source host_random = new();

  function automatic void bench_error(string message);
    bench_errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // Core state as the bench sees it
  bit     reset_acted = 0;
  bit     core_ready = 0;
  longint core_reset_at = 0;
  longint core_release_at = 0;
  longint core_ready_at = 0;
  bit     ring_reset_acted = 0;
  longint ring_release_at = 0;
  bit     ring_started = 0;
  longint ring_first_flit_at = 0;

  // The cycle in which db_ready is first seen high is already a ready cycle
  function automatic bit core_up();
    return rst_n && (core_ready || db_ready);
  endfunction

  always @(posedge clk) begin
    model.now = cycle;
    if (!rst_n)
      core_ready <= 0;
    else if (db_ready && !core_ready) begin
      core_ready <= 1;
      core_ready_at <= cycle;
    end
  end

  // Knobs of the neighbours
  int read_latency = 40;
  int arready_stall_percent = 0;
  bit arready_stretches = 0;
  int awready_stall_percent = 0;
  int wready_stall_percent = 0;
  int b_delay_low = 2;
  int b_delay_high = 8;
  int cmd_ready_stall_percent = 0;
  int irq_ready_stall_percent = 0;
  bit irq_ready_hold_low = 0;
  int east_delay_low = 5;
  int east_delay_high = 40;
  bit east_hold = 0;
  int east_status_percent = 10;
  int east_send_percent = 100;

  // Host memory, one 32-byte line a word
  bit [255:0] host_memory[bit [58:0]];

  function automatic bit [255:0] memory_line(bit [63:0] address);
    if (host_memory.exists(address[63:5]))
      return host_memory[address[63:5]];
    return {8{address[36:5]}};
  endfunction

  // Doorbell source
  bit [63:0] doorbell_queue[$];
  longint    doorbell_accepted_at[$];

  task automatic doorbell_edge();
    if (!rst_n) begin
      db_valid <= 0;
      doorbell_queue.delete();
    end
    else begin
      model.now = cycle;
      if (db_valid && db_ready && core_up() && !inject("early_doorbell")) begin
        model.doorbell(db_data[63:32], db_data[31:0]);
        doorbell_accepted_at.push_back(cycle);
        void'(doorbell_queue.pop_front());
      end
      else if (db_valid && db_ready && reset_acted)
        bench_error("doorbell accepted before the core was ready");
      if (doorbell_queue.size() > 0) begin
        db_valid <= 1;
        db_data <= doorbell_queue[0];
      end
      else begin
        db_valid <= 0;
        db_data <= doorbell_random.next64();
      end
    end
  endtask

  function automatic void raw_doorbell(bit [31:0] offset, bit [31:0] value);
    doorbell_queue.push_back({offset, value});
  endfunction

  function automatic void ring_doorbell(int queue, bit completion_queue, int value);
    raw_doorbell(32'(8 * queue + (completion_queue ? 4 : 0)), 32'(value));
  endfunction

  // AXI read slave
  typedef struct {
    bit [63:0] address;
    int        beats;
    longint    ready_at;
    int        error_beat;
  } read_job_t;

  read_job_t read_jobs[$];
  int        read_beat = 0;
  int        read_error_bursts[MAX_QUEUES];
  int        read_error_beat = 0;
  int        arready_stretch = 0;

  function automatic int queue_of_sq_address(bit [63:0] address);
    for (int q = 0; q < model.queue_pairs; q++)
      if (address >= model.sq_base(q) && address < model.sq_base(q) + 64'(64 * model.sq_size(q)))
        return q;
    return -1;
  endfunction

  task automatic read_edge();
    if (!rst_n) begin
      m_axi_arready <= 0;
      m_axi_rvalid <= 0;
      read_jobs.delete();
      read_beat = 0;
    end
    else begin
      model.now = cycle;
      if (m_axi_arvalid && m_axi_arready && core_up() && !inject("early_ar")) begin
        read_job_t job;
        int q;
        model.read_address(m_axi_araddr, m_axi_arlen);
        job.address = m_axi_araddr;
        job.beats = int'(m_axi_arlen) + 1;
        job.ready_at = cycle + read_latency;
        job.error_beat = -1;
        q = queue_of_sq_address(m_axi_araddr);
        if (q >= 0 && read_error_bursts[q] > 0) begin
          read_error_bursts[q]--;
          job.error_beat = read_error_beat < job.beats ? read_error_beat : job.beats - 1;
        end
        read_jobs.push_back(job);
      end
      else if (m_axi_arvalid && m_axi_arready && reset_acted)
        bench_error("AR accepted before the core was ready");

      if (m_axi_rvalid && core_ready && (!m_axi_rready || inject("rready")))
        bench_error("RREADY low while the core is ready: the engine stalled R");
      if (m_axi_rvalid && m_axi_rready) begin
        model.read_beat(m_axi_rdata, m_axi_rresp, m_axi_rlast);
        read_beat++;
        if (read_beat == read_jobs[0].beats) begin
          void'(read_jobs.pop_front());
          read_beat = 0;
        end
      end

      if (read_jobs.size() > 0 && read_jobs[0].ready_at <= cycle) begin
        m_axi_rvalid <= 1;
        m_axi_rdata <= memory_line(read_jobs[0].address + 64'(32 * read_beat));
        m_axi_rresp <= read_beat == read_jobs[0].error_beat ? 2'b10 : 2'b00;
        m_axi_rlast <= read_beat == read_jobs[0].beats - 1;
      end
      else begin
        m_axi_rvalid <= 0;
        m_axi_rdata <= {4{read_random.next64()}};
        m_axi_rresp <= 2'(read_random.next64());
        m_axi_rlast <= 1'(read_random.next64());
      end

      if (arready_stretches) begin
        if (arready_stretch == 0) begin
          arready_stretch = read_random.range(10, 120);
          m_axi_arready <= ~m_axi_arready;
        end
        else
          arready_stretch--;
      end
      else
        m_axi_arready <= !read_random.percent(arready_stall_percent);
    end
  endtask

  // AXI write slave
  typedef struct {
    bit [63:0] address;
    longint    valid_at;
  } write_address_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strobe;
    longint     valid_at;
  } write_data_t;

  typedef struct {
    longint  ready_at;
    bit [1:0] response;
  } write_response_t;

  write_address_t  write_addresses[$];
  write_data_t     write_data[$];
  write_response_t write_responses[$];
  int              write_error_writes[MAX_QUEUES];
  longint          aw_valid_since = -1;
  longint          w_valid_since = -1;
  longint          aw_accepted_at[$];
  bit              b_hold = 0;

  function automatic int queue_of_cq_address(bit [63:0] address);
    for (int q = 0; q < model.queue_pairs; q++)
      if (address >= model.cq_base(q) && address < model.cq_base(q) + 64'(16 * model.cq_size(q)))
        return q;
    return -1;
  endfunction

  task automatic write_edge();
    if (!rst_n) begin
      m_axi_awready <= 0;
      m_axi_wready <= 0;
      m_axi_bvalid <= 0;
      write_addresses.delete();
      write_data.delete();
      write_responses.delete();
      aw_valid_since = -1;
      w_valid_since = -1;
    end
    else begin
      model.now = cycle;
      if (m_axi_awvalid && aw_valid_since < 0)
        aw_valid_since = cycle - 1;
      if (m_axi_wvalid && w_valid_since < 0)
        w_valid_since = cycle - 1;
      if (m_axi_awvalid && m_axi_awready && core_up() && !inject("early_aw")) begin
        write_addresses.push_back('{m_axi_awaddr, aw_valid_since});
        aw_accepted_at.push_back(cycle);
        aw_valid_since = -1;
      end
      else if (m_axi_awvalid && m_axi_awready && reset_acted)
        bench_error("AW accepted before the core was ready");
      if (m_axi_wvalid && m_axi_wready && core_up() && !inject("early_w")) begin
        write_data.push_back('{m_axi_wdata, m_axi_wstrb, w_valid_since});
        w_valid_since = -1;
      end
      else if (m_axi_wvalid && m_axi_wready && reset_acted)
        bench_error("W accepted before the core was ready");

      while (write_addresses.size() > 0 && write_data.size() > 0) begin
        write_address_t  address_beat;
        write_data_t     data_beat;
        write_response_t response;
        int              q;
        address_beat = write_addresses.pop_front();
        data_beat = write_data.pop_front();
        model.write(address_beat.address, data_beat.data, data_beat.strobe,
                    address_beat.valid_at > data_beat.valid_at ? address_beat.valid_at : data_beat.valid_at);
        for (int b = 0; b < 32; b++)
          if (data_beat.strobe[b])
            host_memory[address_beat.address[63:5]][8*b +: 8] = data_beat.data[8*b +: 8];
        response.ready_at = cycle + write_random.range(b_delay_low, b_delay_high);
        if (write_responses.size() > 0 && write_responses[$].ready_at > response.ready_at)
          response.ready_at = write_responses[$].ready_at;
        response.response = 2'b00;
        q = queue_of_cq_address(address_beat.address);
        if (q >= 0 && write_error_writes[q] > 0) begin
          write_error_writes[q]--;
          response.response = 2'b10;
        end
        write_responses.push_back(response);
      end

      if (m_axi_bvalid && core_ready && (!m_axi_bready || inject("bready")))
        bench_error("BREADY low while the core is ready");
      if (m_axi_bvalid && m_axi_bready) begin
        model.write_response(m_axi_bresp);
        void'(write_responses.pop_front());
      end

      if (write_responses.size() > 0 && write_responses[0].ready_at <= cycle && !b_hold) begin
        m_axi_bvalid <= 1;
        m_axi_bresp <= write_responses[0].response;
      end
      else begin
        m_axi_bvalid <= 0;
        m_axi_bresp <= 2'(write_random.next64());
      end

      m_axi_awready <= !write_random.percent(awready_stall_percent);
      m_axi_wready <= !write_random.percent(wready_stall_percent);
    end
  endtask

  // East dispatcher: commands in, completions out on credits
  int        east_tags[$];
  longint    east_release[$];
  bit [127:0] forced_completions[$];
  bit        east_pinned[int];
  int        credits = 0;
  int        credit_pulses = 0;
  longint    last_credit_at = 0;
  bit        credit_run_done = 0;
  longint    cmd_valid_since = -1;
  longint    completion_sampled_at[$];

  function automatic bit [127:0] completion_data(random_source source, int tag);
    bit [127:0] data;
    data = {source.next64(), source.next64()};
    data[104:96] = 9'(tag);
    if (!source.percent(east_status_percent))
      data[127:113] = 0;
    return data;
  endfunction

  task automatic east_edge();
    if (!rst_n) begin
      cmd_ready <= 0;
      cpl_valid <= 0;
      east_tags.delete();
      east_release.delete();
      forced_completions.delete();
      credits = 0;
      credit_pulses = 0;
      credit_run_done = 0;
      cmd_valid_since = -1;
    end
    else begin
      model.now = cycle;
      if (cmd_valid && cmd_valid_since < 0)
        cmd_valid_since = cycle - 1;
      if (cmd_valid && cmd_ready && core_up() && !inject("early_command")) begin
        int tag;
        tag = model.command(cmd_data, cmd_valid_since);
        cmd_valid_since = -1;
        if (tag >= 0) begin
          east_tags.push_back(tag);
          east_release.push_back(cycle + east_random.range(east_delay_low, east_delay_high));
        end
      end
      else if (cmd_valid && cmd_ready && reset_acted)
        bench_error("command accepted before the core was ready");

      if (cpl_credit && core_up()) begin
        credits++;
        credit_pulses++;
        if (!credit_run_done && credit_pulses > 1 && (last_credit_at != cycle - 1 || inject("credit_run")))
          bench_error($sformatf("initial credit %0d came %0d cycles after the one before, not on the next cycle",
                                credit_pulses, cycle - last_credit_at));
        if (credit_pulses == CREDITS)
          credit_run_done = 1;
        if (credit_pulses == 1 && ((core_ready && cycle - core_ready_at > 4) || inject("credit_start")))
          bench_error($sformatf("first credit came %0d cycles after the core became ready", cycle - core_ready_at));
        last_credit_at = cycle;
        if (credits > CREDITS || inject("credit_limit"))
          bench_error($sformatf("the east holds %0d credits, more than the 64 staging slots", credits));
      end

      if (cpl_valid) begin
        model.completion(cpl_data);
        completion_sampled_at.push_back(cycle);
      end

      cpl_valid <= 0;
      cpl_data <= {east_random.next64(), east_random.next64()};
      if (credits > 0 && forced_completions.size() > 0) begin
        cpl_valid <= 1;
        cpl_data <= forced_completions.pop_front();
        credits--;
      end
      else if (credits > 0 && !east_hold && east_random.percent(east_send_percent)) begin
        int pick;
        int window;
        pick = -1;
        window = 0;
        // Pinned tags stay out of the window of 12, or they would stop every other completion
        for (int i = 0; i < east_tags.size() && window < 12; i++) begin
          if (east_pinned.exists(east_tags[i]))
            continue;
          window++;
          if (east_release[i] <= cycle && (pick < 0 || east_random.percent(40)))
            pick = i;
        end
        if (pick >= 0) begin
          cpl_valid <= 1;
          cpl_data <= completion_data(east_random, east_tags[pick]);
          east_tags.delete(pick);
          east_release.delete(pick);
          credits--;
        end
      end

      cmd_ready <= !east_random.percent(cmd_ready_stall_percent);
    end
  endtask

  // Interrupt receiver
  task automatic interrupt_edge();
    if (!rst_n)
      irq_ready <= 0;
    else begin
      model.now = cycle;
      if (irq_valid && irq_ready && core_up() && !inject("early_irq"))
        model.interrupt(int'(irq_vector));
      else if (irq_valid && irq_ready && reset_acted)
        bench_error("interrupt accepted before the core was ready");
      irq_ready <= !irq_ready_hold_low && !irq_random.percent(irq_ready_stall_percent);
    end
  endtask

  // Port rules: quiet in reset and start-up, handshakes held, readies together
  bit           previous_arvalid;
  bit           previous_arready;
  bit [71:0]    previous_ar;
  bit           previous_awvalid;
  bit           previous_awready;
  bit [63:0]    previous_aw;
  bit           previous_wvalid;
  bit           previous_wready;
  bit [287:0]   previous_w;
  bit           previous_cmd_valid;
  bit           previous_cmd_ready;
  bit [511:0]   previous_cmd;
  bit           ready_late_reported;

  always @(posedge clk) begin
    if (reset_acted) begin
      if (!core_up() && cycle - core_reset_at >= 8 && !(rst_n && cycle - core_release_at < 2)) begin
        if (db_ready || m_axi_rready || m_axi_bready || cpl_credit || m_axi_arvalid || m_axi_awvalid
            || m_axi_wvalid || cmd_valid || irq_valid || inject("quiet_in_reset"))
          bench_error($sformatf("in reset or start-up: db_ready %0b rready %0b bready %0b cpl_credit %0b arvalid %0b awvalid %0b wvalid %0b cmd_valid %0b irq_valid %0b",
                                db_ready, m_axi_rready, m_axi_bready, cpl_credit, m_axi_arvalid, m_axi_awvalid,
                                m_axi_wvalid, cmd_valid, irq_valid));
      end
      if (rst_n && !core_ready && !ready_late_reported
          && (cycle - core_release_at > 73 || (cycle - core_release_at == 10 && inject("ready_time")))) begin
        bench_error($sformatf("core not ready %0d cycles after rst_n rose", cycle - core_release_at));
        ready_late_reported = 1;
      end
      if (core_ready && rst_n && (db_ready !== m_axi_rready || db_ready !== m_axi_bready || !db_ready || inject("readies")))
        bench_error($sformatf("readies not high together while the core is ready: db_ready %0b rready %0b bready %0b",
                              db_ready, m_axi_rready, m_axi_bready));
      if (core_ready && rst_n) begin
        if (previous_arvalid && !previous_arready && (!m_axi_arvalid || {m_axi_araddr, m_axi_arlen} != previous_ar || inject("ar_hold")))
          bench_error("AR withdrawn or changed before ARREADY");
        if (previous_awvalid && !previous_awready && (!m_axi_awvalid || m_axi_awaddr != previous_aw || inject("aw_hold")))
          bench_error("AW withdrawn or changed before AWREADY");
        if (previous_wvalid && !previous_wready && (!m_axi_wvalid || {m_axi_wdata, m_axi_wstrb} != previous_w || inject("w_hold")))
          bench_error("W withdrawn or changed before WREADY");
        if (previous_cmd_valid && !previous_cmd_ready && (!cmd_valid || cmd_data != previous_cmd || inject("command_hold")))
          bench_error("command withdrawn or changed before cmd_ready");
      end
    end
    previous_arvalid <= m_axi_arvalid && rst_n && core_ready;
    previous_arready <= m_axi_arready;
    previous_ar <= {m_axi_araddr, m_axi_arlen};
    previous_awvalid <= m_axi_awvalid && rst_n && core_ready;
    previous_awready <= m_axi_awready;
    previous_aw <= m_axi_awaddr;
    previous_wvalid <= m_axi_wvalid && rst_n && core_ready;
    previous_wready <= m_axi_wready;
    previous_w <= {m_axi_wdata, m_axi_wstrb};
    previous_cmd_valid <= cmd_valid && rst_n && core_ready;
    previous_cmd_ready <= cmd_ready;
    previous_cmd <= cmd_data;
  end

  // Ring master
  typedef struct {
    int        id;
    bit [2:0]  kind;
    bit [19:0] address;
    bit [31:0] data;
    bit        back_to_back;
  } ring_request_t;

  typedef struct {
    bit        valid;
    bit        request;
    bit [63:0] flit;
    int        id;
  } ring_slot_t;

  localparam int RING_LOST = 8;

  ring_request_t ring_requests[$];
  int            ring_result_kind[int];
  bit [31:0]     ring_result_data[int];
  int            ring_next_id = 1;
  ring_slot_t    ring_sent[4];
  bit            ring_outstanding = 0;
  ring_request_t ring_current;
  bit [3:0]      ring_current_sequence;
  longint        ring_current_at;
  bit [3:0]      ring_sequence = 0;
  int            ring_in_slot = 0;
  int            ring_foreign_percent = 0;
  longint        ring_reset_fall_at = 0;
  bit            ring_in_reset = 1;

  // Error responses are legal for unmapped addresses, and for the core while it is not ready
  function automatic bit ring_address_mapped(bit [19:0] address);
    if (address <= 20'h006 || (address >= 20'h008 && address <= 20'h00E) || address == 20'h010)
      return 1;
    if (address >= 20'h020 && address <= 20'h02F)
      return 1;
    if (address >= REG_QUEUE_BASE && address < REG_QUEUE_BASE + 20'(16 * model.queue_pairs)
        && (address - REG_QUEUE_BASE) % 16 <= 8)
      return 1;
    return 0;
  endfunction

  longint core_unready_ring_at = -1000;

  always @(posedge ring_clk)
    if (!rst_n || !core_ready)
      core_unready_ring_at <= ring_cycle;

  function automatic bit ring_error_allowed(bit [19:0] address);
    return !ring_address_mapped(address) || ring_cycle - core_unready_ring_at < 12;
  endfunction

  function automatic void ring_finish(int id, int kind, bit [31:0] data);
    ring_result_kind[id] = kind;
    ring_result_data[id] = data;
  endfunction

  always @(posedge ring_clk) begin
    ring_slot_t observed;
    ring_slot_t next_slot;
    if (!ring_rst_n) begin
      ring_in_valid <= 0;
      ring_in_data <= ring_random.next64();
      // The master is on the ring reset, so what it had sent is lost
      if (ring_outstanding)
        ring_finish(ring_current.id, RING_LOST, 0);
      while (ring_in_slot > 0 && ring_requests.size() > 0) begin
        ring_finish(ring_requests[0].id, RING_LOST, 0);
        void'(ring_requests.pop_front());
        ring_in_slot--;
      end
      if (ring_reset_acted && ring_cycle - ring_reset_fall_at >= 5 && (ring_out_valid || inject("ring_reset_quiet")))
        bench_error("ring_out_valid high while the ring is in reset");
      ring_outstanding = 0;
      ring_in_slot = 0;
      for (int i = 0; i < 4; i++)
        ring_sent[i].valid = 0;
      ring_in_reset = 1;
    end
    else begin
      // ring_rst_n rose between the previous edge and this one
      if (ring_in_reset) begin
        ring_in_reset = 0;
        ring_release_at = ring_cycle - 1;
      end
      // What left the node, against what entered it two edges ago
      observed = ring_sent[(ring_cycle - 2) % 4];
      if (ring_reset_acted && ring_cycle - ring_release_at >= 2) begin
        if (observed.valid && !observed.request) begin
          if (!ring_out_valid || ring_out_data != observed.flit || inject("ring_forward"))
            bench_error($sformatf("ring flit %016h not forwarded unchanged (out valid %0b data %016h)",
                                  observed.flit, ring_out_valid, ring_out_data));
        end
        else if (observed.valid && observed.request) begin
          ring_in_slot--;
          if (!ring_out_valid) begin
            if (ring_outstanding || inject("ring_busy_expected"))
              bench_error("ring request taken off while an earlier access was in progress, expected busy");
            ring_outstanding = 1;
            ring_current = ring_requests.pop_front();
            ring_current_sequence = observed.flit[55:52];
            ring_current_at = ring_cycle;
          end
          else if (ring_out_data[60:56] != ENGINE_NODE || ring_out_data[55:52] != observed.flit[55:52]
                   || inject("ring_immediate_sequence"))
            bench_error($sformatf("ring request %016h answered in its slot by %016h, wrong node or sequence",
                                  observed.flit, ring_out_data));
          else if (ring_out_data[63:61] == KIND_BUSY && !inject("ring_slot_kind")) begin
            if (!ring_outstanding || inject("ring_busy_legal"))
              bench_error($sformatf("busy response %016h with no access in progress", ring_out_data));
            if (ring_out_data[31:0] != 0 || inject("ring_busy_data"))
              bench_error($sformatf("busy response %016h carries data", ring_out_data));
            // Retry after the access in progress, at the back of the queue
            ring_requests.push_back(ring_requests.pop_front());
            ring_requests[$].back_to_back = 0;
          end
          else if (ring_out_data[63:61] == KIND_ERROR) begin
            ring_request_t request;
            request = ring_requests.pop_front();
            if (!ring_error_allowed(request.address) || inject("ring_error_legal"))
              bench_error($sformatf("error response %016h to a request for mapped address %05h with the core ready",
                                    ring_out_data, request.address));
            if (ring_out_data[31:0] != 0 || inject("ring_error_data"))
              bench_error($sformatf("error response %016h carries data", ring_out_data));
            ring_finish(request.id, KIND_ERROR, 0);
          end
          else
            bench_error($sformatf("ring request %016h answered in its slot by %016h", observed.flit, ring_out_data));
        end
        else if (ring_out_valid) begin
          if (!ring_outstanding || inject("ring_spurious"))
            bench_error($sformatf("ring flit %016h came out of an empty slot with no access in progress", ring_out_data));
          else if (ring_out_data[60:56] != ENGINE_NODE || ring_out_data[55:52] != ring_current_sequence || inject("ring_sequence"))
            bench_error($sformatf("ring response %016h has the wrong node or sequence (expected %0d)",
                                  ring_out_data, ring_current_sequence));
          else if (ring_out_data[63:61] == KIND_ERROR) begin
            if (!ring_error_allowed(ring_current.address) || inject("ring_accepted_error"))
              bench_error($sformatf("error response %016h to an accepted access of mapped address %05h",
                                    ring_out_data, ring_current.address));
            ring_finish(ring_current.id, KIND_ERROR, 0);
            ring_outstanding = 0;
          end
          else if (ring_out_data[63:61] != (ring_current.kind == KIND_READ ? KIND_READ_RESPONSE : KIND_WRITE_RESPONSE)
                   || inject("ring_kind"))
            bench_error($sformatf("ring response %016h has the wrong kind for a %s", ring_out_data,
                                  ring_current.kind == KIND_READ ? "read" : "write"));
          else begin
            if (ring_current.kind == KIND_WRITE && (ring_out_data[31:0] != 0 || inject("ring_write_data")))
              bench_error($sformatf("write response %016h carries data", ring_out_data));
            ring_finish(ring_current.id, int'(ring_out_data[63:61]), ring_out_data[31:0]);
            ring_outstanding = 0;
          end
        end
        else if (ring_outstanding && (ring_cycle - ring_current_at > 600
                                      || (ring_cycle - ring_current_at == 3 && inject("ring_timeout")))) begin
          bench_error($sformatf("ring access to %05h has had no response for 600 ring cycles", ring_current.address));
          ring_finish(ring_current.id, RING_LOST, 0);
          ring_outstanding = 0;
        end
      end

      // Next slot
      next_slot.valid = 0;
      next_slot.request = 0;
      next_slot.flit = ring_random.next64();
      next_slot.id = 0;
      if (ring_reset_acted && ring_cycle - ring_release_at >= 5) begin
        if (ring_requests.size() > ring_in_slot
            && ((!ring_outstanding && ring_in_slot == 0) || (ring_requests[ring_in_slot].back_to_back && ring_in_slot <= 1))) begin
          ring_request_t request;
          request = ring_requests[ring_in_slot];
          next_slot.valid = 1;
          next_slot.request = 1;
          next_slot.id = request.id;
          next_slot.flit = make_flit(request.kind, ENGINE_NODE, ring_sequence, request.address, request.data);
          ring_sequence++;
          ring_in_slot++;
          if (request.kind == KIND_WRITE)
            model.register_write_started(request.address, request.data);
        end
        else if (ring_random.percent(ring_foreign_percent)) begin
          bit [2:0] kind;
          bit [4:0] node;
          kind = 3'(ring_random.next64());
          node = 5'(ring_random.next64());
          // Requests for the engine would be taken, so foreign requests name another node
          if (kind <= 1 && node == ENGINE_NODE)
            node = 5'd2;
          next_slot.valid = 1;
          next_slot.flit = ring_random.next64();
          next_slot.flit[63:56] = {kind, node};
        end
      end
      if (next_slot.valid && !ring_started) begin
        ring_started = 1;
        ring_first_flit_at = ring_cycle;
      end
      ring_sent[ring_cycle % 4] = next_slot;
      ring_in_valid <= next_slot.valid;
      ring_in_data <= next_slot.flit;
      if (ring_reset_acted && (ring_out_valid || inject("ring_first_quiet"))
          && (!ring_started || ring_cycle < ring_first_flit_at + 2) && ring_cycle - ring_release_at >= 1)
        bench_error("ring_out_valid high after the ring reset before the first flit");
    end
  end

  // Ring operations from the tests
  // One server process runs them in order, so the tests only queue them and wait; this keeps every
  // task body small where the simulator inlines it.
  localparam int CHECK_NONE = 0;
  localparam int CHECK_WRITE = 1;
  localparam int CHECK_READ = 2;
  localparam int CHECK_MODEL = 3;

  typedef struct {
    bit [2:0]  kind;
    bit [19:0] address;
    bit [31:0] data;
    int        check;
    bit        back_to_back;
  } ring_operation_t;

  ring_operation_t ring_operations[$];
  int              ring_operations_posted = 0;
  int              ring_operations_done = 0;
  int              ring_operation_kind[int];
  bit [31:0]       ring_operation_data[int];

  function automatic int ring_post(bit [2:0] kind, bit [19:0] address, bit [31:0] data, int check,
                                   bit back_to_back = 0);
    ring_operations.push_back('{kind, address, data, check, back_to_back});
    ring_operations_posted++;
    return ring_operations_posted;
  endfunction

  // The simulator inlines ring_wait at each of its hundreds of call sites, and a wait on the task's
  // own argument would give every site a trigger of its own, all evaluated on every pass of the
  // scheduler. The awaited operation is therefore kept in one bench variable, which allows a single
  // waiting process, so a second one is an error.
  // Keep the wait on an expression. Verilator re-checks such a wait on every pass, so the test
  // thread goes on in the same pass as the ring server's count and ahead of the clk processes. An
  // event control on the count resumes it a pass later, which moved every run by cycles.
  int ring_operation_awaited = 0;
  bit ring_wait_busy = 0;

  task automatic ring_wait(int operation);
    if (ring_wait_busy)
      bench_error($sformatf("two processes wait for ring operations at once (operation %0d)", operation));
    ring_wait_busy = 1;
    ring_operation_awaited = operation;
    wait (ring_operations_done >= ring_operation_awaited);
    ring_wait_busy = 0;
  endtask

  function automatic void ring_compare(bit [19:0] address, bit [31:0] value);
    bit [31:0] expected;
    bit [31:0] mask;
    if (address >= REG_INVALID_DOORBELLS && address <= REG_COMPLETIONS) begin
      model.check_counter(address, value);
      return;
    end
    expected = model.register_value(address, mask);
    if (inject("register_value"))
      expected = ~expected;
    if ((value & mask) != (expected & mask))
      bench_error($sformatf("register %05h reads %08h, expected %08h (compared bits %08h)", address, value, expected, mask));
  endfunction

  // A QUEUE_STATUS read with the CQ busy bit clear shows that any flush of that CQ has ended
  function automatic void ring_learn(bit [19:0] address, bit [31:0] value);
    if (address >= REG_QUEUE_BASE && address < REG_QUEUE_BASE + 20'(16 * model.queue_pairs)
        && (address - REG_QUEUE_BASE) % 16 == QUEUE_STATUS && !value[1])
      model.cq_seen_idle(int'(address - REG_QUEUE_BASE) / 16);
  endfunction

  initial begin
    forever begin
      ring_operation_t operation;
      int              id;
      int              kind;
      bit [31:0]       value;
      longint          started;
      wait (ring_operations.size() > 0);
      operation = ring_operations.pop_front();
      // An error while the core is starting is retried, as a master would
      for (int attempt = 0; attempt < 20; attempt++) begin
        id = ring_next_id++;
        ring_requests.push_back('{id, operation.kind, operation.address, operation.data, operation.back_to_back});
        started = cycle;
        while (!ring_result_kind.exists(id) && cycle - started <= 20000)
          @(posedge clk);
        if (!ring_result_kind.exists(id)) begin
          bench_error($sformatf("ring access to %05h did not finish", operation.address));
          kind = RING_LOST;
          value = 0;
          break;
        end
        kind = ring_result_kind[id];
        value = ring_result_data[id];
        ring_result_kind.delete(id);
        ring_result_data.delete(id);
        if (!(kind == KIND_ERROR && ring_address_mapped(operation.address) && ring_cycle - core_unready_ring_at < 12))
          break;
        repeat (4) @(posedge ring_clk);
      end
      model.now = cycle;
      case (operation.check)
        CHECK_WRITE:
          if (kind == KIND_WRITE_RESPONSE && !inject("ring_write_result"))
            model.register_write(operation.address, operation.data);
          else
            bench_error($sformatf("ring write of %05h ended with kind %0d", operation.address, kind));
        CHECK_READ:
          if (kind != KIND_READ_RESPONSE || inject("ring_read_result"))
            bench_error($sformatf("ring read of %05h ended with kind %0d", operation.address, kind));
        CHECK_MODEL:
          if (kind != KIND_READ_RESPONSE)
            bench_error($sformatf("ring read of %05h ended with kind %0d", operation.address, kind));
          else
            ring_compare(operation.address, value);
        default: ;
      endcase
      if (operation.kind == KIND_READ && kind == KIND_READ_RESPONSE)
        ring_learn(operation.address, value);
      ring_operations_done++;
      ring_operation_kind[ring_operations_done] = kind;
      ring_operation_data[ring_operations_done] = value;
      ring_operation_kind.delete(ring_operations_done - 64);
      ring_operation_data.delete(ring_operations_done - 64);
    end
  end

  task automatic ring_access(bit [2:0] kind, bit [19:0] address, bit [31:0] data, output int result_kind,
                             output bit [31:0] result_data, input bit back_to_back = 0);
    int operation;
    operation = ring_post(kind, address, data, CHECK_NONE, back_to_back);
    ring_wait(operation);
    result_kind = ring_operation_kind[operation];
    result_data = ring_operation_data[operation];
  endtask

  task automatic ring_write(bit [19:0] address, bit [31:0] data);
    ring_wait(ring_post(KIND_WRITE, address, data, CHECK_WRITE));
  endtask

  task automatic ring_read(bit [19:0] address, output bit [31:0] data);
    int operation;
    operation = ring_post(KIND_READ, address, 0, CHECK_READ);
    ring_wait(operation);
    data = ring_operation_data[operation];
  endtask

  // Read a register and compare it with the model
  task automatic check_register(bit [19:0] address);
    ring_wait(ring_post(KIND_READ, address, 0, CHECK_MODEL));
  endtask

  task automatic check_counters();
    int operation;
    for (bit [19:0] address = REG_INVALID_DOORBELLS; address <= REG_COMPLETIONS; address++)
      void'(ring_post(KIND_READ, address, 0, CHECK_MODEL));
    operation = ring_post(KIND_READ, REG_STATUS, 0, CHECK_MODEL);
    ring_wait(operation);
  endtask

  task automatic check_queue_registers(int q);
    int operation;
    for (int offset = 0; offset <= CQ_POINTERS; offset++)
      operation = ring_post(KIND_READ, queue_register(q, offset), 0, CHECK_MODEL);
    ring_wait(operation);
  endtask

  // Host: submission queues
  int     host_tail[MAX_QUEUES];
  int     host_cid[MAX_QUEUES];
  int     host_remaining[MAX_QUEUES];
  int     host_batch[MAX_QUEUES];
  bit     host_single[MAX_QUEUES];
  int     host_error_percent[MAX_QUEUES];
  entry_kind_t host_next_kind[MAX_QUEUES][$];
  int     host_submit_queue = 0;

  // Host: completion queues
  bit     host_consume[MAX_QUEUES];
  int     host_cq_head[MAX_QUEUES];
  int     host_cq_batch[MAX_QUEUES];
  longint host_cq_last[MAX_QUEUES];
  int     host_consume_queue = 0;
  int     host_doorbell_limit = 2;

  function automatic void host_reset_queue(int q);
    host_tail[q] = 0;
    host_remaining[q] = 0;
    host_batch[q] = 8;
    host_single[q] = 0;
    host_error_percent[q] = 0;
    host_next_kind[q].delete();
    host_consume[q] = 1;
    host_cq_head[q] = 0;
    host_cq_batch[q] = 1;
    host_cq_last[q] = 0;
  endfunction

  function automatic void host_reset();
    for (int q = 0; q < MAX_QUEUES; q++)
      host_reset_queue(q);
  endfunction

  function automatic entry_kind_t host_entry_kind(int q);
    if (host_next_kind[q].size() > 0)
      return host_next_kind[q].pop_front();
    if (host_random.percent(host_error_percent[q]))
      return entry_kind_t'(host_random.range(int'(ENTRY_BAD_OPCODE), int'(ENTRY_FLUSH_ALL)));
    return ENTRY_VALID;
  endfunction

  function automatic void host_write_entry(int q, int slot, bit [511:0] entry);
    bit [63:0] address;
    address = model.sq_base(q) + 64'(64 * slot);
    host_memory[address[63:5]] = entry[255:0];
    host_memory[address[63:5] + 1] = entry[511:256];
  endfunction

  task automatic host_submit_edge();
    if (rst_n && core_ready && doorbell_queue.size() < host_doorbell_limit) begin
      for (int i = 0; i < model.queue_pairs; i++) begin
        int q;
        int size;
        int space;
        int count;
        q = (host_submit_queue + i) % model.queue_pairs;
        if (host_remaining[q] == 0 || !model.sq_enabled[q])
          continue;
        size = model.sq_size(q);
        if (host_single[q] && (model.sq_fetch[q] != host_tail[q] || model.sq_tail[q] != host_tail[q]))
          continue;
        space = size - 1 - (host_tail[q] - model.sq_head[q] + size) % size;
        count = host_single[q] ? 1 : host_batch[q];
        if (count > space)
          count = space;
        if (count > host_remaining[q])
          count = host_remaining[q];
        if (count <= 0)
          continue;
        for (int e = 0; e < count; e++) begin
          entry_kind_t kind;
          kind = host_entry_kind(q);
          host_write_entry(q, host_tail[q], make_entry(host_random, q == 0, 16'(host_cid[q]), model.namespaces, kind));
          host_cid[q]++;
          host_tail[q] = (host_tail[q] + 1) % size;
        end
        host_remaining[q] -= count;
        ring_doorbell(q, 0, host_tail[q]);
        host_submit_queue = (q + 1) % model.queue_pairs;
        break;
      end
    end
  endtask

  task automatic host_consume_edge();
    if (rst_n && core_ready && doorbell_queue.size() < host_doorbell_limit) begin
      for (int i = 0; i < model.queue_pairs; i++) begin
        int q;
        int size;
        int available;
        q = (host_consume_queue + i) % model.queue_pairs;
        if (!host_consume[q] || !model.cq_enabled[q])
          continue;
        size = model.cq_size(q);
        available = (model.cq_acknowledged[q] - host_cq_head[q] + size) % size;
        if (available == 0 || (available < host_cq_batch[q] && cycle - host_cq_last[q] < 64))
          continue;
        host_cq_head[q] = model.cq_acknowledged[q];
        host_cq_last[q] = cycle;
        ring_doorbell(q, 1, host_cq_head[q]);
        host_consume_queue = (q + 1) % model.queue_pairs;
        break;
      end
    end
  endtask

  // Neighbours and host
  // One process runs them in a fixed order. They share the model and the doorbell queue, and
  // separate processes on the same edge would run in an order that the simulator picks per build.
  always @(posedge clk) begin
    doorbell_edge();
    read_edge();
    write_edge();
    east_edge();
    interrupt_edge();
    host_submit_edge();
    host_consume_edge();
  end

  // Resets
  // Resets change between clock edges, as asynchronous inputs may
  task automatic core_reset(int length = 128);
      @(posedge clk);
    core_reset_at = cycle;
    #(clk_period / 4.0);
    rst_n = 0;
    model.reset();
    host_reset();
    repeat (8) @(posedge clk);
    reset_acted = 1;
    repeat (length - 8) @(posedge clk);
    core_release_at = cycle;
    #(clk_period / 4.0);
    rst_n = 1;
    ready_late_reported = 0;
  endtask

  task automatic ring_reset(int length = 16);
      @(posedge ring_clk);
    #1.0;
    ring_rst_n = 0;
    ring_reset_fall_at = ring_cycle;
    ring_started = 0;
    repeat (4) @(posedge ring_clk);
    ring_reset_acted = 1;
    repeat (length - 4) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1;
  endtask

  task automatic wait_core_ready();
      longint started;
    started = cycle;
    @(posedge clk);
    while (!core_ready) begin
      @(posedge clk);
      if (cycle - started > 2000 || (cycle - started == 5 && inject("ready_wait"))) begin
        bench_error("core did not become ready");
        return;
      end
    end
  endtask

  // Both resets at their minimum lengths, then set-up that every phase shares
  task automatic reset_both();
      fork
      core_reset(128);
      ring_reset(16);
    join
    reset_acted = 1;
    ring_reset_acted = 1;
    wait_core_ready();
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
  endtask

  // Work left for the host and the engine
  function automatic bit host_idle();
    if (doorbell_queue.size() > 0 || forced_completions.size() > 0)
      return 0;
    for (int q = 0; q < model.queue_pairs; q++)
      if (host_remaining[q] > 0 && model.sq_enabled[q] && !model.sq_faulted[q])
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit = 100000, bit allow_parked = 0);
      longint started;
    int     calm;
    started = cycle;
    calm = 0;
    while (calm < 40) begin
      @(posedge clk);
      if (host_idle() && model.idle(allow_parked) && east_tags.size() == 0 && !cpl_valid)
        calm++;
      else
        calm = 0;
      if (cycle - started > limit || (calm == 1 && inject("settle"))) begin
        bench_error($sformatf("traffic did not settle in %0d cycles: %0d bursts, %0d expected commands, %0d in the east, %0d writes waiting for B",
                              limit, model.bursts.size(), model.expected_commands.size(), model.east.size(),
                              model.writes.size()));
        return;
      end
    end
    model.settle();
    // Let the last B responses reach the counters and the interrupt logic
    wait_cycles(40);
    wait_flushes();
  endtask

  // Read QUEUE_STATUS of each CQ whose park list was dropped until it shows the CQ idle
  task automatic wait_flushes(int reads = 100);
    bit [31:0] value;
    /*verilator unroll_disable*/
    for (int q = 0; q < model.queue_pairs; q++) begin
      int count;
      count = 0;
      while (model.cq_flush_open[q] && count < reads) begin
        ring_read(queue_register(q, QUEUE_STATUS), value);
        count++;
      end
      if (model.cq_flush_open[q] || (count > 0 && inject("flush_end")))
        bench_error($sformatf("CQ %0d still busy after %0d QUEUE_STATUS reads since its park list was dropped", q, count));
    end
  endtask

  // Queue set-up
  function automatic bit [63:0] sq_address(int q);
    return 64'h0000_0000_4000_0000 + 64'(q) * 64'h4_0000;
  endfunction

  function automatic bit [63:0] cq_address(int q);
    return 64'h0000_0000_8000_0000 + 64'(q) * 64'h1_0000;
  endfunction

  task automatic setup_cq(int q, int size, int vector = 0, bit irq_enable = 0, bit [63:0] base = 0);
      if (base == 0)
      base = cq_address(q);
    if (base[31:0] != model.cq_base_lo[q])
      ring_write(queue_register(q, CQ_BASE_LO), base[31:0]);
    if (base[63:32] != model.cq_base_hi[q])
      ring_write(queue_register(q, CQ_BASE_HI), base[63:32]);
    ring_write(queue_register(q, CQ_CONFIG), {1'b1, 7'b0, irq_enable, 7'(vector), 4'b0, 12'(size - 1)});
    host_cq_head[q] = 0;
  endtask

  task automatic setup_sq(int q, int size, int cq, int priority_class = 1, bit [63:0] base = 0);
      if (base == 0)
      base = sq_address(q);
    if (base[31:0] != model.sq_base_lo[q])
      ring_write(queue_register(q, SQ_BASE_LO), base[31:0]);
    if (base[63:32] != model.sq_base_hi[q])
      ring_write(queue_register(q, SQ_BASE_HI), base[63:32]);
    ring_write(queue_register(q, SQ_CONFIG), {1'b1, 8'b0, 7'(cq), 2'b0, 2'(priority_class), 12'(size - 1)});
    host_tail[q] = 0;
  endtask

  task automatic setup_pair(int q, int sq_size, int cq_size, int priority_class = 1, int vector = 0, bit irq_enable = 0);
      setup_cq(q, cq_size, vector, irq_enable);
    setup_sq(q, sq_size, q, priority_class);
  endtask

  task automatic disable_sq(int q);
      ring_write(queue_register(q, SQ_CONFIG), model.sq_config[q] & 32'h7FFF_FFFF);
  endtask

  task automatic disable_cq(int q);
      ring_write(queue_register(q, CQ_CONFIG), model.cq_config[q] & 32'h7FFF_FFFF);
  endtask

  task automatic submit(int q, int count, int batch = 8, bit single = 0);
      host_remaining[q] += count;
    host_batch[q] = batch;
    host_single[q] = single;
  endtask

  task automatic wait_submitted(int limit = 50000);
      longint started;
    started = cycle;
    while (!host_idle()) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        bench_error("host could not submit its entries");
        return;
      end
    end
    if (inject("submit_wait"))
      bench_error("host could not submit its entries");
  endtask

  // Standard start: both resets, the namespace count, and the queue pair count read back
  task automatic start_phase(string name);
      bit [31:0] value;
    $display("PHASE %s at cycle %0d", name, cycle);
    reset_both();
    ring_read(REG_QUEUE_PAIRS, value);
    if (value < 48 || value > 128 || inject("queue_pairs_range"))
      bench_error($sformatf("QUEUE_PAIRS reads %0d, outside 48 to 128", value));
    else
      model.queue_pairs = int'(value);
    ring_write(REG_NN, 16);
  endtask

  `include "nqe_tb_tests.svh"

  // Handshake trace
  // +trace prints every handshake with its cycle, so that two builds of the same run can be compared
  // line by line. Wide payloads are folded to 32 bits.
  bit trace = 0;

  function automatic bit [31:0] fold(bit [511:0] value);
    bit [31:0] result;
    result = 0;
    for (int word = 0; word < 16; word++)
      result ^= value[32*word +: 32];
    return result;
  endfunction

  always @(posedge clk) begin
    string line;
    if (trace && rst_n) begin
      line = "";
      if (db_valid && db_ready)
        line = {line, $sformatf(" db %016h", db_data)};
      if (m_axi_arvalid && m_axi_arready)
        line = {line, $sformatf(" ar %016h %0d", m_axi_araddr, m_axi_arlen)};
      if (m_axi_rvalid && m_axi_rready)
        line = {line, $sformatf(" r %08h %0d%0d", fold(512'(m_axi_rdata)), m_axi_rresp, m_axi_rlast)};
      if (m_axi_awvalid && m_axi_awready)
        line = {line, $sformatf(" aw %016h", m_axi_awaddr)};
      if (m_axi_wvalid && m_axi_wready)
        line = {line, $sformatf(" w %08h %08h", fold(512'(m_axi_wdata)), m_axi_wstrb)};
      if (m_axi_bvalid && m_axi_bready)
        line = {line, $sformatf(" b %0d", m_axi_bresp)};
      if (cmd_valid && cmd_ready)
        line = {line, $sformatf(" cmd %08h", fold(cmd_data))};
      if (cpl_valid)
        line = {line, $sformatf(" cpl %08h", fold(512'(cpl_data)))};
      if (cpl_credit)
        line = {line, " credit"};
      if (irq_valid && irq_ready)
        line = {line, $sformatf(" irq %0d", irq_vector)};
      if (line != "")
        $display("TRACE %0d%s", cycle, line);
    end
  end

  always @(posedge ring_clk)
    if (trace && ring_rst_n && (ring_in_valid || ring_out_valid))
      $display("TRACE ring %0d in %0d %016h out %0d %016h", ring_cycle, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);

  // Watchdog
  initial begin
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    wait (cycle >= cycle_limit);
    bench_error($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
    $display("BENCH FAIL");
    $finish;
  end

  // Main
  // +test and +seed may each hold a list separated by commas. The tests run in turn, each from
  // both resets and with every source reseeded from its own seed, or from the last seed listed.
  function automatic void split_list(string text, ref string items[$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    string name;
    string test_list;
    string seed_list;
    string tests[$];
    string seeds[$];
    test_list = test_name;
    seed_list = $sformatf("%0d", seed);
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%s", seed_list));
    split_list(test_list, tests);
    split_list(seed_list, seeds);
    trace = $test$plusargs("trace");
    if ($value$plusargs("inject=%s", name))
      inject_name = name;
    foreach (tests[i]) begin
      test_name = tests[i];
      seed = seeds[i < seeds.size() ? i : seeds.size() - 1].atoi();
      // Reseed away from the clk edges, where the neighbours draw
      if (i > 0) begin
        @(negedge clk);
        $display("TEST %s seed %0d at cycle %0d", test_name, seed, cycle);
        configured.delete();
      end
      run_random.reseed(seed, STREAM_RUN);
      doorbell_random.reseed(seed, STREAM_DOORBELLS);
      read_random.reseed(seed, STREAM_READS);
      write_random.reseed(seed, STREAM_WRITES);
      east_random.reseed(seed, STREAM_EAST);
      irq_random.reseed(seed, STREAM_IRQ);
      ring_random.reseed(seed, STREAM_RING);
      host_random.reseed(seed, STREAM_HOST);
      host_reset();
      run_test(test_name);
    end
    if (inject_name != "" && !inject_used)
      $display("INJECT %s was never reached", inject_name);
    $display("checked %0d bursts, %0d commands, %0d CQ entries, %0d interrupt requests, %0d ring operations",
             model.total_bursts, model.total_commands, model.total_entries, model.total_interrupts,
             ring_operations_done);
    $display("cycles %0d ring cycles %0d", cycle, ring_cycle);
    if (bench_errors == 0 && model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d bench errors, %0d model errors", bench_errors, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
