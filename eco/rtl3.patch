The third RTL change of the ECO: a local request leaves one lookup credit of its bank to the ring and does not go first while its bank's local result buffer is full.

diff --git a/rtl/top/home_dispatch.sv b/rtl/top/home_dispatch.sv
--- a/rtl/top/home_dispatch.sv
+++ b/rtl/top/home_dispatch.sv
@@ -13,6 +13,7 @@
   input  logic                  local_valid,
   input  logic [REQ_W-1:0]      local_request,
   output logic                  local_taken,
+  input  logic [3:0]            local_full,
 
   input  logic [3:0]            lookup_credit,
   output logic [3:0][1:0]       lookup_valid,
@@ -31,6 +32,7 @@
   logic [3:0][CREDIT_W-1:0] credit_count;
   logic [3:0]               has_one;
   logic [3:0]               has_two;
+  logic [3:0]               has_three;
   logic [3:0]               ring_has_one;
   logic [3:0]               ring_has_two;
 
@@ -63,18 +65,20 @@
   assign cw_taken = cw_valid & ring_has_one[cw_bank];
   assign ccw_taken = ccw_valid & ((cw_taken & same_bank) ? ring_has_two[ccw_bank] : ring_has_one[ccw_bank]);
 
-  // the local request counts the ring requests to its bank whether taken or
-  // not, which keeps the ring take off its path and is exact because a
-  // refused ring request leaves no credit for it either
+  // a local request leaves at least one credit of its bank to the ring, so
+  // that own requests waiting for a blocked local port never hold them all.
+  // it counts the ring requests to its bank whether taken or not, which
+  // keeps the ring take off its path and is exact because a refused ring
+  // request leaves no credit for it either
   assign ring_requests = {1'b0, cw_to[local_bank]} + {1'b0, ccw_to[local_bank]};
 
   always_comb begin
     if (|first_bank) begin
-      local_taken = local_valid & has_one[local_bank];
+      local_taken = local_valid & has_two[local_bank];
     end else begin
       case (ring_requests)
-        2'd0: local_taken = local_valid & has_one[local_bank];
-        2'd1: local_taken = local_valid & has_two[local_bank];
+        2'd0: local_taken = local_valid & has_two[local_bank];
+        2'd1: local_taken = local_valid & has_three[local_bank];
         default: local_taken = 1'b0;
       endcase
     end
@@ -82,18 +86,23 @@
 
   // local wait
   // a local request refused LOCAL_WAIT times in a row goes first from the next
-  // cycle; the head holds it until it is taken, so its bank stays the same
+  // cycle; the head holds it until it is taken, so its bank stays the same.
+  // cycles in which the bank's local result buffer is full are not counted
+  // and the request does not go first then, since own requests may be
+  // waiting for the agent and holding credits that no ring request frees
   logic [WAIT_W-1:0] local_wait;
   logic              local_refused;
+  logic              local_held;
   logic              waited;
   logic [3:0]        first_bank_next;
 
   assign local_refused = local_valid & ~local_taken;
+  assign local_held = local_full[local_bank];
   assign waited = local_wait == WAIT_W'(LOCAL_WAIT - 1);
 
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
-      first_bank_next[bank] = local_refused & waited & (local_bank == BANK_W'(bank));
+      first_bank_next[bank] = local_refused & ~local_held & waited & (local_bank == BANK_W'(bank));
     end
   end
 
@@ -104,7 +113,7 @@
     end else begin
       if (!local_refused) begin
         local_wait <= '0;
-      end else if (!waited) begin
+      end else if (!local_held && !waited) begin
         local_wait <= local_wait + 1'b1;
       end
       first_bank <= first_bank_next;
@@ -135,6 +144,7 @@
 
   logic [3:0] one_next;
   logic [3:0] two_next;
+  logic [3:0] three_next;
 
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
@@ -142,14 +152,17 @@
         2'd0: begin
           one_next[bank] = |credit_base[bank];
           two_next[bank] = |credit_base[bank][CREDIT_W-1:1];
+          three_next[bank] = credit_base[bank] >= CREDIT_W'(3);
         end
         2'd1: begin
           one_next[bank] = |credit_less_one[bank];
           two_next[bank] = |credit_less_one[bank][CREDIT_W-1:1];
+          three_next[bank] = credit_less_one[bank] >= CREDIT_W'(3);
         end
         default: begin
           one_next[bank] = |credit_less_two[bank];
           two_next[bank] = |credit_less_two[bank][CREDIT_W-1:1];
+          three_next[bank] = credit_less_two[bank] >= CREDIT_W'(3);
         end
       endcase
     end
@@ -160,6 +173,7 @@
       credit_count <= '0;
       has_one <= '0;
       has_two <= '0;
+      has_three <= '0;
       ring_has_one <= '0;
       ring_has_two <= '0;
       clear_done <= '0;
@@ -172,6 +186,7 @@
         endcase
         has_one[bank] <= one_next[bank];
         has_two[bank] <= two_next[bank];
+        has_three[bank] <= three_next[bank];
         ring_has_one[bank] <= one_next[bank] & ~first_bank_next[bank];
         ring_has_two[bank] <= two_next[bank] & ~first_bank_next[bank];
         clear_done[bank] <= clear_done[bank] | lookup_credit[bank];
diff --git a/rtl/top/result_buffer.sv b/rtl/top/result_buffer.sv
--- a/rtl/top/result_buffer.sv
+++ b/rtl/top/result_buffer.sv
@@ -15,7 +15,8 @@
 
   output logic              head_valid,
   output logic [FLIT_W-1:0] head_flit,
-  input  logic              head_sent
+  input  logic              head_sent,
+  output logic              full
 );
 
   localparam int DEPTH = RESULT_BUFFER_DEPTH;
@@ -54,6 +55,7 @@
   logic                         drain;
 
   assign empty = count == '0;
+  assign full = count == COUNT_W'(DEPTH);
 
   // with BYPASS a flit can leave in its arrival cycle, and is then never stored
   if (BYPASS) begin : g_bypass
diff --git a/rtl/top/skua_rs.sv b/rtl/top/skua_rs.sv
--- a/rtl/top/skua_rs.sv
+++ b/rtl/top/skua_rs.sv
@@ -233,6 +233,7 @@
   logic [3:0]             local_head_valid;
   logic [3:0][FLIT_W-1:0] local_head_flit;
   logic [3:0]             local_head_sent;
+  logic [3:0]             local_buffer_full;
 
   for (genvar bank = 0; bank < 4; bank++) begin : g_results
     result_buffer u_cw_buffer (
@@ -245,7 +246,8 @@
       .credit(result_cw_credit[bank]),
       .head_valid(cw_head_valid[bank]),
       .head_flit(cw_head_flit[bank]),
-      .head_sent(cw_head_sent[bank])
+      .head_sent(cw_head_sent[bank]),
+      .full()
     );
 
     result_buffer u_ccw_buffer (
@@ -258,7 +260,8 @@
       .credit(result_ccw_credit[bank]),
       .head_valid(ccw_head_valid[bank]),
       .head_flit(ccw_head_flit[bank]),
-      .head_sent(ccw_head_sent[bank])
+      .head_sent(ccw_head_sent[bank]),
+      .full()
     );
 
     // local results have no latency target, so their buffers give the
@@ -276,7 +279,8 @@
       .credit(result_local_credit[bank]),
       .head_valid(local_head_valid[bank]),
       .head_flit(local_head_flit[bank]),
-      .head_sent(local_head_sent[bank])
+      .head_sent(local_head_sent[bank]),
+      .full(local_buffer_full[bank])
     );
   end
 
@@ -469,6 +473,7 @@
     .local_valid(head_home_valid),
     .local_request(head_home_request),
     .local_taken(head_home_taken),
+    .local_full(local_buffer_full),
     .lookup_credit(lookup_credit),
     .lookup_valid(lookup_valid),
     .lookup_request0(lookup_request0),
