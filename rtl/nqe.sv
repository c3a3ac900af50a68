module nqe #(
  parameter int QUEUE_PAIRS = 48
) (
  // Clocks, resets and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // AXI4 master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [63:0]  m_axi_awaddr,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  // Doorbells
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [63:0]  db_data,

  // MSI-X vector requests
  output logic         irq_valid,
  input  logic         irq_ready,
  output logic [6:0]   irq_vector,

  // Commands east
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [511:0] cmd_data,

  // Completions from the east
  input  logic         cpl_valid,
  input  logic [127:0] cpl_data,
  output logic         cpl_credit,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data
);

  // Reset and readiness
  logic [15:0]                  core_reset;
  logic [1:0]                   ring_reset;
  logic                         core_ready;

  // Fetched entries to validation
  logic                         entry_valid;
  logic                         entry_ready;
  logic [511:0]                 entry_data;
  logic [6:0]                   entry_sq;
  logic [6:0]                   entry_cq;
  logic                         entry_discard;
  logic [1:0]                   tag_return_valid;
  logic [1:0][6:0]              tag_return_sq;

  // Posting against the queue pointers
  logic                         post_request_valid;
  logic [6:0]                   post_request_cq;
  logic [6:0]                   post_request_sq;
  logic                         post_request_release;
  logic                         post_result_valid;
  logic [1:0]                   post_result_action;
  logic [11:0]                  post_result_slot;
  logic                         post_result_phase;
  logic [11:0]                  post_result_sq_head;
  logic                         cq_head_event_valid;
  logic [6:0]                   cq_head_event_cq;
  logic                         cq_flush_valid;
  logic [6:0]                   cq_flush_cq;
  logic                         cq_write_error_valid;
  logic [6:0]                   cq_write_error_cq;
  logic [1:0]                   cq_write_busy;

  // Configuration and status
  logic                         config_valid;
  logic                         config_is_cq;
  logic [6:0]                   config_queue;
  logic [31:0]                  config_data;
  logic                         config_refused;
  logic [QUEUE_PAIRS-1:0]       sq_enabled;
  logic [QUEUE_PAIRS-1:0]       cq_enabled;
  logic [7:0]                   arb_weight_high;
  logic [7:0]                   arb_weight_medium;
  logic [7:0]                   arb_weight_low;
  logic [9:0]                   tag_limit;
  logic [6:0]                   status_queue;
  logic [31:0]                  status_sq_config;
  logic [31:0]                  status_cq_config;
  logic [4:0]                   status_flags;
  logic [31:0]                  status_sq_pointers;
  logic [31:0]                  status_cq_pointers;
  logic [31:0]                  namespace_count;

  // Cold queue context reads
  logic                         context_sq_read_valid;
  logic [6:0]                   context_sq_read_queue;
  logic [63:0]                  context_sq_base;
  logic [63:0]                  context_sq_attributes;
  logic                         context_cq_read_valid;
  logic [6:0]                   context_cq_read_queue;
  logic [63:0]                  context_cq_word;

  // Events and counters
  logic                         invalid_doorbell;
  logic                         read_error;
  logic                         irq_count_valid;
  logic [6:0]                   irq_count_vector;
  logic [1:0]                   irq_count_entries;
  logic                         count_command;
  logic [1:0]                   count_completion;
  logic                         count_validation_error;
  logic                         count_unknown_tag;
  logic                         count_dropped;

  // Diagnostic window
  logic                         diag_read_valid;
  logic [8:0]                   diag_read_tag;
  logic                         diag_read_done;
  logic [511:0]                 diag_read_data;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Queue and fetch group
  logic                         doorbell_write_valid;
  logic                         doorbell_write_is_cq;
  logic [6:0]                   doorbell_write_queue;
  logic [11:0]                  doorbell_write_value;
  logic                         fetch_advance_valid;
  logic [6:0]                   fetch_advance_queue;
  logic [11:0]                  fetch_advance_pointer;
  logic [3:0]                   fetch_advance_count;
  logic                         head_advance_valid;
  logic [6:0]                   head_advance_queue;
  logic [3:0]                   head_advance_count;
  logic                         sq_fault_valid;
  logic [6:0]                   sq_fault_queue;
  logic [QUEUE_PAIRS-1:0]       sq_active;
  logic [QUEUE_PAIRS-1:0][11:0] sq_tail;
  logic [QUEUE_PAIRS-1:0][11:0] sq_fetch_pointer;
  logic [QUEUE_PAIRS-1:0][11:0] sq_last_slot;
  logic [QUEUE_PAIRS-1:0][1:0]  sq_class;
  logic [QUEUE_PAIRS-1:0][9:0]  sq_tags_held;
  logic [QUEUE_PAIRS-1:0][11:0] cq_last_slot;
  logic                         grant_valid;
  logic [6:0]                   grant_queue;
  logic                         grant_done_valid;
  logic [6:0]                   grant_done_queue;
  logic                         search_enable;
  logic [9:0]                   free_tags;
  logic [7:0]                   buffer_free;
  logic [7:0]                   grant_entries;
  logic                         grant_coming;
  logic                         grant_coming_io;
  logic                         assemble_valid;
  logic [511:0]                 assemble_data;
  logic [6:0]                   oldest_sq;
  logic [6:0]                   oldest_cq;
  logic                         entry_taken;
  logic [QUEUE_PAIRS-1:0]       cq_flushing;

  // Queue and fetch
  nqe_doorbell #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_doorbell (
    .clk                  (clk),
    .reset                (core_reset[0]),
    .core_ready           (core_ready),
    .db_valid             (db_valid),
    .db_ready             (db_ready),
    .db_data              (db_data),
    .sq_enabled           (sq_enabled),
    .cq_enabled           (cq_enabled),
    .sq_last_slot         (sq_last_slot),
    .cq_last_slot         (cq_last_slot),
    .config_valid         (config_valid),
    .config_is_cq         (config_is_cq),
    .config_queue         (config_queue),
    .config_data          (config_data),
    .doorbell_write_valid (doorbell_write_valid),
    .doorbell_write_is_cq (doorbell_write_is_cq),
    .doorbell_write_queue (doorbell_write_queue),
    .doorbell_write_value (doorbell_write_value),
    .invalid_doorbell     (invalid_doorbell)
  );

  nqe_queue_pointers #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_queue_pointers (
    .clk                   (clk),
    .reset                 (core_reset[1]),
    .scan_en               (scan_en),
    .config_valid          (config_valid),
    .config_is_cq          (config_is_cq),
    .config_queue          (config_queue),
    .config_data           (config_data),
    .config_refused        (config_refused),
    .doorbell_write_valid  (doorbell_write_valid),
    .doorbell_write_is_cq  (doorbell_write_is_cq),
    .doorbell_write_queue  (doorbell_write_queue),
    .doorbell_write_value  (doorbell_write_value),
    .fetch_advance_valid   (fetch_advance_valid),
    .fetch_advance_queue   (fetch_advance_queue),
    .fetch_advance_pointer (fetch_advance_pointer),
    .fetch_advance_count   (fetch_advance_count),
    .head_advance_valid    (head_advance_valid),
    .head_advance_queue    (head_advance_queue),
    .head_advance_count    (head_advance_count),
    .sq_fault_valid        (sq_fault_valid),
    .sq_fault_queue        (sq_fault_queue),
    .tag_return_valid      (tag_return_valid),
    .tag_return_sq         (tag_return_sq),
    .post_request_valid    (post_request_valid),
    .post_request_cq       (post_request_cq),
    .post_request_sq       (post_request_sq),
    .post_request_release  (post_request_release),
    .post_result_valid     (post_result_valid),
    .post_result_action    (post_result_action),
    .post_result_slot      (post_result_slot),
    .post_result_phase     (post_result_phase),
    .post_result_sq_head   (post_result_sq_head),
    .cq_head_event_valid   (cq_head_event_valid),
    .cq_head_event_cq      (cq_head_event_cq),
    .cq_flush_valid        (cq_flush_valid),
    .cq_flush_cq           (cq_flush_cq),
    .cq_write_error_valid  (cq_write_error_valid),
    .cq_write_error_cq     (cq_write_error_cq),
    .cq_write_busy         (cq_write_busy),
    .cq_flushing           (cq_flushing),
    .sq_enabled            (sq_enabled),
    .cq_enabled            (cq_enabled),
    .sq_active             (sq_active),
    .sq_tail               (sq_tail),
    .sq_fetch_pointer      (sq_fetch_pointer),
    .sq_last_slot          (sq_last_slot),
    .sq_class              (sq_class),
    .sq_tags_held          (sq_tags_held),
    .cq_last_slot          (cq_last_slot),
    .status_queue          (status_queue),
    .status_sq_config      (status_sq_config),
    .status_cq_config      (status_cq_config),
    .status_flags          (status_flags),
    .status_sq_pointers    (status_sq_pointers),
    .status_cq_pointers    (status_cq_pointers)
  );

  nqe_arbiter #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_arbiter (
    .clk               (clk),
    .reset             (core_reset[2]),
    .search_enable     (search_enable),
    .sq_active         (sq_active),
    .sq_tail           (sq_tail),
    .sq_fetch_pointer  (sq_fetch_pointer),
    .sq_class          (sq_class),
    .sq_tags_held      (sq_tags_held),
    .tag_limit         (tag_limit),
    .free_tags         (free_tags),
    .buffer_free       (buffer_free),
    .grant_entries     (grant_entries),
    .arb_weight_high   (arb_weight_high),
    .arb_weight_medium (arb_weight_medium),
    .arb_weight_low    (arb_weight_low),
    .grant_done_valid  (grant_done_valid),
    .grant_done_queue  (grant_done_queue),
    .grant_valid       (grant_valid),
    .grant_queue       (grant_queue),
    .grant_coming      (grant_coming),
    .grant_coming_io   (grant_coming_io)
  );

  nqe_fetch #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_fetch (
    .clk                   (clk),
    .reset                 (core_reset[3]),
    .scan_en               (scan_en),
    .core_ready            (core_ready),
    .grant_valid           (grant_valid),
    .grant_queue           (grant_queue),
    .grant_done_valid      (grant_done_valid),
    .grant_done_queue      (grant_done_queue),
    .search_enable         (search_enable),
    .free_tags             (free_tags),
    .buffer_free           (buffer_free),
    .grant_entries         (grant_entries),
    .grant_coming          (grant_coming),
    .grant_coming_io       (grant_coming_io),
    .sq_active             (sq_active),
    .sq_tail               (sq_tail),
    .sq_fetch_pointer      (sq_fetch_pointer),
    .sq_last_slot          (sq_last_slot),
    .sq_tags_held          (sq_tags_held),
    .tag_limit             (tag_limit),
    .tag_return_valid      (tag_return_valid),
    .context_sq_read_valid (context_sq_read_valid),
    .context_sq_read_queue (context_sq_read_queue),
    .context_sq_base       (context_sq_base),
    .context_sq_attributes (context_sq_attributes),
    .fetch_advance_valid   (fetch_advance_valid),
    .fetch_advance_queue   (fetch_advance_queue),
    .fetch_advance_pointer (fetch_advance_pointer),
    .fetch_advance_count   (fetch_advance_count),
    .head_advance_valid    (head_advance_valid),
    .head_advance_queue    (head_advance_queue),
    .head_advance_count    (head_advance_count),
    .sq_fault_valid        (sq_fault_valid),
    .sq_fault_queue        (sq_fault_queue),
    .read_error            (read_error),
    .m_axi_arvalid         (m_axi_arvalid),
    .m_axi_arready         (m_axi_arready),
    .m_axi_araddr          (m_axi_araddr),
    .m_axi_arlen           (m_axi_arlen),
    .m_axi_rvalid          (m_axi_rvalid),
    .m_axi_rready          (m_axi_rready),
    .m_axi_rdata           (m_axi_rdata),
    .m_axi_rresp           (m_axi_rresp),
    .m_axi_rlast           (m_axi_rlast),
    .assemble_valid        (assemble_valid),
    .assemble_data         (assemble_data),
    .oldest_sq             (oldest_sq),
    .oldest_cq             (oldest_cq),
    .entry_taken           (entry_taken)
  );

  nqe_fetch_buffer #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_fetch_buffer (
    .clk            (clk),
    .reset          (core_reset[4]),
    .scan_en        (scan_en),
    .assemble_valid (assemble_valid),
    .assemble_data  (assemble_data),
    .oldest_sq      (oldest_sq),
    .oldest_cq      (oldest_cq),
    .entry_taken    (entry_taken),
    .sq_active      (sq_active),
    .entry_valid    (entry_valid),
    .entry_ready    (entry_ready),
    .entry_data     (entry_data),
    .entry_sq       (entry_sq),
    .entry_cq       (entry_cq),
    .entry_discard  (entry_discard)
  );

  // Tags and posting group
  logic            discard_valid;
  logic [6:0]      discard_sq;
  logic            validated_valid;
  logic            validated_ready;
  logic [511:0]    validated_data;
  logic [6:0]      validated_sq;
  logic [6:0]      validated_cq;
  logic            validated_failed;
  logic [14:0]     validated_status;
  logic [511:0]    tag_in_use;
  logic            intake_clear_valid;
  logic [8:0]      intake_clear_tag;
  logic            arrival_grant;
  logic            arrival_present;
  logic            arrival_valid;
  logic [8:0]      arrival_tag;
  logic [127:0]    arrival_data;
  logic            error_completion_valid;
  logic            error_completion_taken;
  logic [8:0]      error_completion_tag;
  logic [6:0]      error_completion_sq;
  logic [6:0]      error_completion_cq;
  logic [15:0]     error_completion_cid;
  logic [14:0]     error_completion_status;
  logic            tag_context_read_valid;
  logic [8:0]      tag_context_read_tag;
  logic [38:0]     tag_context_read_data;
  logic            park_link_write_valid;
  logic [8:0]      park_link_write_tag;
  logic [8:0]      park_link_write_next;
  logic            park_write_valid;
  logic [8:0]      park_write_tag;
  logic [127:0]    park_write_data;
  logic            release_read_valid;
  logic [8:0]      release_read_tag;
  logic            release_read_grant;
  logic [127:0]    release_read_data;
  logic            tag_free_valid;
  logic [8:0]      tag_free_tag;
  logic            completion_write_valid;
  logic [6:0]      completion_write_cq;
  logic [11:0]     completion_write_slot;
  logic [63:5]     completion_write_address;
  logic [127:0]    completion_write_entry;
  logic [6:0]      completion_write_vector;
  logic            completion_write_irq_enable;
  logic [1:0]      completion_write_dequeue;

  // Tags and posting
  nqe_validate u_validate (
    .clk             (clk),
    .reset           (core_reset[5]),
    .entry_valid     (entry_valid),
    .entry_ready     (entry_ready),
    .entry_data      (entry_data),
    .entry_sq        (entry_sq),
    .entry_cq        (entry_cq),
    .entry_discard   (entry_discard),
    .namespace_count (namespace_count),
    .discard_valid   (discard_valid),
    .discard_sq      (discard_sq),
    .command_valid   (validated_valid),
    .command_ready   (validated_ready),
    .command_data    (validated_data),
    .command_sq      (validated_sq),
    .command_cq      (validated_cq),
    .command_failed  (validated_failed),
    .command_status  (validated_status)
  );

  nqe_tags u_tags (
    .clk                    (clk),
    .reset                  (core_reset[6]),
    .scan_en                (scan_en),
    .command_valid          (validated_valid),
    .command_ready          (validated_ready),
    .command_data           (validated_data),
    .command_sq             (validated_sq),
    .command_cq             (validated_cq),
    .command_failed         (validated_failed),
    .command_status         (validated_status),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_data               (cmd_data),
    .tag_in_use             (tag_in_use),
    .intake_clear_valid     (intake_clear_valid),
    .intake_clear_tag       (intake_clear_tag),
    .free_valid             (tag_free_valid),
    .free_tag               (tag_free_tag),
    .context_read_valid     (tag_context_read_valid),
    .context_read_tag       (tag_context_read_tag),
    .context_read_data      (tag_context_read_data),
    .link_write_valid       (park_link_write_valid),
    .link_write_tag         (park_link_write_tag),
    .link_write_next        (park_link_write_next),
    .park_write_valid       (park_write_valid),
    .park_write_tag         (park_write_tag),
    .park_write_data        (park_write_data),
    .release_read_valid     (release_read_valid),
    .release_read_tag       (release_read_tag),
    .release_read_grant     (release_read_grant),
    .release_read_data      (release_read_data),
    .error_valid            (error_completion_valid),
    .error_taken            (error_completion_taken),
    .error_tag              (error_completion_tag),
    .error_sq               (error_completion_sq),
    .error_cq               (error_completion_cq),
    .error_cid              (error_completion_cid),
    .error_status           (error_completion_status),
    .diag_read_valid        (diag_read_valid),
    .diag_read_tag          (diag_read_tag),
    .diag_read_done         (diag_read_done),
    .diag_read_data         (diag_read_data),
    .count_command          (count_command),
    .count_validation_error (count_validation_error)
  );

  nqe_completion_in u_completion_in (
    .clk                (clk),
    .reset              (core_reset[7]),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .cpl_valid          (cpl_valid),
    .cpl_data           (cpl_data),
    .cpl_credit         (cpl_credit),
    .tag_in_use         (tag_in_use),
    .intake_clear_valid (intake_clear_valid),
    .intake_clear_tag   (intake_clear_tag),
    .arrival_grant      (arrival_grant),
    .arrival_present    (arrival_present),
    .arrival_valid      (arrival_valid),
    .arrival_tag        (arrival_tag),
    .arrival_data       (arrival_data),
    .count_unknown_tag  (count_unknown_tag)
  );

  nqe_post #(
    .QUEUE_PAIRS       (QUEUE_PAIRS),
    .WRITE_QUEUE_DEPTH (8)
  ) u_post (
    .clk                   (clk),
    .reset                 (core_reset[8]),
    .arrival_grant         (arrival_grant),
    .arrival_present       (arrival_present),
    .arrival_valid         (arrival_valid),
    .arrival_tag           (arrival_tag),
    .arrival_data          (arrival_data),
    .error_valid           (error_completion_valid),
    .error_taken           (error_completion_taken),
    .error_tag             (error_completion_tag),
    .error_sq              (error_completion_sq),
    .error_cq              (error_completion_cq),
    .error_cid             (error_completion_cid),
    .error_status          (error_completion_status),
    .context_read_valid    (tag_context_read_valid),
    .context_read_tag      (tag_context_read_tag),
    .context_read_data     (tag_context_read_data),
    .link_write_valid      (park_link_write_valid),
    .link_write_tag        (park_link_write_tag),
    .link_write_next       (park_link_write_next),
    .park_write_valid      (park_write_valid),
    .park_write_tag        (park_write_tag),
    .park_write_data       (park_write_data),
    .release_read_valid    (release_read_valid),
    .release_read_tag      (release_read_tag),
    .release_read_grant    (release_read_grant),
    .release_read_data     (release_read_data),
    .free_valid            (tag_free_valid),
    .free_tag              (tag_free_tag),
    .discard_valid         (discard_valid),
    .discard_sq            (discard_sq),
    .tag_return_valid      (tag_return_valid),
    .tag_return_sq         (tag_return_sq),
    .post_request_valid    (post_request_valid),
    .post_request_cq       (post_request_cq),
    .post_request_sq       (post_request_sq),
    .post_request_release  (post_request_release),
    .post_result_valid     (post_result_valid),
    .post_result_action    (post_result_action),
    .post_result_slot      (post_result_slot),
    .post_result_phase     (post_result_phase),
    .post_result_sq_head   (post_result_sq_head),
    .cq_head_event_valid   (cq_head_event_valid),
    .cq_head_event_cq      (cq_head_event_cq),
    .cq_flush_valid        (cq_flush_valid),
    .cq_flush_cq           (cq_flush_cq),
    .context_cq_read_valid (context_cq_read_valid),
    .context_cq_read_queue (context_cq_read_queue),
    .context_cq_word       (context_cq_word),
    .write_valid           (completion_write_valid),
    .write_cq              (completion_write_cq),
    .write_slot            (completion_write_slot),
    .write_address         (completion_write_address),
    .write_entry           (completion_write_entry),
    .write_vector          (completion_write_vector),
    .write_irq_enable      (completion_write_irq_enable),
    .write_dequeue         (completion_write_dequeue),
    .count_dropped         (count_dropped),
    .cq_flushing           (cq_flushing)
  );

  nqe_axi_write #(
    .WRITE_QUEUE_DEPTH (8)
  ) u_axi_write (
    .clk                  (clk),
    .reset                (core_reset[9]),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .write_valid          (completion_write_valid),
    .write_cq             (completion_write_cq),
    .write_slot           (completion_write_slot),
    .write_address        (completion_write_address),
    .write_entry          (completion_write_entry),
    .write_vector         (completion_write_vector),
    .write_irq_enable     (completion_write_irq_enable),
    .write_dequeue        (completion_write_dequeue),
    .m_axi_awvalid        (m_axi_awvalid),
    .m_axi_awready        (m_axi_awready),
    .m_axi_awaddr         (m_axi_awaddr),
    .m_axi_wvalid         (m_axi_wvalid),
    .m_axi_wready         (m_axi_wready),
    .m_axi_wdata          (m_axi_wdata),
    .m_axi_wstrb          (m_axi_wstrb),
    .m_axi_bvalid         (m_axi_bvalid),
    .m_axi_bready         (m_axi_bready),
    .m_axi_bresp          (m_axi_bresp),
    .irq_count_valid      (irq_count_valid),
    .irq_count_vector     (irq_count_vector),
    .irq_count_entries    (irq_count_entries),
    .count_completion     (count_completion),
    .cq_write_error_valid (cq_write_error_valid),
    .cq_write_error_cq    (cq_write_error_cq),
    .busy_query_cq        ({status_queue, config_queue}),
    .busy_query_held      (cq_write_busy)
  );

  // Control group
  logic        ring_core_ready;
  logic        ring_request_idle;
  logic        ring_request_start;
  logic        ring_request_write;
  logic [19:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_response_valid;
  logic        ring_response_error;
  logic [31:0] ring_response_data;
  logic        register_access_valid;
  logic        register_access_write;
  logic [19:0] register_access_address;
  logic [31:0] register_access_write_data;
  logic        register_access_done;
  logic [31:0] register_access_read_data;
  logic [7:0]  coalesce_threshold;
  logic [7:0]  coalesce_time;
  logic [19:0] tick_cycles;

  // Reset tree
  nqe_reset_tree u_reset_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .core_reset (core_reset),
    .ring_reset (ring_reset)
  );

  // Register ring
  nqe_ring_node #(
    .QUEUE_PAIRS (QUEUE_PAIRS),
    .RING_NODE   (5'd1)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .reset           (ring_reset[0]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_core_ready (ring_core_ready),
    .request_idle    (ring_request_idle),
    .request_start   (ring_request_start),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .response_valid  (ring_response_valid),
    .response_error  (ring_response_error),
    .response_data   (ring_response_data)
  );

  nqe_ring_crossing u_ring_crossing (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset[1]),
    .request_start     (ring_request_start),
    .request_write     (ring_request_write),
    .request_address   (ring_request_address),
    .request_data      (ring_request_data),
    .request_idle      (ring_request_idle),
    .response_valid    (ring_response_valid),
    .response_error    (ring_response_error),
    .response_data     (ring_response_data),
    .ring_core_ready   (ring_core_ready),
    .clk               (clk),
    .core_reset        (core_reset[12]),
    .core_ready        (core_ready),
    .access_valid      (register_access_valid),
    .access_write      (register_access_write),
    .access_address    (register_access_address),
    .access_write_data (register_access_write_data),
    .access_done       (register_access_done),
    .access_read_data  (register_access_read_data)
  );

  // Registers and cold queue context
  nqe_registers #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_registers (
    .clk                    (clk),
    .reset                  (core_reset[11]),
    .scan_en                (scan_en),
    .access_valid           (register_access_valid),
    .access_write           (register_access_write),
    .access_address         (register_access_address),
    .access_write_data      (register_access_write_data),
    .access_done            (register_access_done),
    .access_read_data       (register_access_read_data),
    .config_valid           (config_valid),
    .config_is_cq           (config_is_cq),
    .config_queue           (config_queue),
    .config_data            (config_data),
    .config_refused         (config_refused),
    .sq_enabled             (sq_enabled),
    .cq_enabled             (cq_enabled),
    .arb_weight_high        (arb_weight_high),
    .arb_weight_medium      (arb_weight_medium),
    .arb_weight_low         (arb_weight_low),
    .tag_limit              (tag_limit),
    .status_queue           (status_queue),
    .status_sq_config       (status_sq_config),
    .status_cq_config       (status_cq_config),
    .status_flags           (status_flags),
    .status_sq_pointers     (status_sq_pointers),
    .status_cq_pointers     (status_cq_pointers),
    .context_sq_read_valid  (context_sq_read_valid),
    .context_sq_read_queue  (context_sq_read_queue),
    .context_sq_base        (context_sq_base),
    .context_sq_attributes  (context_sq_attributes),
    .context_cq_read_valid  (context_cq_read_valid),
    .context_cq_read_queue  (context_cq_read_queue),
    .context_cq_word        (context_cq_word),
    .namespace_count        (namespace_count),
    .coalesce_threshold     (coalesce_threshold),
    .coalesce_time          (coalesce_time),
    .tick_cycles            (tick_cycles),
    .invalid_doorbell       (invalid_doorbell),
    .read_error             (read_error),
    .cq_write_error_valid   (cq_write_error_valid),
    .count_command          (count_command),
    .count_completion       (count_completion),
    .count_validation_error (count_validation_error),
    .count_unknown_tag      (count_unknown_tag),
    .count_dropped          (count_dropped),
    .diag_read_valid        (diag_read_valid),
    .diag_read_tag          (diag_read_tag),
    .diag_read_done         (diag_read_done),
    .diag_read_data         (diag_read_data)
  );

  // Interrupt coalescing and core_ready
  nqe_interrupts u_interrupts (
    .clk                (clk),
    .reset              (core_reset[10]),
    .scan_en            (scan_en),
    .irq_count_valid    (irq_count_valid),
    .irq_count_vector   (irq_count_vector),
    .irq_count_entries  (irq_count_entries),
    .coalesce_threshold (coalesce_threshold),
    .coalesce_time      (coalesce_time),
    .tick_cycles        (tick_cycles),
    .irq_valid          (irq_valid),
    .irq_vector         (irq_vector),
    .irq_ready          (irq_ready),
    .core_ready         (core_ready)
  );

endmodule
