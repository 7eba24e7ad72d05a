The fourth testbench change: a record released from staging at PUT entry 0 ahead of the backpressure run, and rows written behind a draining row in bank 3 in the full_sets run.

diff --git a/tb/skua_rs_tb.sv b/tb/skua_rs_tb.sv
index 5599b2b..2b7af08 100644
--- a/tb/skua_rs_tb.sv
+++ b/tb/skua_rs_tb.sv
@@ -806,6 +806,7 @@ module skua_rs_tb;
     run_two_records();
     run_record_order();
     run_put_burst();
+    run_rows_behind_drain();
     run_full_set_rate();
     run_record_staging();
   endtask
@@ -1055,6 +1056,79 @@ module skua_rs_tb;
     model.write_disable(bank, 8'h0);
   endtask
 
+  // rows behind a drain
+  // with records in PUT entries 1 to k of bank 3, three misses taken in two cycles write their
+  // rows to entries 0, k + 1 and k + 2, and a fourth read is taken seven cycles after the first.
+  // Entry 0 drains while k + 1 is copied to the drain buffer, and the fourth read keeps the
+  // buffer from draining in the next cycle, so the row in k + 2 waits behind both. Every line
+  // must be found by a later read.
+  localparam int DRAIN_ROUNDS = 7;
+
+  task automatic run_rows_behind_drain();
+    int bank;
+    int holder;
+    int evictor;
+    int distances [4] = '{-1, 1, -2, 2};
+    int starts [4] = '{1, 1, 0, 6};
+    int offsets [4] = '{0, 0, 1, 7};
+    int order [4] = '{2, 0, 1, 3};
+    line_t lines [DRAIN_ROUNDS][4];
+    bank = 3;
+    holder = stop_at(2);
+    evictor = stop_at(-2);
+    reg_write_word(bank_register(bank, BANK_WAY_DISABLE), 32'hfe);
+    model.write_disable(bank, 8'hfe);
+    env.hold_stop_acks[holder] = 1;
+    for (int r = 0; r < DRAIN_ROUNDS; r++) begin
+      line_t held_line;
+      line_t evicting_line;
+      longint start;
+      held_line = make_line(25'h1e4000 + 25'(r), 150 + r, bank, OWN);
+      evicting_line = make_line(25'h1e5000 + 25'(r), 150 + r, bank, OWN);
+      env.send_now(holder, env.new_request(holder, OP_READ_SHARED, held_line, 1), 0);
+      await_request(holder, held_line);
+      env.send_now(evictor, env.new_request(evictor, OP_READ_SHARED, evicting_line, 1), 0);
+      await_request(evictor, evicting_line);
+
+      // a requester n stops away fills a slot 2n cycles from the ingress
+      for (int i = 0; i < 4; i++) begin
+        lines[r][i] = make_line(25'h1e6000 + 25'(r * 4 + i), 170 + r * 4 + i, bank, OWN);
+        env.timed_lines.push_back(lines[r][i]);
+        env.timed_edges.push_back(0);
+      end
+      start = env.edge_count;
+      foreach (order[i]) begin
+        int sender;
+        sender = stop_at(distances[order[i]]);
+        while (env.edge_count < start + starts[order[i]]) ring_cycles(1);
+        env.send_now(sender, env.new_request(sender, OP_READ_SHARED, lines[r][order[i]], 1), 0);
+      end
+      for (int i = 0; i < 4; i++) await_request(stop_at(distances[i]), lines[r][i]);
+      for (int i = 1; i < 4; i++) begin
+        expect_coverage(env.timed_edges[0] > 0 && env.timed_edges[i] == env.timed_edges[0] + offsets[i],
+                        $sformatf("read %0d behind the drain taken %0d cycles after the first", i, offsets[i]));
+      end
+      env.timed_lines.delete();
+      env.timed_edges.delete();
+    end
+    expect_coverage(model.records_in_use(bank) == DRAIN_ROUNDS,
+                    $sformatf("%0d records below the rows of the last round", DRAIN_ROUNDS));
+    env.hold_stop_acks[holder] = 0;
+    env.release_acks();
+    wait_quiet(4000);
+
+    // each read snoops the stop that allocated its line
+    for (int r = 0; r < DRAIN_ROUNDS; r++) begin
+      for (int i = 0; i < 4; i++) begin
+        env.send_now(stop_at(5 + i), env.new_request(stop_at(5 + i), OP_READ_UNIQUE, lines[r][i], 1), 0);
+      end
+    end
+    wait_quiet(4000);
+    expect_put_usage(bank, "after the rows behind a drain");
+    reg_write_word(bank_register(bank, BANK_WAY_DISABLE), 32'h0);
+    model.write_disable(bank, 8'h0);
+  endtask
+
   // full sets at a rate the ring can carry: one lookup in four allocates into a full set whose
   // victim has one sharer, and one slot in five reaches the stop without a request
   task automatic run_full_set_rate();
@@ -2066,6 +2140,75 @@ module skua_rs_tb;
     copy_ring_load();
   endtask
 
+  // released record at PUT entry 0
+  // ways 1 to 7 of bank 0 are disabled, and set 70 keeps a line of the agent in way 0 and a line
+  // of another stop in way 1. With the agent in reset and its queues full, a miss in set 71 writes
+  // its row to entry 0, a read of the way 1 line four cycles later writes the row of set 70 to
+  // entry 1, and an allocation right behind it evicts the agent's line. The allocation merges into
+  // that row, and its record takes entry 0, which the miss row has left by then. Three snoops of
+  // set 72 then block the local port, so the record leaves the staging register and keeps its
+  // BACK_INV in entry 0 until the agent leaves reset.
+  task automatic run_released_record();
+    int bank;
+    int owed;
+    int requesters [6];
+    int offsets [6] = '{0, 4, 5, 6, 7, 8};
+    bit [3:0] opcodes [6];
+    line_t kept;
+    line_t other;
+    longint start;
+    bank = 0;
+    kept = make_line(25'h1f9000, 70, bank, OWN);
+    other = make_line(25'h1f9001, 70, bank, OWN);
+    agent.request(OP_READ_SHARED, kept);
+    wait_quiet(2000);
+    env.send_now(stop_at(6), env.new_request(stop_at(6), OP_READ_SHARED, other, 1), 0);
+    for (int i = 0; i < 3; i++) agent.request(OP_READ_SHARED, make_line(25'h1f9100 + 25'(i), 72, bank, OWN));
+    wait_quiet(4000);
+    reg_write_word(bank_register(bank, BANK_WAY_DISABLE), 32'hfe);
+    model.write_disable(bank, 8'hfe);
+
+    #0.21;
+    rst_agent_n = 0;
+    for (int i = 0; i < 80; i++) begin
+      env.send_now(stop_at(1), make_flit(32'h1 << OWN, 4'hE, stop_at(1), 0, 8'(i), make_line(25'(i), i, 0, stop_at(1)),
+                                         22'(i)), 0);
+    end
+    ring_cycles(150);
+
+    // a requester n stops upstream fills a slot 2n cycles from the ingress
+    env.timed_lines.push_back(make_line(25'h1f9200, 71, bank, OWN));
+    env.timed_lines.push_back(other);
+    env.timed_lines.push_back(make_line(25'h1f9300, 70, bank, OWN));
+    for (int i = 0; i < 3; i++) env.timed_lines.push_back(make_line(25'h1f9100 + 25'(i), 72, bank, OWN));
+    for (int i = 0; i < 6; i++) begin
+      requesters[i] = stop_at(i - 7);
+      opcodes[i] = i < 3 ? OP_READ_SHARED : OP_READ_UNIQUE;
+      env.timed_edges.push_back(0);
+    end
+    start = env.edge_count;
+    for (int i = 0; i < 6; i++) begin
+      while (env.edge_count < start + offsets[i] + 2 * i) ring_cycles(1);
+      env.send_now(requesters[i], env.new_request(requesters[i], opcodes[i], env.timed_lines[i], 1), 0);
+    end
+    ring_cycles(200);
+    for (int i = 1; i < 6; i++) begin
+      expect_coverage(env.timed_edges[0] > 0 && env.timed_edges[i] == env.timed_edges[0] + offsets[i],
+                      $sformatf("request %0d of the released record case taken %0d cycles after the first", i,
+                                offsets[i]));
+    end
+    env.timed_lines.delete();
+    env.timed_edges.delete();
+    owed = 0;
+    foreach (model.records[bank][i]) if (model.records[bank][i].sharers[OWN]) owed++;
+    expect_coverage(owed == 1, "released record owing its BACK_INV to the agent in reset");
+
+    rst_agent_n = 1;
+    wait_quiet(8000);
+    reg_write_word(bank_register(bank, BANK_WAY_DISABLE), 32'h0);
+    model.write_disable(bank, 8'h0);
+  endtask
+
   // record behind a blocked local port
   // the agent shares all of set 40 and three lines of set 41 in bank 1, other stops fill sets
   // 42 to 44. With the agent in reset and its queues full, an allocation into set 40 makes a
@@ -2476,6 +2619,7 @@ module skua_rs_tb;
       end
       "local": run_local();
       "backpressure": begin
+        run_released_record();
         run_record_blocked();
         run_own_request_blocked();
         run_backpressure();
@@ -2484,6 +2628,8 @@ module skua_rs_tb;
       "starvation": run_starvation();
       "copy_recovery": run_copy_recovery();
       "record_blocked": run_record_blocked();
+      "released_record": run_released_record();
+      "rows_behind_drain": run_rows_behind_drain();
       "own_request_blocked": run_own_request_blocked();
       default: board.error($sformatf("unknown test %s", test_name));
     endcase
