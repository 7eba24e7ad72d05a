The ECO's second RTL change: bank flits ordered by groups of homes on each ring bus, a record that owes only the blocked local port released from staging, and an own request that waits for the blocked local port moved to the tail of its lookup queue.

diff --git a/rtl/bank/bank_lookup_queue.sv b/rtl/bank/bank_lookup_queue.sv
index 1098587..27cd1fd 100644
--- a/rtl/bank/bank_lookup_queue.sv
+++ b/rtl/bank/bank_lookup_queue.sv
@@ -9,11 +9,13 @@ module bank_lookup_queue
   input  logic [REQ_W-1:0] push_request1,
   input  logic [1:0]       push_local,
   input  logic             pop,
+  input  logic             recirculate,
   output logic             stored_valid,
   output logic [REQ_W-1:0] stored_request,
   output logic [OPCODE_W-1:0] stored_opcode,
   output logic [SET_W-1:0] stored_set,
-  output logic             stored_local
+  output logic             stored_local,
+  output logic             stored_more
 );
 
   localparam int DEPTH = LOOKUP_QUEUE_DEPTH;
@@ -30,6 +32,9 @@ module bank_lookup_queue
   logic                        write_second;
   logic [REQ_W-1:0]            first_request;
   logic                        first_local;
+  logic [REQ_W-1:0]            second_request;
+  logic                        second_local;
+  logic                        leave;
   logic [1:0]                  writes;
 
   assign empty = count == '0;
@@ -40,10 +45,16 @@ module bank_lookup_queue
   // input register while the queue is empty: its pop then moves the read
   // pointer past the entry written in the same cycle, which keeps the
   // issue decision off the write enables
-  assign write_first = push_valid != 2'b00;
-  assign first_request = push_valid[0] ? push_request0 : push_request1;
-  assign first_local = push_valid[0] ? push_local[0] : push_local[1];
-  assign write_second = push_valid[0] && push_valid[1];
+  // a recirculated head is written after the lanes of its cycle, which
+  // leave it at most one of the two write slots
+  assign leave = pop || recirculate;
+  assign stored_more = count > (POINTER_W + 1)'(1);
+  assign write_first = push_valid != 2'b00 || recirculate;
+  assign first_request = push_valid[0] ? push_request0 : (push_valid[1] ? push_request1 : stored_request);
+  assign first_local = push_valid[0] ? push_local[0] : (push_valid[1] ? push_local[1] : stored_local);
+  assign write_second = (push_valid[0] && push_valid[1]) || (push_valid != 2'b00 && recirculate);
+  assign second_request = push_valid == 2'b11 ? push_request1 : stored_request;
+  assign second_local = push_valid == 2'b11 ? push_local[1] : stored_local;
   assign writes = {1'b0, write_first} + {1'b0, write_second};
   assign second_pointer = write_pointer + 1'b1;
 
@@ -53,9 +64,9 @@ module bank_lookup_queue
       write_pointer <= '0;
       count <= '0;
     end else begin
-      read_pointer <= read_pointer + POINTER_W'(pop);
+      read_pointer <= read_pointer + POINTER_W'(leave);
       write_pointer <= write_pointer + POINTER_W'(writes);
-      count <= count + (POINTER_W + 1)'(writes) - (POINTER_W + 1)'(pop);
+      count <= count + (POINTER_W + 1)'(writes) - (POINTER_W + 1)'(leave);
     end
   end
 
@@ -66,7 +77,7 @@ module bank_lookup_queue
   logic [SET_W-1:0]     next_set;
   logic                 next_local;
 
-  assign next_pointer = read_pointer + POINTER_W'(pop);
+  assign next_pointer = read_pointer + POINTER_W'(leave);
 
   always_comb begin
     if (write_first && write_pointer == next_pointer) begin
@@ -74,9 +85,9 @@ module bank_lookup_queue
       next_set = first_request[REQ_LINE_LSB + SET_LSB +: SET_W];
       next_local = first_local;
     end else if (write_second && second_pointer == next_pointer) begin
-      next_opcode = push_request1[REQ_OPCODE_LSB +: OPCODE_W];
-      next_set = push_request1[REQ_LINE_LSB + SET_LSB +: SET_W];
-      next_local = push_local[1];
+      next_opcode = second_request[REQ_OPCODE_LSB +: OPCODE_W];
+      next_set = second_request[REQ_LINE_LSB + SET_LSB +: SET_W];
+      next_local = second_local;
     end else begin
       next_opcode = entry[next_pointer][REQ_OPCODE_LSB +: OPCODE_W];
       next_set = entry[next_pointer][REQ_LINE_LSB + SET_LSB +: SET_W];
@@ -109,8 +120,8 @@ module bank_lookup_queue
     );
 
     always_ff @(posedge entry_clock) begin
-      stored <= first_here ? first_request : push_request1;
-      local_source <= first_here ? first_local : push_local[1];
+      stored <= first_here ? first_request : second_request;
+      local_source <= first_here ? first_local : second_local;
     end
 
     assign entry[index] = stored;
@@ -120,7 +131,10 @@ module bank_lookup_queue
   // checks
   // each check looks three cycles into its attempt, so a power-up state from
   // before the reset reached this module is never judged
-  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) ##3 (count + (POINTER_W + 1)'(writes) <= (POINTER_W + 1)'(DEPTH)));
+  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) ##3 (count + (POINTER_W + 1)'(writes) - (POINTER_W + 1)'(leave) <= (POINTER_W + 1)'(DEPTH)));
+  logic recirculate_holds;
+  assign recirculate_holds = !recirculate || (!empty && !pop && push_valid != 2'b11);
+  recirculate_alone: assert property (@(posedge clk) disable iff (!rst_n) ##3 recirculate_holds);
   logic pop_when_valid_holds;
   assign pop_when_valid_holds = !pop || !empty || push_valid != 2'b00;
   pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n) ##3 pop_when_valid_holds);
diff --git a/rtl/bank/bank_put.sv b/rtl/bank/bank_put.sv
index 4c105ac..9957234 100644
--- a/rtl/bank/bank_put.sv
+++ b/rtl/bank/bank_put.sv
@@ -49,6 +49,8 @@ module bank_put
   input  logic                                       drain,
   input  logic                                       staging_empty,
   input  logic [2:0]                                 staging_owed,
+  input  logic                                       staging_release,
+  input  logic                                       local_blocked,
   output logic                                       drain_ready,
   output logic [SET_W-1:0]                           drain_set,
   output logic [1:0]                                 drain_macro,
@@ -193,6 +195,8 @@ module bank_put
         owed <= record_owed;
       end else if (load_here) begin
         owed <= 3'b000;
+      end else if (staging_release && staging_entry[index]) begin
+        owed <= 3'b100;
       end
     end
 
@@ -341,7 +345,8 @@ module bank_put
   always_comb begin
     for (int index = 0; index < ENTRIES; index++) begin
       row_dirty[index] = entry_valid[index] && !entry_record[index] && entry_dirty[index];
-      record_owing[index] = entry_valid[index] && entry_record[index] && entry_owed[index] != 3'b000;
+      record_owing[index] = entry_valid[index] && entry_record[index]
+                            && (entry_owed[index] & {!local_blocked, 2'b11}) != 3'b000;
     end
   end
 
diff --git a/rtl/bank/bank_result.sv b/rtl/bank/bank_result.sv
index fc18a57..c5d51aa 100644
--- a/rtl/bank/bank_result.sv
+++ b/rtl/bank/bank_result.sv
@@ -56,6 +56,7 @@ module bank_result
   input  logic [2:0]                      read_owed,
   output logic                            staging_empty,
   output logic [2:0]                      staging_owed,
+  output logic                            staging_release,
 
   input  logic [2:0]                      reserve,
   input  logic [2:0]                      credit_return,
@@ -253,11 +254,17 @@ module bank_result
 
   assign staging_empty = staging_owed == 3'b000;
 
+  // a record that owes only the blocked local port goes back to its entry,
+  // which keeps the debt, so that the records behind it are staged
+  assign staging_release = local_blocked && staging_owed == 3'b100 && !binv_send[2];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       staging_owed <= 3'b000;
     end else if (read_record) begin
       staging_owed <= read_owed;
+    end else if (staging_release) begin
+      staging_owed <= 3'b000;
     end else begin
       staging_owed <= staging_owed & ~binv_done;
     end
diff --git a/rtl/bank/filter_bank.sv b/rtl/bank/filter_bank.sv
index a149d39..edde9f5 100644
--- a/rtl/bank/filter_bank.sv
+++ b/rtl/bank/filter_bank.sv
@@ -99,7 +99,9 @@ module filter_bank
   logic [OPCODE_W-1:0] stored_opcode;
   logic [SET_W-1:0]    stored_set;
   logic                stored_local;
+  logic                stored_more;
   logic                issue;
+  logic                recirculate;
 
   bank_lookup_queue u_queue (
     .clk(clk_ring),
@@ -110,11 +112,13 @@ module filter_bank
     .push_request1(input_request1),
     .push_local(input_local),
     .pop(issue),
+    .recirculate(recirculate),
     .stored_valid(stored_valid),
     .stored_request(stored_request),
     .stored_opcode(stored_opcode),
     .stored_set(stored_set),
-    .stored_local(stored_local)
+    .stored_local(stored_local),
+    .stored_more(stored_more)
   );
 
   // directory clear after reset
@@ -250,6 +254,12 @@ module filter_bank
   end
 
   assign issue = head_valid && !clearing && !set_hazard && head_go;
+
+  // an own request that waits for the blocked local port goes to the tail,
+  // so that the lookups behind it issue. it is recirculated only into a free
+  // write slot and only with another lookup behind it
+  assign recirculate = stored_valid && candidate_reads[0] && candidate_local[0] && local_blocked && !credit_ok[2]
+                       && !clearing && (stored_more || input_valid != 2'b00) && input_valid != 2'b11;
   assign read_issue = issue && head_reads;
   assign reserve = {read_issue && credit_ok[2], read_issue, read_issue};
   assign drain = drain_ready && !read_issue;
@@ -389,6 +399,7 @@ module filter_bank
   logic [PUT_ENTRIES-1:0]      second_free;
   logic                        staging_empty;
   logic [2:0]                  staging_owed;
+  logic                        staging_release;
   logic [2:0]                  read_source_port;
   logic                        put_read_load;
   logic [2:0]                  put_read_owed;
@@ -445,6 +456,8 @@ module filter_bank
     .drain(drain),
     .staging_empty(staging_empty),
     .staging_owed(staging_owed),
+    .staging_release(staging_release),
+    .local_blocked(local_blocked),
     .drain_ready(drain_ready),
     .drain_set(drain_set),
     .drain_macro(drain_macro),
@@ -590,6 +603,7 @@ module filter_bank
     .read_owed(put_read_owed),
     .staging_empty(staging_empty),
     .staging_owed(staging_owed),
+    .staging_release(staging_release),
     .reserve(reserve),
     .credit_return(credit_return),
     .credit_ok(credit_ok),
diff --git a/rtl/top/ring_bus.sv b/rtl/top/ring_bus.sv
index 014cac1..3e49c57 100644
--- a/rtl/top/ring_bus.sv
+++ b/rtl/top/ring_bus.sv
@@ -83,26 +83,31 @@ module ring_bus
   assign copy_flit = slot_flit;
 
   // copies for the agent keep their order
-  // a copy passed on is back at the ingress exactly one circulation later in
-  // the same slot, so the queue holds slot positions in first-arrival order
-  // and only the head's slot may be taken while it is not empty
+  // the flits that a bank sends (results, retries and back-invalidations) are
+  // ordered in four groups of homes, by the low bits of the home. a copy
+  // passed on is back at the ingress exactly one circulation later in the
+  // same slot, so each group keeps a list of the slot positions of its copies
+  // passed on, oldest first. a copy is taken only while no older copy of its
+  // group is on the ring, and other copies are taken whenever there is room
   localparam int CIRCULATION = 2 * STOPS;
   localparam int POSITION_W = $clog2(CIRCULATION);
-  localparam int WAITING = CIRCULATION - 1;
-  localparam int QUEUED_W = $clog2(CIRCULATION + 1);
+  localparam int GROUPS = 4;
+  localparam int GROUP_W = $clog2(GROUPS);
 
   logic                   passed_on;
-  logic                   allowed;
   logic                   returning;
+  logic                   ordered;
+  logic [GROUP_W-1:0]     group;
   logic [CIRCULATION-1:0] bounce_marks;
   logic [POSITION_W-1:0]  position;
   logic [POSITION_W-1:0]  upcoming;
 
   assign copy_valid = addressed & ~home_bound;
-  assign copy_allowed = allowed;
   assign passed_on = copy_valid & ~copy_taken;
   assign returning = bounce_marks[CIRCULATION-1];
   assign upcoming = position + 1'b1;
+  assign ordered = opcode inside {OP_RESULT_SHARED, OP_RESULT_UNIQUE, OP_RESULT_EVICT, OP_RETRY, OP_BACK_INV};
+  assign group = slot_flit[LINE_LSB + HOME_LSB +: GROUP_W];
 
   // slot positions
   always_ff @(posedge clk) begin
@@ -115,36 +120,33 @@ module ring_bus
     end
   end
 
-  // queue of positions passed on
-  // the head sits in its own register so that one read port gives the next
-  // head. every queued copy holds its own slot, so 64 positions are the most
-  logic [QUEUED_W-1:0]   queued;
-  logic [POSITION_W-1:0] head;
-  logic [POSITION_W-1:0] waiting [WAITING];
-  logic [POSITION_W-1:0] read_index;
-  logic [POSITION_W-1:0] write_index;
-  logic [POSITION_W-1:0] second;
-  logic                  queue_empty;
-  logic                  only_head;
-  logic                  push;
-  logic                  pop;
-
-  function automatic logic [POSITION_W-1:0] following(input logic [POSITION_W-1:0] index);
-    return (index == POSITION_W'(WAITING - 1)) ? '0 : index + 1'b1;
-  endfunction
-
-  assign queue_empty = queued == '0;
-  assign only_head = queued == QUEUED_W'(1);
-  assign push = passed_on & ~returning;
-  assign pop = copy_valid & copy_taken & ~queue_empty;
-  assign second = waiting[read_index];
-
-  for (genvar index = 0; index < WAITING; index++) begin : g_waiting
+  // lists of positions passed on, one for each group
+  // each list has its first and last position, and the next register of a
+  // position points to the one queued after it
+  logic [POSITION_W-1:0]              next_position [CIRCULATION];
+  logic [GROUPS-1:0]                  listed;
+  logic [GROUPS-1:0][POSITION_W-1:0]  first;
+  logic [GROUPS-1:0][POSITION_W-1:0]  last;
+  logic [POSITION_W-1:0]              group_last;
+  logic [POSITION_W-1:0]              after_this;
+  logic                               group_listed;
+  logic                               push;
+  logic                               pop;
+  logic                               pop_last;
+
+  assign group_listed = listed[group];
+  assign group_last = last[group];
+  assign after_this = next_position[position];
+  assign push = passed_on & ordered & ~returning;
+  assign pop = copy_valid & copy_taken & ordered & returning;
+  assign pop_last = group_last == position;
+
+  for (genvar index = 0; index < CIRCULATION; index++) begin : g_next
     logic                  load;
     logic                  entry_clk;
     logic [POSITION_W-1:0] stored;
 
-    assign load = push & ~queue_empty & (write_index == POSITION_W'(index));
+    assign load = push & group_listed & (group_last == POSITION_W'(index));
 
     clock_gate u_clock_gate (
       .clk(clk),
@@ -157,43 +159,81 @@ module ring_bus
       stored <= position;
     end
 
-    assign waiting[index] = stored;
+    assign next_position[index] = stored;
+  end
+
+  for (genvar index = 0; index < GROUPS; index++) begin : g_list
+    logic                  here;
+    logic                  first_load;
+    logic                  last_load;
+    logic                  first_clk;
+    logic                  last_clk;
+    logic [POSITION_W-1:0] first_stored;
+    logic [POSITION_W-1:0] last_stored;
+
+    assign here = group == GROUP_W'(index);
+    assign first_load = here & ((push & ~group_listed) | (pop & ~pop_last));
+    assign last_load = here & push;
+
+    clock_gate u_first_gate (
+      .clk(clk),
+      .enable(first_load),
+      .scan_en(scan_en),
+      .gated_clk(first_clk)
+    );
+
+    always_ff @(posedge first_clk) begin
+      first_stored <= push ? position : after_this;
+    end
+
+    clock_gate u_last_gate (
+      .clk(clk),
+      .enable(last_load),
+      .scan_en(scan_en),
+      .gated_clk(last_clk)
+    );
+
+    always_ff @(posedge last_clk) begin
+      last_stored <= position;
+    end
+
+    assign first[index] = first_stored;
+    assign last[index] = last_stored;
   end
 
   always_ff @(posedge clk) begin
-    if (push & queue_empty) begin
-      head <= position;
-    end else if (pop) begin
-      head <= second;
+    if (!rst_n) begin
+      listed <= '0;
+    end else if (push) begin
+      listed[group] <= 1'b1;
+    end else if (pop & pop_last) begin
+      listed[group] <= 1'b0;
+    end
+  end
+
+  // a copy that comes back may be taken when it is the first of its list,
+  // which is known a cycle ahead and kept in a register, since a position is
+  // in one list at most; a new copy when its group has none on the ring
+  logic first_upcoming;
+  logic first_here;
+
+  always_comb begin
+    first_upcoming = pop & ~pop_last & (after_this == upcoming);
+    for (int index = 0; index < GROUPS; index++) begin
+      first_upcoming = first_upcoming | (listed[index] & (first[index] == upcoming));
     end
   end
 
-  // the staging buffer takes a copy only while allowed, which is registered
-  // and meets copy_valid at its last gate
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      queued <= '0;
-      read_index <= '0;
-      write_index <= '0;
-      allowed <= 1'b1;
+      first_here <= 1'b0;
     end else begin
-      queued <= queued + QUEUED_W'(push) - QUEUED_W'(pop);
-      if (push & ~queue_empty) begin
-        write_index <= following(write_index);
-      end
-      if (pop & ~only_head) begin
-        read_index <= following(read_index);
-      end
-      if (queue_empty) begin
-        allowed <= ~passed_on;
-      end else if (pop) begin
-        allowed <= only_head | (second == upcoming);
-      end else begin
-        allowed <= head == upcoming;
-      end
+      first_here <= first_upcoming;
     end
   end
 
+  assign copy_allowed = ~ordered | (returning ? first_here : ~group_listed);
+
   // take, retry or bounce
   logic                own_cleared;
   logic                retry;
@@ -323,18 +363,15 @@ module ring_bus
   // 32 stops with a register at each end of every link
   logic copy_back;
   logic order_kept;
-  logic marks_match;
-  logic queue_room;
+  logic list_kept;
 
   assign copy_back = copy_valid | ~returning;
-  assign order_kept = !(copy_valid && copy_taken) || queue_empty || (returning && position == head);
-  assign marks_match = queue_empty == (bounce_marks == '0);
-  assign queue_room = !push || queued != QUEUED_W'(CIRCULATION);
+  assign order_kept = !(copy_valid && copy_taken && ordered) || (returning ? first[group] == position : !group_listed);
+  assign list_kept = !(copy_valid && ordered && returning) || group_listed;
 
   copy_returns: assert property (@(posedge clk) disable iff (!rst_n) ##3 copy_back);
   copy_order: assert property (@(posedge clk) disable iff (!rst_n) ##3 order_kept);
-  queue_marks: assert property (@(posedge clk) disable iff (!rst_n) marks_match);
-  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) queue_room);
+  copy_listed: assert property (@(posedge clk) disable iff (!rst_n) ##3 list_kept);
 
   // events for the counters
   assign injected = inject;
