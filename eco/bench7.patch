The seventh testbench change: the bank_order run sends a result for the agent two slots behind the return of an earlier one of its bank, which is taken on that return after passing on with the staging buffer full, and checks that the later result is taken on arrival and reaches agent_out behind the earlier one.

diff --git a/tb/skua_rs_tb.sv b/tb/skua_rs_tb.sv
--- a/tb/skua_rs_tb.sv
+++ b/tb/skua_rs_tb.sv
@@ -2275,12 +2275,86 @@
     copy_ring_load();
   endtask
 
+  // a result two slots behind the return of an earlier one of its bank
+  // with agent_out held low, 72 copies from the counter-clockwise neighbour fill the places between
+  // the ring and agent_out, so the first result passes on at the clockwise ingress. agent_out is
+  // released while that result goes round, and it is taken on its return. The second result comes
+  // one circulation and two slots after the first, so the registered bank compare for its slot is
+  // made in the cycle after the take, before the chains have cleared the first one's position. It
+  // must be taken on arrival and reach agent_out behind the first.
+  localparam int BEHIND_SLOTS = 2;
+  localparam int BEHIND_WAIT = 400;
+
+  task automatic result_behind_take();
+    int home;
+    int bank;
+    int first_passes;
+    int cycles;
+    longint sent;
+    longint delivered [2];
+    line_t lines [2];
+    flit_t results [2];
+    home = stop_at(6);
+    bank = 2;
+    for (int i = 0; i < 2; i++) begin
+      lines[i] = make_line(25'h1e8000 + 25'(i), 90 + i, bank, home);
+      results[i] = make_flit(32'h1 << OWN, OP_RESULT_SHARED, OWN, 0, 8'hc0 + 8'(i), lines[i], {10'(i), 12'h1});
+      agent.await_grant(results[i]);
+      delivered[i] = 0;
+    end
+
+    // fill the ring-to-agent queue and the staging buffer
+    agent.hold_ready_low = 1;
+    for (int i = 0; i < 72; i++) begin
+      env.send_now(stop_at(1), make_flit(32'h1 << OWN, 4'hE, stop_at(1), 0, 8'(i), make_line(25'(i), i, 0, stop_at(1)),
+                                         22'(i)), 0);
+    end
+    ring_cycles(200);
+
+    // both results from the clockwise neighbour, whose slot comes back 2 * STOPS cycles later
+    env.watched = results[0];
+    env.watched_bounces = 0;
+    sent = env.edge_count;
+    env.send_later(stop_at(-1), results[0], 1);
+    env.send_later(stop_at(-1), results[1], 1 + 2 * STOPS + BEHIND_SLOTS);
+    ring_cycles(30);
+    first_passes = env.watched_bounces;
+    env.watched = results[1];
+    env.watched_bounces = 0;
+    agent.hold_ready_low = 0;
+
+    cycles = 0;
+    while ((delivered[0] == 0 || delivered[1] == 0) && cycles < BEHIND_WAIT) begin
+      ring_cycles(1);
+      cycles++;
+      foreach (lines[i]) if (delivered[i] == 0 && !agent.outstanding.exists(lines[i])) delivered[i] = env.edge_count - sent;
+    end
+    if (verbose) $display("result behind a take: first result passed on %0d times before the release, at agent_out %0d and %0d cycles after sending, second passed on %0d times",
+                          first_passes, delivered[0], delivered[1], env.watched_bounces);
+    expect_coverage(first_passes == 1, "result passed on with the staging buffer full");
+    expect_coverage(delivered[0] > 0 && delivered[0] < 4 * STOPS, "result taken on its return after the release");
+
+    if (delivered[1] == 0) begin
+      board.error($sformatf("result of stop %0d bank %0d, sent %0d slots behind an earlier one of its bank that was taken on its return, did not reach agent_out in %0d cycles: passed on %0d times",
+                            home, bank, BEHIND_SLOTS, BEHIND_WAIT, env.watched_bounces));
+    end else if (delivered[1] < delivered[0]) begin
+      board.error($sformatf("result of stop %0d bank %0d reached agent_out %0d cycles ahead of an earlier one of its bank",
+                            home, bank, delivered[0] - delivered[1]));
+    end else if (env.watched_bounces != 0) begin
+      board.error($sformatf("result of stop %0d bank %0d passed on %0d times with room and no earlier flit of its bank on the ring",
+                            home, bank, env.watched_bounces));
+    end
+    env.watched = 0;
+    wait_quiet(4000);
+  endtask
+
   // the order of each bank's flits at agent_out against the flits of other banks
   task automatic run_bank_order();
     copy_stall(25, 1);
     copy_stall(50, 1);
     fresh_ring();
     remote_reads();
+    result_behind_take();
   endtask
 
   // released record at PUT entry 0
