The sixth testbench change: the bank_order run counts a copy passed on behind an earlier flit of its own bank that is still on the ring apart from the other passes, bounds the counted passes by the copies taken, measures the agent's reads of other homes before and after a stall of agent_out, and runs within the burst run.

diff --git a/tb/stop_scoreboard.sv b/tb/stop_scoreboard.sv
--- a/tb/stop_scoreboard.sv
+++ b/tb/stop_scoreboard.sv
@@ -35,6 +35,7 @@
   int injected [2];
   int copies;
   int bounces;
+  int bounces_counted;
   int home_retries;
   int slot_marks;
   int local_requests;
@@ -59,6 +60,12 @@
   int order_errors;
   int order_checked;
 
+  // the same flits per bank until the stop takes them, marked once it has
+  // passed them on. A copy passed on behind a marked flit of its own bank is
+  // left out of bounces_counted
+  flit_t bank_ring [int][$];
+  bit bank_ring_passed [int][$];
+
   // lookup counts of the own stop's requests. These take their numbers as
   // they issue, so a bank's own lookups hold, in order, the counts that its
   // ring lookups leave free. The local flits of a bank wait here in the order
@@ -121,6 +128,7 @@
     agent_ring_fills.delete();
     copies = 0;
     bounces = 0;
+    bounces_counted = 0;
     home_retries = 0;
     slot_marks = 0;
     local_requests = 0;
@@ -130,6 +138,8 @@
     readers.delete();
     writers.delete();
     remote_sent.delete();
+    bank_ring.delete();
+    bank_ring_passed.delete();
     for (int b = 0; b < BANKS; b++) begin
       local_result_index[b] = -1;
       local_back_inv_index[b] = -1;
@@ -199,7 +209,17 @@
 
   // a flit of another home's bank for the agent under test enters the ring
   function void remote_bank_sent(flit_t f);
-    remote_sent[home_of(line_of(f)) * BANKS + bank_of(line_of(f))].push_back(f);
+    int source;
+    source = home_of(line_of(f)) * BANKS + bank_of(line_of(f));
+    remote_sent[source].push_back(f);
+    bank_ring[source].push_back(f);
+    bank_ring_passed[source].push_back(0);
+  endfunction
+
+  function int bank_ring_index(flit_t f, int source);
+    if (!remote_bank_flit(f) || !bank_ring.exists(source)) return -1;
+    foreach (bank_ring[source][i]) if (((bank_ring[source][i] ^ f) & CARE_NO_DEST) == 0) return i;
+    return -1;
   endfunction
 
   function bit remote_bank_flit(flit_t f);
@@ -521,8 +541,32 @@
   endfunction
 
   function void copy_taken(int direction, flit_t f);
+    int source;
+    int found;
     copy_stream[direction].push_back(f);
     copies++;
+    source = home_of(line_of(f)) * BANKS + bank_of(line_of(f));
+    found = bank_ring_index(f, source);
+    if (found >= 0) begin
+      bank_ring[source].delete(found);
+      bank_ring_passed[source].delete(found);
+    end
+  endfunction
+
+  // copy passed on by the stop
+  function void copy_passed(flit_t f);
+    int source;
+    int found;
+    bit excused;
+    bounces++;
+    source = home_of(line_of(f)) * BANKS + bank_of(line_of(f));
+    found = bank_ring_index(f, source);
+    excused = 0;
+    if (found >= 0) begin
+      for (int i = 0; i < found; i++) excused |= bank_ring_passed[source][i];
+      bank_ring_passed[source][found] = 1;
+    end
+    if (!excused) bounces_counted++;
   endfunction
 
   // every flit the stop hands to the agent
diff --git a/tb/ring_environment.sv b/tb/ring_environment.sv
--- a/tb/ring_environment.sv
+++ b/tb/ring_environment.sv
@@ -952,7 +952,7 @@
         flit_t cleared;
         cleared = with_dest(arriving.flit, dest_of(arriving.flit) & ~own_bit);
         if (leaving.valid && leaving.flit == arriving.flit) begin
-          board.bounces++;
+          board.copy_passed(arriving.flit);
           if (((arriving.flit ^ watched) & CARE_NO_DEST) == 0) watched_bounces++;
           passing_header(direction, arriving, leaving);
           return;
diff --git a/tb/skua_rs_tb.sv b/tb/skua_rs_tb.sv
--- a/tb/skua_rs_tb.sv
+++ b/tb/skua_rs_tb.sv
@@ -2029,21 +2029,26 @@
   // copies from the clockwise neighbour in a share of the slots, agent_out_ready low once for 300
   // agent cycles. The backlog of the stall drains in a few hundred cycles, so from 1,000 cycles
   // after it every copy must be taken on arrival again. With results set the copies are grants
-  // from the 124 banks of the other homes in turn, so the order of a bank never holds a copy back,
-  // and at most one in ten may pass on in that window.
+  // from the 124 banks of the other homes in turn, and at most one copy taken in ten may pass on
+  // in that window. A copy passed on behind an earlier flit of its own bank that is still on the
+  // ring is not counted.
   task automatic copy_stall(int percent, bit results);
     int copies;
     int bounces;
+    int counted;
     int sent;
     int taken_before;
     int passed_before;
+    int counted_before;
     int sent_before;
     int taken_after;
     int passed_after;
+    int counted_after;
     int sent_after;
     int cycles;
     int checked;
     string name;
+    string counted_text [2];
     name = results ? "result" : "copy";
     env.neighbour_results = results;
     env.neighbour_copy_percent[DIR_CW] = percent;
@@ -2051,10 +2056,12 @@
 
     copies = board.copies;
     bounces = board.bounces;
+    counted = board.bounces_counted;
     sent = env.neighbour_copies_sent[DIR_CW];
     ring_cycles(COPY_WINDOW);
     taken_before = board.copies - copies;
     passed_before = board.bounces - bounces;
+    counted_before = board.bounces_counted - counted;
     sent_before = env.neighbour_copies_sent[DIR_CW] - sent;
 
     // stall
@@ -2068,26 +2075,33 @@
 
     copies = board.copies;
     bounces = board.bounces;
+    counted = board.bounces_counted;
     sent = env.neighbour_copies_sent[DIR_CW];
     checked = board.order_checked;
     ring_cycles(COPY_WINDOW);
     taken_after = board.copies - copies;
     passed_after = board.bounces - bounces;
+    counted_after = board.bounces_counted - counted;
     sent_after = env.neighbour_copies_sent[DIR_CW] - sent;
     checked = board.order_checked - checked;
     env.neighbour_copy_percent[DIR_CW] = 0;
     wait_quiet(4000);
     env.neighbour_results = 0;
 
-    if (verbose) $display("%s stall %0d%%: 2,000 cycles before the stall %0d sent, %0d taken, %0d passed on; 2,000 cycles from 1,000 after it %0d sent, %0d taken, %0d passed on",
-                          name, percent, sent_before, taken_before, passed_before, sent_after, taken_after, passed_after);
+    counted_text = '{"", ""};
+    if (results) begin
+      counted_text[0] = $sformatf(" (%0d counted)", counted_before);
+      counted_text[1] = $sformatf(" (%0d counted)", counted_after);
+    end
+    if (verbose) $display("%s stall %0d%%: 2,000 cycles before the stall %0d sent, %0d taken, %0d passed on%s; 2,000 cycles from 1,000 after it %0d sent, %0d taken, %0d passed on%s",
+                          name, percent, sent_before, taken_before, passed_before, counted_text[0], sent_after,
+                          taken_after, passed_after, counted_text[1]);
     expect_coverage(agent.out_stall_cycles > 0, "agent_out held off with copies waiting");
     if (results) begin
       expect_coverage(checked * 10 >= sent_after * 9, "results checked in bank order at agent_out");
-      if (passed_after * 10 > sent_after) begin
-        board.error($sformatf("results of other banks in %0d%% of the clockwise slots kept passing on after a stall of %0d agent cycles: %0d of %0d passed on in 2,000 cycles from 1,000 after it (%0d taken), against %0d of %0d before it",
-                              percent, STALL_AGENT_CYCLES, passed_after, sent_after, taken_after, passed_before,
-                              sent_before));
+      if (counted_after * 10 > taken_after) begin
+        board.error($sformatf("results of other banks in %0d%% of the clockwise slots kept passing on after a stall of %0d agent cycles: %0d counted passes (%0d in all) against %0d copies taken in 2,000 cycles from 1,000 after it, bound one in ten",
+                              percent, STALL_AGENT_CYCLES, counted_after, passed_after, taken_after));
       end
     end else if (passed_before != 0 || passed_after != 0) begin
       board.error($sformatf("copies in %0d%% of the clockwise slots passed on with the staging buffer free: %0d in 2,000 cycles before a stall of %0d agent cycles, %0d in 2,000 cycles from 1,000 after it (%0d taken, %0d sent)",
@@ -2152,20 +2166,29 @@
 
   // the agent reads 600 lines of other homes as fast as its injection allows, and the homes'
   // answers reach it from every bank of the ring while the other stops read lines of the home
-  // at 0.002 a cycle. The frozen RTL gives 716 grants in the window on seed 1, and the bound
-  // is 10% below that.
+  // at 0.002 a cycle. After 3,000 cycles agent_out_ready is low for 300 agent cycles. Grants are
+  // measured in the 2,000 cycles before the stall and in 2,000 cycles from 1,000 after it. Each
+  // bound is 90% of the frozen RTL's grants in its window on seed 1, rounded up. The frozen RTL
+  // gives 730 before the stall and 683 after it.
   localparam int REMOTE_READ_LINES = 600;
-  localparam int REMOTE_READ_GRANTS = 645;
+  localparam int REMOTE_READ_GRANTS_BEFORE = 657;
+  localparam int REMOTE_READ_GRANTS_AFTER = 615;
 
   task automatic remote_reads();
-    int grants;
-    int copies;
-    int bounces;
-    int requested;
-    int finished;
-    int checked;
+    int grants [2];
+    int copies [2];
+    int bounces [2];
+    int counted [2];
+    int requested [2];
+    int finished [2];
+    int checked [2];
+    int bound [2];
+    string window [2];
+    int cycles;
     int full;
     int outstanding;
+    bound = '{REMOTE_READ_GRANTS_BEFORE, REMOTE_READ_GRANTS_AFTER};
+    window = '{"2,000 cycles before the stall", "2,000 cycles from 1,000 after the stall"};
     for (int i = 0; i < REMOTE_READ_LINES; i++) begin
       int home;
       do home = rng.below(STOPS); while (home == OWN);
@@ -2187,19 +2210,32 @@
     env.burst_per_mille = 2;
     ring_cycles(1000);
 
-    grants = agent.grants;
-    copies = board.copies;
-    bounces = board.bounces;
-    requested = env.burst_sent;
-    finished = env.requests_finished;
-    checked = board.order_checked;
-    ring_cycles(COPY_WINDOW);
-    grants = agent.grants - grants;
-    copies = board.copies - copies;
-    bounces = board.bounces - bounces;
-    requested = env.burst_sent - requested;
-    finished = env.requests_finished - finished;
-    checked = board.order_checked - checked;
+    for (int w = 0; w < 2; w++) begin
+      if (w == 1) begin
+        agent.stall_left = STALL_AGENT_CYCLES;
+        cycles = 0;
+        while (agent.stall_left > 0 && cycles < 1000) begin
+          ring_cycles(1);
+          cycles++;
+        end
+        ring_cycles(1000);
+      end
+      grants[w] = agent.grants;
+      copies[w] = board.copies;
+      bounces[w] = board.bounces;
+      counted[w] = board.bounces_counted;
+      requested[w] = env.burst_sent;
+      finished[w] = env.requests_finished;
+      checked[w] = board.order_checked;
+      ring_cycles(COPY_WINDOW);
+      grants[w] = agent.grants - grants[w];
+      copies[w] = board.copies - copies[w];
+      bounces[w] = board.bounces - bounces[w];
+      counted[w] = board.bounces_counted - counted[w];
+      requested[w] = env.burst_sent - requested[w];
+      finished[w] = env.requests_finished - finished[w];
+      checked[w] = board.order_checked - checked[w];
+    end
     full = env.slots_full();
     outstanding = agent.outstanding.num();
     env.burst_per_mille = 0;
@@ -2214,14 +2250,22 @@
     agent.resend_min = 4;
     agent.resend_spread = 16;
 
-    if (verbose) $display("remote reads: in 2,000 cycles %0d grants to the agent (bound %0d), %0d copies taken, %0d passed on, %0d bank flits checked in order, %0d of %0d requests of other stops finished; %0d of %0d slots full and %0d requests of the agent outstanding at the end",
-                          grants, REMOTE_READ_GRANTS, copies, bounces, checked, finished, requested, full,
-                          2 * env.POSITIONS, outstanding);
-    expect_coverage(checked >= 100, "grants of other homes checked in bank order at agent_out");
-    if (bounces * 10 > copies || grants < REMOTE_READ_GRANTS) begin
-      board.error($sformatf("agent reads of other homes slowed by copies passed on: %0d grants in 2,000 cycles (bound %0d), %0d copies taken and %0d passed on",
-                            grants, REMOTE_READ_GRANTS, copies, bounces));
+    for (int w = 0; w < 2; w++) begin
+      if (verbose) $display("remote reads, %s: %0d grants to the agent (bound %0d), %0d copies taken, %0d passed on (%0d counted), %0d bank flits checked in order, %0d of %0d requests of other stops finished",
+                            window[w], grants[w], bound[w], copies[w], bounces[w], counted[w], checked[w],
+                            finished[w], requested[w]);
+      expect_coverage(checked[w] >= 100, $sformatf("grants of other homes checked in bank order at agent_out, %s", window[w]));
+      if (counted[w] * 10 > copies[w]) begin
+        board.error($sformatf("copies for the agent's reads of other homes kept passing on: %0d counted passes (%0d in all) against %0d copies taken in the %s, bound one in ten",
+                              counted[w], bounces[w], copies[w], window[w]));
+      end
+      if (grants[w] < bound[w]) begin
+        board.error($sformatf("agent reads of other homes slowed: %0d grants in the %s, bound %0d (%0d counted passes, %0d copies taken)",
+                              grants[w], window[w], bound[w], counted[w], copies[w]));
+      end
     end
+    if (verbose) $display("remote reads: %0d of %0d slots full and %0d requests of the agent outstanding at the end",
+                          full, 2 * env.POSITIONS, outstanding);
   endtask
 
   task automatic run_copy_recovery();
@@ -2730,6 +2774,7 @@
       "full_sets": run_full_sets();
       "burst": begin
         run_copy_recovery();
+        run_bank_order();
         run_burst();
       end
       "local": run_local();
