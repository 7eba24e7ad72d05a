The eighth testbench change: the result behind a take in the bank_order run is repeated until the first result has been taken at every one of the 64 slot positions of each ring bus, eight pairs of different banks to a fill.

diff --git a/tb/ring_environment.sv b/tb/ring_environment.sv
--- a/tb/ring_environment.sv
+++ b/tb/ring_environment.sv
@@ -92,6 +92,10 @@
   flit_t watched;
   int watched_bounces;
 
+  // bounces of a group of flits, by flit
+  flit_t watched_group [$];
+  int group_bounces [$];
+
   // flits for the agent under test alone that no bank sends. The upstream neighbour of a bus puts
   // one into a share of the slots that reach it empty, and every other stop sends them at a rate
   // per 1,000 cycles.
@@ -954,6 +958,7 @@
         if (leaving.valid && leaving.flit == arriving.flit) begin
           board.copy_passed(arriving.flit);
           if (((arriving.flit ^ watched) & CARE_NO_DEST) == 0) watched_bounces++;
+          foreach (watched_group[w]) if (((arriving.flit ^ watched_group[w]) & CARE_NO_DEST) == 0) group_bounces[w]++;
           passing_header(direction, arriving, leaving);
           return;
         end
diff --git a/tb/skua_rs_tb.sv b/tb/skua_rs_tb.sv
--- a/tb/skua_rs_tb.sv
+++ b/tb/skua_rs_tb.sv
@@ -2275,79 +2275,125 @@
     copy_ring_load();
   endtask
 
-  // a result two slots behind the return of an earlier one of its bank
-  // with agent_out held low, 72 copies from the counter-clockwise neighbour fill the places between
-  // the ring and agent_out, so the first result passes on at the clockwise ingress. agent_out is
-  // released while that result goes round, and it is taken on its return. The second result comes
-  // one circulation and two slots after the first, so the registered bank compare for its slot is
-  // made in the cycle after the take, before the chains have cleared the first one's position. It
-  // must be taken on arrival and reach agent_out behind the first.
+  // results two slots behind the return of an earlier one of their bank
+  // with agent_out held low, 69 copies from the far neighbour fill the 69 places between the ring and
+  // agent_out, so the first result of each pair passes on at the ingress. agent_out is released
+  // while the first results go round, and each is taken on its return. The second result comes one
+  // circulation and two slots after the first of its pair, so the registered bank compare for its
+  // slot is made in the cycle after the take, before the chains have cleared the first one's
+  // position. It must be taken on arrival and reach agent_out behind the first.
+  // A fill carries eight pairs of different banks four slots apart. The chains keep a bit for each
+  // of the 64 slot positions of a bus, so eight fills on each bus start at positions 0 to 3 and 32
+  // to 35 and put a first result at every position.
   localparam int BEHIND_SLOTS = 2;
   localparam int BEHIND_WAIT = 400;
-
-  task automatic result_behind_take();
-    int home;
-    int bank;
-    int first_passes;
+  localparam int BEHIND_PAIRS = 8;
+  localparam int BEHIND_SPACING = 4;
+  localparam int BEHIND_STARTS [8] = '{0, 1, 2, 3, 32, 33, 34, 35};
+  // a neighbour's flit meets the bus position counter two ahead of the bench's edges since the ring reset
+  localparam int BEHIND_POSITION = 2;
+
+  function automatic int slot_position(longint cycle);
+    return int'((cycle - env.reset_release_edge + longint'(BEHIND_POSITION)) % (2 * STOPS));
+  endfunction
+
+  task automatic behind_take_round(int direction, int start);
+    string bus;
+    int sender;
+    int filler;
+    int homes [BEHIND_PAIRS];
+    int banks [BEHIND_PAIRS];
+    int positions [BEHIND_PAIRS];
+    int first_passes [BEHIND_PAIRS];
     int cycles;
+    int waiting;
     longint sent;
-    longint delivered [2];
-    line_t lines [2];
-    flit_t results [2];
-    home = stop_at(6);
-    bank = 2;
-    for (int i = 0; i < 2; i++) begin
-      lines[i] = make_line(25'h1e8000 + 25'(i), 90 + i, bank, home);
-      results[i] = make_flit(32'h1 << OWN, OP_RESULT_SHARED, OWN, 0, 8'hc0 + 8'(i), lines[i], {10'(i), 12'h1});
-      agent.await_grant(results[i]);
-      delivered[i] = 0;
+    longint delivered [BEHIND_PAIRS][2];
+    line_t lines [BEHIND_PAIRS][2];
+    flit_t results [BEHIND_PAIRS][2];
+    bus = (direction == DIR_CW) ? "cw" : "ccw";
+    sender = (direction == DIR_CW) ? stop_at(-1) : stop_at(1);
+    filler = (direction == DIR_CW) ? stop_at(1) : stop_at(-1);
+    env.watched_group.delete();
+    env.group_bounces.delete();
+    for (int i = 0; i < BEHIND_PAIRS; i++) begin
+      homes[i] = stop_at(6 + i / BANKS);
+      banks[i] = i % BANKS;
+      for (int k = 0; k < 2; k++) begin
+        lines[i][k] = make_line(25'h1e8000 + 25'(((direction * 2 * STOPS + start) * BEHIND_PAIRS + i) * 2 + k), 90 + k,
+                                banks[i], homes[i]);
+        results[i][k] = make_flit(32'h1 << OWN, OP_RESULT_SHARED, OWN, 0, 8'hc0 + 8'(2 * i + k), lines[i][k],
+                                  {10'(2 * i + k), 12'h1});
+        agent.await_grant(results[i][k]);
+        delivered[i][k] = 0;
+        env.watched_group.push_back(results[i][k]);
+        env.group_bounces.push_back(0);
+      end
     end
 
     // fill the ring-to-agent queue and the staging buffer
     agent.hold_ready_low = 1;
-    for (int i = 0; i < 72; i++) begin
-      env.send_now(stop_at(1), make_flit(32'h1 << OWN, 4'hE, stop_at(1), 0, 8'(i), make_line(25'(i), i, 0, stop_at(1)),
-                                         22'(i)), 0);
+    for (int i = 0; i < 69; i++) begin
+      env.send_now(filler, make_flit(32'h1 << OWN, 4'hE, filler, 0, 8'(i), make_line(25'(i), i, 0, filler), 22'(i)), 0);
     end
     ring_cycles(200);
 
-    // both results from the clockwise neighbour, whose slot comes back 2 * STOPS cycles later
-    env.watched = results[0];
-    env.watched_bounces = 0;
+    // both results of a pair from the near neighbour, whose slot comes back 2 * STOPS cycles later
+    while (slot_position(env.edge_count + 1) != start) ring_cycles(1);
     sent = env.edge_count;
-    env.send_later(stop_at(-1), results[0], 1);
-    env.send_later(stop_at(-1), results[1], 1 + 2 * STOPS + BEHIND_SLOTS);
-    ring_cycles(30);
-    first_passes = env.watched_bounces;
-    env.watched = results[1];
-    env.watched_bounces = 0;
+    for (int i = 0; i < BEHIND_PAIRS; i++) begin
+      positions[i] = start + BEHIND_SPACING * i;
+      env.send_later(sender, results[i][0], 1 + BEHIND_SPACING * i);
+      env.send_later(sender, results[i][1], 1 + BEHIND_SPACING * i + 2 * STOPS + BEHIND_SLOTS);
+    end
+    ring_cycles(30 + BEHIND_SPACING * (BEHIND_PAIRS - 1));
+    for (int i = 0; i < BEHIND_PAIRS; i++) first_passes[i] = env.group_bounces[2 * i];
+    foreach (env.group_bounces[w]) env.group_bounces[w] = 0;
     agent.hold_ready_low = 0;
 
     cycles = 0;
-    while ((delivered[0] == 0 || delivered[1] == 0) && cycles < BEHIND_WAIT) begin
+    waiting = 2 * BEHIND_PAIRS;
+    while (waiting > 0 && cycles < BEHIND_WAIT) begin
       ring_cycles(1);
       cycles++;
-      foreach (lines[i]) if (delivered[i] == 0 && !agent.outstanding.exists(lines[i])) delivered[i] = env.edge_count - sent;
+      foreach (lines[i, k]) begin
+        if (delivered[i][k] == 0 && !agent.outstanding.exists(lines[i][k])) begin
+          delivered[i][k] = env.edge_count - sent - BEHIND_SPACING * i;
+          waiting--;
+        end
+      end
     end
-    if (verbose) $display("result behind a take: first result passed on %0d times before the release, at agent_out %0d and %0d cycles after sending, second passed on %0d times",
-                          first_passes, delivered[0], delivered[1], env.watched_bounces);
-    expect_coverage(first_passes == 1, "result passed on with the staging buffer full");
-    expect_coverage(delivered[0] > 0 && delivered[0] < 4 * STOPS, "result taken on its return after the release");
-
-    if (delivered[1] == 0) begin
-      board.error($sformatf("result of stop %0d bank %0d, sent %0d slots behind an earlier one of its bank that was taken on its return, did not reach agent_out in %0d cycles: passed on %0d times",
-                            home, bank, BEHIND_SLOTS, BEHIND_WAIT, env.watched_bounces));
-    end else if (delivered[1] < delivered[0]) begin
-      board.error($sformatf("result of stop %0d bank %0d reached agent_out %0d cycles ahead of an earlier one of its bank",
-                            home, bank, delivered[0] - delivered[1]));
-    end else if (env.watched_bounces != 0) begin
-      board.error($sformatf("result of stop %0d bank %0d passed on %0d times with room and no earlier flit of its bank on the ring",
-                            home, bank, env.watched_bounces));
+
+    for (int i = 0; i < BEHIND_PAIRS; i++) begin
+      int second_passes;
+      second_passes = env.group_bounces[2 * i + 1];
+      if (verbose) $display("result behind a take on %s at position %0d: first result passed on %0d times before the release, at agent_out %0d and %0d cycles after sending, second passed on %0d times",
+                            bus, positions[i], first_passes[i], delivered[i][0], delivered[i][1], second_passes);
+      expect_coverage(first_passes[i] == 1, "result passed on with the staging buffer full");
+      expect_coverage(delivered[i][0] > 0 && delivered[i][0] < 4 * STOPS, "result taken on its return after the release");
+
+      if (delivered[i][1] == 0) begin
+        board.error($sformatf("result of stop %0d bank %0d on %s, sent %0d slots behind an earlier one of its bank that was taken on its return at position %0d, did not reach agent_out in %0d cycles: passed on %0d times",
+                              homes[i], banks[i], bus, BEHIND_SLOTS, positions[i], BEHIND_WAIT, second_passes));
+      end else if (delivered[i][1] < delivered[i][0]) begin
+        board.error($sformatf("result of stop %0d bank %0d on %s reached agent_out %0d cycles ahead of an earlier one of its bank taken at position %0d",
+                              homes[i], banks[i], bus, delivered[i][0] - delivered[i][1], positions[i]));
+      end else if (second_passes != 0) begin
+        board.error($sformatf("result of stop %0d bank %0d on %s passed on %0d times with room and no earlier flit of its bank on the ring, %0d slots behind a take at position %0d",
+                              homes[i], banks[i], bus, second_passes, BEHIND_SLOTS, positions[i]));
+      end
     end
-    env.watched = 0;
+    env.watched_group.delete();
+    env.group_bounces.delete();
     wait_quiet(4000);
   endtask
 
+  task automatic result_behind_take();
+    for (int direction = DIR_CW; direction <= DIR_CCW; direction++) begin
+      foreach (BEHIND_STARTS[r]) behind_take_round(direction, BEHIND_STARTS[r]);
+    end
+  endtask
+
   // the order of each bank's flits at agent_out against the flits of other banks
   task automatic run_bank_order();
     copy_stall(25, 1);
