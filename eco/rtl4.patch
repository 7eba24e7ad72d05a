The fourth RTL change of the ECO: each bank's copies passed on form a chain of slot positions on their ring bus, so a copy waits only for an older copy of its own bank.

diff --git a/rtl/top/ring_bus.sv b/rtl/top/ring_bus.sv
--- a/rtl/top/ring_bus.sv
+++ b/rtl/top/ring_bus.sv
@@ -83,21 +83,23 @@ module ring_bus
   assign copy_flit = slot_flit;
 
   // copies for the agent keep their order
-  // the flits that a bank sends (results, retries and back-invalidations) are
-  // ordered in four groups of homes, by the low bits of the home. a copy
-  // passed on is back at the ingress exactly one circulation later in the
-  // same slot, so each group keeps a list of the slot positions of its copies
-  // passed on, oldest first. a copy is taken only while no older copy of its
-  // group is on the ring, and other copies are taken whenever there is room
+  // results, retries and back-invalidations of one bank (home and bank of
+  // the line) reach the agent in the order the bank sent them. A copy passed
+  // on is back at the ingress exactly one circulation later in the same slot,
+  // so each slot position of a copy passed on keeps the copy's bank, and the
+  // positions of one bank form a chain from its oldest copy to its newest. A
+  // copy is taken only while no older copy of its own bank is on the ring,
+  // and other copies whenever there is room.
   localparam int CIRCULATION = 2 * STOPS;
   localparam int POSITION_W = $clog2(CIRCULATION);
-  localparam int GROUPS = 4;
-  localparam int GROUP_W = $clog2(GROUPS);
+  localparam int BANK_ID_W = STOP_W + BANK_W;
+  localparam int SEGMENTS = 4;
+  localparam int SEGMENT = CIRCULATION / SEGMENTS;
 
   logic                   passed_on;
   logic                   returning;
   logic                   ordered;
-  logic [GROUP_W-1:0]     group;
+  logic [BANK_ID_W-1:0]   bank;
   logic [CIRCULATION-1:0] bounce_marks;
   logic [POSITION_W-1:0]  position;
   logic [POSITION_W-1:0]  upcoming;
@@ -107,7 +109,7 @@ module ring_bus
   assign returning = bounce_marks[CIRCULATION-1];
   assign upcoming = position + 1'b1;
   assign ordered = opcode inside {OP_RESULT_SHARED, OP_RESULT_UNIQUE, OP_RESULT_EVICT, OP_RETRY, OP_BACK_INV};
-  assign group = slot_flit[LINE_LSB + HOME_LSB +: GROUP_W];
+  assign bank = slot_flit[LINE_LSB + HOME_LSB +: BANK_ID_W];
 
   // slot positions
   always_ff @(posedge clk) begin
@@ -120,109 +122,203 @@ module ring_bus
     end
   end
 
-  // lists of positions passed on, one for each group
-  // each list has its first and last position, and the next register of a
-  // position points to the one queued after it
-  logic [POSITION_W-1:0]              next_position [CIRCULATION];
-  logic [GROUPS-1:0]                  listed;
-  logic [GROUPS-1:0][POSITION_W-1:0]  first;
-  logic [GROUPS-1:0][POSITION_W-1:0]  last;
-  logic [POSITION_W-1:0]              group_last;
-  logic [POSITION_W-1:0]              after_this;
-  logic                               group_listed;
-  logic                               push;
-  logic                               pop;
-  logic                               pop_last;
-
-  assign group_listed = listed[group];
-  assign group_last = last[group];
-  assign after_this = next_position[position];
+  // chains of the copies passed on, one for each bank
+  // held marks a position whose ordered copy is on the ring, head the oldest
+  // copy of its bank and tail the newest; next points from a copy to the
+  // one of its bank that came after it. Each cycle's take or pass is
+  // registered and written to the chains in the next cycle, so that the
+  // staging buffer's answer meets registers; reads in between see it.
+  logic [CIRCULATION-1:0] held;
+  logic [CIRCULATION-1:0] head;
+  logic [CIRCULATION-1:0] tail;
+  logic [CIRCULATION-1:0] held_now;
+  logic [CIRCULATION-1:0] head_now;
+  logic [CIRCULATION-1:0] tail_now;
+  logic [CIRCULATION-1:0] here;
+  logic [CIRCULATION-1:0] prior;
+  logic [CIRCULATION-1:0] matched;
+  logic [CIRCULATION-1:0] stored_same;
+  logic [CIRCULATION-1:0] same_bank;
+  logic [CIRCULATION-1:0] link;
+  logic [POSITION_W-1:0]  next_position [CIRCULATION];
+  logic [BANK_ID_W-1:0]   arriving_bank;
+  logic                   arriving_same;
+  logic                   bank_write;
+  logic                   bank_listed;
+  logic [SEGMENTS-1:0]    listed_other;
+  logic [SEGMENTS-1:0]    listed_here;
+  logic                   arriving_listed;
+  logic                   written;
+  logic                   link_upcoming;
+  logic                   tail_here;
+  logic [POSITION_W-1:0]  after_this;
+  logic                   push;
+  logic                   pop;
+  logic                   promote;
+  logic                   pushed;
+  logic                   popped;
+  logic                   promoted;
+  logic                   pushed_head;
+  logic [POSITION_W-1:0]  promoted_to;
+
+  // the banks of the copies on the ring are compared with the bank of the
+  // flit at the port a cycle ahead, so that the decision on a new copy
+  // comes from registers. The position written in the cycle before takes
+  // the compare of the bank that it was given.
+  assign arriving_bank = in_flit[LINE_LSB + HOME_LSB +: BANK_ID_W];
+  assign arriving_same = bank == arriving_bank;
+  assign bank_write = copy_valid & ordered & ~returning;
+
   assign push = passed_on & ordered & ~returning;
   assign pop = copy_valid & copy_taken & ordered & returning;
-  assign pop_last = group_last == position;
-
-  for (genvar index = 0; index < CIRCULATION; index++) begin : g_next
-    logic                  load;
-    logic                  entry_clk;
-    logic [POSITION_W-1:0] stored;
+  assign promote = pop & ~tail_here;
+  assign prior = {here[0], here[CIRCULATION-1:1]};
 
-    assign load = push & group_listed & (group_last == POSITION_W'(index));
+  // the tail flag and next position of the coming slot's copy are read a
+  // cycle ahead, with a link made to it in this cycle
+  assign link_upcoming = |(link & {here[CIRCULATION-2:0], here[CIRCULATION-1]});
 
-    clock_gate u_clock_gate (
-      .clk(clk),
-      .enable(load),
-      .scan_en(scan_en),
-      .gated_clk(entry_clk)
-    );
+  always_ff @(posedge clk) begin
+    tail_here <= tail[upcoming] & ~link_upcoming;
+    after_this <= link_upcoming ? position : next_position[upcoming];
+  end
 
-    always_ff @(posedge entry_clk) begin
-      stored <= position;
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pushed <= 1'b0;
+      popped <= 1'b0;
+      promoted <= 1'b0;
+    end else begin
+      pushed <= push;
+      popped <= pop;
+      promoted <= promote;
     end
+  end
 
-    assign next_position[index] = stored;
+  always_ff @(posedge clk) begin
+    pushed_head <= ~bank_listed;
+    promoted_to <= after_this;
   end
 
-  for (genvar index = 0; index < GROUPS; index++) begin : g_list
-    logic                  here;
-    logic                  first_load;
-    logic                  last_load;
-    logic                  first_clk;
-    logic                  last_clk;
-    logic [POSITION_W-1:0] first_stored;
-    logic [POSITION_W-1:0] last_stored;
+  for (genvar index = 0; index < CIRCULATION; index++) begin : g_position
+    logic                  bank_load;
+    logic                  link_here;
+    logic                  pushed_here;
+    logic                  popped_here;
+    logic                  promoted_here;
+    logic                  bank_clk;
+    logic                  next_clk;
+    logic [BANK_ID_W-1:0]  stored_bank;
+    logic [POSITION_W-1:0] stored_next;
+
+    assign here[index] = position == POSITION_W'(index);
+    assign pushed_here = pushed & prior[index];
+    assign popped_here = popped & prior[index];
+    assign promoted_here = promoted & (promoted_to == POSITION_W'(index));
+    assign held_now[index] = (held[index] & ~popped_here) | pushed_here;
+    assign tail_now[index] = tail[index] | pushed_here;
+    assign head_now[index] = (head[index] | (pushed_here & pushed_head) | promoted_here) & ~popped_here;
+
+    // a position's bank is written by every new ordered copy there, and a
+    // tail's next position by every new copy of its bank, whether or not
+    // the copy is taken: the first is read only while the position is
+    // held, and a copy of a bank with a tail is never taken
+    assign bank_load = bank_write & here[index];
+    assign stored_same[index] = stored_bank == arriving_bank;
+    assign same_bank[index] = held_now[index] & (written & prior[index] ? arriving_listed : matched[index]);
+    assign link_here = bank_write & same_bank[index] & tail_now[index];
+    assign link[index] = link_here;
+
+    always_ff @(posedge clk) begin
+      matched[index] <= stored_same[index];
+    end
 
-    assign here = group == GROUP_W'(index);
-    assign first_load = here & ((push & ~group_listed) | (pop & ~pop_last));
-    assign last_load = here & push;
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        held[index] <= 1'b0;
+        head[index] <= 1'b0;
+        tail[index] <= 1'b0;
+      end else if (pushed_here) begin
+        held[index] <= 1'b1;
+        head[index] <= pushed_head;
+        tail[index] <= ~link_here;
+      end else if (popped_here) begin
+        held[index] <= 1'b0;
+        head[index] <= 1'b0;
+        tail[index] <= 1'b0;
+      end else begin
+        if (link_here) begin
+          tail[index] <= 1'b0;
+        end
+        if (promoted_here) begin
+          head[index] <= 1'b1;
+        end
+      end
+    end
 
-    clock_gate u_first_gate (
+    clock_gate u_bank_gate (
       .clk(clk),
-      .enable(first_load),
+      .enable(bank_load),
       .scan_en(scan_en),
-      .gated_clk(first_clk)
+      .gated_clk(bank_clk)
     );
 
-    always_ff @(posedge first_clk) begin
-      first_stored <= push ? position : after_this;
+    always_ff @(posedge bank_clk) begin
+      stored_bank <= bank;
     end
 
-    clock_gate u_last_gate (
+    clock_gate u_next_gate (
       .clk(clk),
-      .enable(last_load),
+      .enable(link_here),
       .scan_en(scan_en),
-      .gated_clk(last_clk)
+      .gated_clk(next_clk)
     );
 
-    always_ff @(posedge last_clk) begin
-      last_stored <= position;
+    always_ff @(posedge next_clk) begin
+      stored_next <= position;
     end
 
-    assign first[index] = first_stored;
-    assign last[index] = last_stored;
+    assign next_position[index] = stored_next;
+  end
+
+  // whether the new flit's bank has a copy on the ring. The compares with
+  // the port's flit are gathered in four segments of positions and
+  // registered, and this cycle's take or pass enters after them.
+  for (genvar index = 0; index < SEGMENTS; index++) begin : g_segment
+    logic [SEGMENT-1:0] found;
+
+    assign found = held_now[index * SEGMENT +: SEGMENT] & stored_same[index * SEGMENT +: SEGMENT];
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        listed_other[index] <= 1'b0;
+        listed_here[index] <= 1'b0;
+      end else begin
+        listed_other[index] <= |(found & ~here[index * SEGMENT +: SEGMENT]);
+        listed_here[index] <= |(found & here[index * SEGMENT +: SEGMENT]);
+      end
+    end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      listed <= '0;
-    end else if (push) begin
-      listed[group] <= 1'b1;
-    end else if (pop & pop_last) begin
-      listed[group] <= 1'b0;
+      arriving_listed <= 1'b0;
+      written <= 1'b0;
+    end else begin
+      arriving_listed <= arriving_same;
+      written <= bank_write;
     end
   end
 
-  // a copy that comes back may be taken when it is the first of its list,
-  // which is known a cycle ahead and kept in a register, since a position is
-  // in one list at most; a new copy when its group has none on the ring
+  assign bank_listed = |listed_other | (written ? arriving_listed & pushed : |listed_here & ~popped);
+
+  // a copy that comes back may be taken when it is the head of its chain,
+  // which is known a cycle ahead and kept in a register; a new copy when
+  // its bank has none on the ring
   logic first_upcoming;
   logic first_here;
 
-  always_comb begin
-    first_upcoming = pop & ~pop_last & (after_this == upcoming);
-    for (int index = 0; index < GROUPS; index++) begin
-      first_upcoming = first_upcoming | (listed[index] & (first[index] == upcoming));
-    end
-  end
+  assign first_upcoming = head_now[upcoming] | (promote & (after_this == upcoming));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -232,7 +328,7 @@ module ring_bus
     end
   end
 
-  assign copy_allowed = ~ordered | (returning ? first_here : ~group_listed);
+  assign copy_allowed = ~ordered | (returning ? first_here : ~bank_listed);
 
   // take, retry or bounce
   logic                own_cleared;
@@ -363,15 +459,23 @@ module ring_bus
   // 32 stops with a register at each end of every link
   logic copy_back;
   logic order_kept;
-  logic list_kept;
+  logic chain_kept;
+  logic match_kept;
+  logic [CIRCULATION-1:0] bank_compared;
+
+  for (genvar index = 0; index < CIRCULATION; index++) begin : g_compared
+    assign bank_compared[index] = held_now[index] && g_position[index].stored_bank == bank;
+  end
 
   assign copy_back = copy_valid | ~returning;
-  assign order_kept = !(copy_valid && copy_taken && ordered) || (returning ? first[group] == position : !group_listed);
-  assign list_kept = !(copy_valid && ordered && returning) || group_listed;
+  assign order_kept = !(copy_valid && copy_taken && ordered) || (returning ? head_now[position] : !bank_listed);
+  assign chain_kept = !(copy_valid && ordered) || (held_now[position] == returning);
+  assign match_kept = same_bank == bank_compared && bank_listed == |bank_compared;
 
   copy_returns: assert property (@(posedge clk) disable iff (!rst_n) ##3 copy_back);
   copy_order: assert property (@(posedge clk) disable iff (!rst_n) ##3 order_kept);
-  copy_listed: assert property (@(posedge clk) disable iff (!rst_n) ##3 list_kept);
+  copy_chained: assert property (@(posedge clk) disable iff (!rst_n) ##3 chain_kept);
+  bank_matched: assert property (@(posedge clk) disable iff (!rst_n) ##3 match_kept);
 
   // events for the counters
   assign injected = inject;
