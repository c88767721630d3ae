--- a/rtl/sched.sv
+++ b/rtl/sched.sv
@@ -117,6 +117,7 @@
   logic [1:0]                       count_dropped_event;
   logic                             count_unexpected_rdv;
   logic                             count_credit_saturated;
+  logic                             count_work_issued;
 
   sched_regs u_regs (
     .clk                    (clk),
@@ -144,7 +145,8 @@
     .count_dropped_desc     (count_dropped_desc),
     .count_dropped_event    (count_dropped_event),
     .count_unexpected_rdv   (count_unexpected_rdv),
-    .count_credit_saturated (count_credit_saturated)
+    .count_credit_saturated (count_credit_saturated),
+    .count_work_issued      (count_work_issued)
   );
 
   // ---------------------------------------------------------------------------
@@ -345,6 +347,9 @@
     .read_data     (read_data)
   );
 
+  // Work requests accepted at the work link, counted in ISSUED
+  assign count_work_issued = work_valid && work_ready;
+
   sched_store u_store (
     .clk           (clk),
     .reset_clear_n (reset_clear_n),
--- a/rtl/sched_regs.sv
+++ b/rtl/sched_regs.sv
@@ -34,7 +34,8 @@
   input  logic        count_dropped_desc,
   input  logic [1:0]  count_dropped_event,
   input  logic        count_unexpected_rdv,
-  input  logic        count_credit_saturated
+  input  logic        count_credit_saturated,
+  input  logic        count_work_issued
 );
 
   // ---------------------------------------------------------------------------
@@ -49,6 +50,7 @@
   localparam logic [15:0] ADDR_DROPPED_EVENT    = 16'h0009;
   localparam logic [15:0] ADDR_UNEXPECTED_RDV   = 16'h000A;
   localparam logic [15:0] ADDR_CREDIT_SATURATED = 16'h000B;
+  localparam logic [15:0] ADDR_ISSUED           = 16'h000C;
   localparam logic [3:0]  CONTEXT_PAGE          = 4'h1;
 
   localparam logic [1:0]  FIELD_LIMIT           = 2'd0;
@@ -84,6 +86,11 @@
   logic [1:0]          counter_increment [COUNTERS];
   logic [COUNTERS-1:0] counter_hit;
 
+  logic                issued_hit;
+  logic                issued_pending;
+  logic [31:0]         issued;
+  logic [31:0]         issued_next;
+
   // ---------------------------------------------------------------------------
   // Request capture
   // ---------------------------------------------------------------------------
@@ -149,6 +156,7 @@
   assign counter_hit[1] = (held_addr == ADDR_DROPPED_EVENT);
   assign counter_hit[2] = (held_addr == ADDR_UNEXPECTED_RDV);
   assign counter_hit[3] = (held_addr == ADDR_CREDIT_SATURATED);
+  assign issued_hit     = (held_addr == ADDR_ISSUED);
 
   assign status_ctx = held_addr[9:2];
 
@@ -230,6 +238,34 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Issued work requests
+  // ---------------------------------------------------------------------------
+
+  // The transfer is registered before it is counted, because work_ready
+  // arrives late and synthesis puts the increment at the head of the carry
+  // chain. A clear also drops the transfer that waits in this register.
+  always_ff @(posedge clk) begin
+    if (!reset_clear_n) begin
+      issued_pending <= 1'b0;
+    end else begin
+      issued_pending <= count_work_issued && !(do_write && issued_hit);
+    end
+  end
+
+  // Wraps rather than saturates, so that software can take differences.
+  assign issued_next = issued + 32'd1;
+
+  always_ff @(posedge clk) begin
+    if (!reset_clear_n) begin
+      issued <= 32'd0;
+    end else if (do_write && issued_hit) begin
+      issued <= 32'd0;
+    end else if (issued_pending) begin
+      issued <= issued_next;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Read data
   // ---------------------------------------------------------------------------
 
@@ -252,6 +288,9 @@
         read_value[15:0] = counter[index];
       end
     end
+    if (issued_hit) begin
+      read_value = issued;
+    end
     if (ctx_limit_hit) begin
       read_value[7:0] = status_limit;
     end
