diff -ruN a/rtl/nqe.sv b/rtl/nqe.sv
--- a/rtl/nqe.sv
+++ b/rtl/nqe.sv
@@ -89,7 +89,7 @@
   logic [6:0]                   cq_flush_cq;
   logic                         cq_write_error_valid;
   logic [6:0]                   cq_write_error_cq;
-  logic                         writes_outstanding;
+  logic [1:0]                   cq_write_busy;
 
   // Configuration and status
   logic                         config_valid;
@@ -241,7 +241,7 @@
     .cq_flush_cq           (cq_flush_cq),
     .cq_write_error_valid  (cq_write_error_valid),
     .cq_write_error_cq     (cq_write_error_cq),
-    .writes_outstanding    (writes_outstanding),
+    .cq_write_busy         (cq_write_busy),
     .cq_flushing           (cq_flushing),
     .sq_enabled            (sq_enabled),
     .cq_enabled            (cq_enabled),
@@ -585,7 +585,8 @@
     .count_completion     (count_completion),
     .cq_write_error_valid (cq_write_error_valid),
     .cq_write_error_cq    (cq_write_error_cq),
-    .writes_outstanding   (writes_outstanding)
+    .busy_query_cq        ({status_queue, config_queue}),
+    .busy_query_held      (cq_write_busy)
   );
 
   // Control group
diff -ruN a/rtl/nqe_axi_write.sv b/rtl/nqe_axi_write.sv
--- a/rtl/nqe_axi_write.sv
+++ b/rtl/nqe_axi_write.sv
@@ -3,7 +3,8 @@
 // independent handshakes. When the output is taken from a queue holding slots 2j and 2j+1 of one
 // CQ, both go in one beat. A skid register behind the output catches the write that was built while
 // AW or W stalled, so the ready inputs reach only the output registers. Each built write leaves its
-// CQ, vector and entry count in a FIFO that the in-order B responses pop.
+// CQ, vector and entry count in a FIFO that the in-order B responses pop. Two queries ask whether a
+// CQ has a write on the input, in the queue or awaiting its B response.
 module nqe_axi_write #(
   parameter int WRITE_QUEUE_DEPTH = 8,
   parameter int RESPONSE_DEPTH = 16
@@ -38,7 +39,8 @@
   output logic [1:0]   count_completion,
   output logic         cq_write_error_valid,
   output logic [6:0]   cq_write_error_cq,
-  output logic         writes_outstanding
+  input  logic [1:0][6:0] busy_query_cq,
+  output logic [1:0]   busy_query_held
 );
 
   localparam int QUEUE_BITS = $clog2(WRITE_QUEUE_DEPTH);
@@ -295,13 +297,11 @@
       irq_count_valid      <= 1'b0;
       count_completion     <= 2'd0;
       cq_write_error_valid <= 1'b0;
-      writes_outstanding   <= 1'b0;
     end
     else begin
       irq_count_valid      <= b_valid & (b_resp == 2'd0) & b_head.irq_enable;
       count_completion     <= (b_valid & (b_resp == 2'd0)) ? b_head.entries : 2'd0;
       cq_write_error_valid <= b_valid & (b_resp != 2'd0);
-      writes_outstanding   <= write_valid | (queue_count != '0) | (response_count != '0) | b_valid;
     end
   end
 
@@ -311,6 +311,37 @@
     cq_write_error_cq <= b_head.cq;
   end
 
+  // Writes held for a CQ
+  // A response record stays until the cycle after its B response, so a write counts as held
+  // in the cycle in which its response arrives.
+  logic [WRITE_QUEUE_DEPTH-1:0] queue_held;
+  logic [RESPONSE_DEPTH-1:0]    response_held;
+
+  always_comb begin
+    for (int index = 0; index < WRITE_QUEUE_DEPTH; index++) begin
+      queue_held[index] = (QUEUE_BITS + 1)'(QUEUE_BITS'(QUEUE_BITS'(index) - queue_read_pointer))
+                          < queue_count;
+    end
+    for (int index = 0; index < RESPONSE_DEPTH; index++) begin
+      response_held[index] = (RESPONSE_BITS + 1)'(RESPONSE_BITS'(RESPONSE_BITS'(index)
+                                                     - response_read_pointer)) < response_count;
+    end
+  end
+
+  always_comb begin
+    for (int query = 0; query < 2; query++) begin
+      busy_query_held[query] = write_valid & (write_cq == busy_query_cq[query]);
+      for (int index = 0; index < WRITE_QUEUE_DEPTH; index++) begin
+        if (queue_held[index] && queue[index].cq == busy_query_cq[query])
+          busy_query_held[query] = 1'b1;
+      end
+      for (int index = 0; index < RESPONSE_DEPTH; index++) begin
+        if (response_held[index] && responses[index].cq == busy_query_cq[query])
+          busy_query_held[query] = 1'b1;
+      end
+    end
+  end
+
   // Rules
   always_ff @(posedge clk) begin
     if (!reset) begin
diff -ruN a/rtl/nqe_queue_pointers.sv b/rtl/nqe_queue_pointers.sv
--- a/rtl/nqe_queue_pointers.sv
+++ b/rtl/nqe_queue_pointers.sv
@@ -50,7 +50,7 @@
   output logic [6:0]                   cq_flush_cq,
   input  logic                         cq_write_error_valid,
   input  logic [6:0]                   cq_write_error_cq,
-  input  logic                         writes_outstanding,
+  input  logic [1:0]                   cq_write_busy,
   input  logic [QUEUE_PAIRS-1:0]       cq_flushing,
 
   output logic [QUEUE_PAIRS-1:0]       sq_enabled,
@@ -113,7 +113,8 @@
   logic [127:0]       cq_active_all;
   logic [127:0]       cq_has_parked_all;
   logic [127:0]       cq_flushing_all;
-  logic               flush_in_flight;
+  logic               config_flush_held;
+  logic               status_flush_held;
   logic [127:0][11:0] cq_tail_all;
   logic [127:0][11:0] cq_head_all;
   logic [127:0]       cq_phase_all;
@@ -164,17 +165,17 @@
   assign sq_config_refuse  = sq_config_fields & config_enable_bit & sq_busy_all[config_queue];
   assign sq_config_disable = sq_config_hit & ~config_enable_bit;
 
-  // A CQ counts as busy while any completion write awaits its B response, because the AXI
-  // write unit reports only that some write is outstanding. It also stays busy while posting
-  // still empties its old park list, and while any flush waits here to reach posting, so that
-  // no completion to the enabled queue meets the flush and is dropped.
+  // A CQ counts as busy while one of its completion writes awaits its B response, while posting
+  // still empties its old park list, and while a flush of it waits here to reach posting, so
+  // that no completion to the enabled queue meets the flush and is dropped. The write unit
+  // answers for the configured queue on cq_write_busy[0] and for the status queue on [1].
   assign cq_config_fields  = cq_config_hit & ~cq_enabled_all[config_queue];
   assign cq_config_enable  = cq_config_fields & config_enable_bit
-                             & ~cq_has_parked_all[config_queue] & ~writes_outstanding
-                             & ~cq_flushing_all[config_queue] & ~flush_in_flight;
+                             & ~cq_has_parked_all[config_queue] & ~cq_write_busy[0]
+                             & ~cq_flushing_all[config_queue] & ~config_flush_held;
   assign cq_config_refuse  = cq_config_fields & config_enable_bit
-                             & (cq_has_parked_all[config_queue] | writes_outstanding
-                                | cq_flushing_all[config_queue] | flush_in_flight);
+                             & (cq_has_parked_all[config_queue] | cq_write_busy[0]
+                                | cq_flushing_all[config_queue] | config_flush_held);
   assign cq_config_disable = cq_config_hit & ~config_enable_bit;
   assign cq_config_flush   = cq_config_disable & cq_enabled_all[config_queue];
 
@@ -498,7 +499,6 @@
   logic            flush_pop;
 
   assign flush_pop = flush_count != 3'd0;
-  assign flush_in_flight = (flush_count != 3'd0) | cq_flush_valid;
 
   always_comb begin
     flush_count_next = flush_count - 3'(flush_pop) + 3'(cq_config_flush) + 3'(cq_fault_hit);
@@ -536,6 +536,18 @@
     end
   end
 
+  // Flushes of the configured and of the status queue still waiting here
+  always_comb begin
+    config_flush_held = cq_flush_valid & (cq_flush_cq == config_queue);
+    status_flush_held = cq_flush_valid & (cq_flush_cq == status_queue);
+    for (int index = 0; index < 4; index++) begin
+      if (3'(index) < flush_count && flush_queue[index] == config_queue)
+        config_flush_held = 1'b1;
+      if (3'(index) < flush_count && flush_queue[index] == status_queue)
+        status_flush_held = 1'b1;
+    end
+  end
+
   // Status of the selected queue
   always_comb begin
     status_sq_config   = {sq_enabled_all[status_queue], 17'd0, sq_class_all[status_queue],
@@ -543,8 +555,8 @@
     status_cq_config   = {cq_enabled_all[status_queue], 19'd0, cq_last_slot_all[status_queue]};
     status_flags       = {cq_has_parked_all[status_queue], cq_faulted_all[status_queue],
                           sq_faulted_all[status_queue],
-                          cq_has_parked_all[status_queue] | writes_outstanding
-                          | cq_flushing_all[status_queue] | flush_in_flight,
+                          cq_has_parked_all[status_queue] | cq_write_busy[1]
+                          | cq_flushing_all[status_queue] | status_flush_held,
                           sq_busy_all[status_queue]};
     status_sq_pointers = {4'd0, sq_head_all[status_queue], 4'd0, sq_tail_all[status_queue]};
     status_cq_pointers = {cq_phase_all[status_queue], 3'd0, cq_head_all[status_queue], 4'd0,
