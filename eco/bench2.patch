The ECO's second testbench change: the copy_recovery case ahead of the burst run and the record_blocked and own_request_blocked cases ahead of the backpressure run, with the neighbours' copies and passing flits, delayed acknowledgements and the take times of chosen lines in the ring environment.

diff --git a/tb/ring_environment.sv b/tb/ring_environment.sv
index 6dd43b7..959db52 100644
--- a/tb/ring_environment.sv
+++ b/tb/ring_environment.sv
@@ -91,6 +91,24 @@ class ring_environment;
   flit_t watched;
   int watched_bounces;
 
+  // flits for the agent under test alone that no bank sends. The upstream neighbour of a bus puts
+  // one into a share of the slots that reach it empty, and every other stop sends them at a rate
+  // per 1,000 cycles.
+  int neighbour_copy_percent [2];
+  int neighbour_copies_sent [2];
+  int agent_copy_per_mille;
+  int agent_copies_sent;
+
+  // every free clockwise slot filled by the neighbour, for the stop after the stop under test
+  bit passing_stream_on;
+
+  // BINV_ACK delay, when set
+  int ack_delay;
+
+  // first take of chosen lines by the stop under test
+  line_t timed_lines [$];
+  longint timed_edges [$];
+
   // copies a stop has passed on, which come back to it in the same order
   flit_t refused [STOPS][2][$];
 
@@ -295,6 +313,8 @@ class ring_environment;
       end else if (hold_acks || hold_stop_acks[stop]) begin
         held_ack_stops.push_back(stop);
         held_acks.push_back(f);
+      end else if (ack_delay > 0) begin
+        send_later(stop, f, ack_delay);
       end else begin
         send_now(stop, f, 1);
       end
@@ -709,6 +729,45 @@ class ring_environment;
     return 1;
   endfunction
 
+  function bit neighbour_copy(int stop, int direction, output flit_t f);
+    int upstream;
+    if (neighbour_copy_percent[direction] == 0) return 0;
+    upstream = (direction == DIR_CW) ? (own + STOPS - 1) % STOPS : (own + 1) % STOPS;
+    if (stop != upstream || !rng.chance(neighbour_copy_percent[direction])) return 0;
+    serial++;
+    neighbour_copies_sent[direction]++;
+    f = make_flit(32'h1 << own, OP_SNOOP_ACK, stop, 0, 8'(serial),
+                  make_line(25'(serial), serial % SETS, serial % BANKS, stop), 22'(serial));
+    return 1;
+  endfunction
+
+  function bit passing_flit(int stop, int direction, output flit_t f);
+    if (!passing_stream_on || direction != DIR_CW || stop != (own + STOPS - 1) % STOPS) return 0;
+    serial++;
+    f = make_flit(32'h1 << ((own + 1) % STOPS), 4'h6, stop, 0, 8'(serial), 40'(serial), 22'(serial));
+    return 1;
+  endfunction
+
+  // opcode 0xE for the agent under test
+  function void agent_copies();
+    for (int s = 0; s < STOPS; s++) begin
+      if (s != own && rng.below(1000) < agent_copy_per_mille) begin
+        serial++;
+        agent_copies_sent++;
+        outq[s][direction_to(s, own)].push_back(make_flit(32'h1 << own, 4'hE, s, 0, 8'(serial),
+                                                          make_line(25'(serial), serial % SETS, serial % BANKS, s),
+                                                          22'(serial)));
+      end
+    end
+  endfunction
+
+  function int flits_waiting();
+    int count;
+    count = 0;
+    for (int s = 0; s < STOPS; s++) count += outq[s][0].size() + outq[s][1].size();
+    return count;
+  endfunction
+
   // with offer_period set, offer_slots slots of every offer_period may bring the stop under test a
   // home request and the rest reach it empty. Each offered slot belongs to one sender distance and
   // is left to the stops nearer the home when its owner does not fill it, so that no stop starves.
@@ -735,6 +794,8 @@ class ring_environment;
     if (full_sets_on && full_sets_request(stop, direction, f)) return 1;
     if (starve_on && starve_request(stop, direction, f)) return 1;
     if (stream_copy(stop, direction, f)) return 1;
+    if (neighbour_copy(stop, direction, f)) return 1;
+    if (passing_flit(stop, direction, f)) return 1;
     return 0;
   endfunction
 
@@ -954,6 +1015,7 @@ class ring_environment;
           $display("trace %0d taken %s", edge_count - 2, flit_text(taken[i]));
           model.show_set(trace_bank, trace_set);
         end
+        foreach (timed_lines[k]) if (line_of(taken[i]) == timed_lines[k] && timed_edges[k] == 0) timed_edges[k] = edge_count - 2;
         model.lookup(taken[i], 0, messages);
         foreach (messages[m]) board.expect_message(messages[m], edge_count - 2);
       end
@@ -990,6 +1052,7 @@ class ring_environment;
       if (burst_per_mille > 0) begin
         for (int s = 0; s < STOPS; s++) if (s != own && rng.below(1000) < burst_per_mille) burst_request(s);
       end
+      if (agent_copy_per_mille > 0) agent_copies();
       for (int d = 0; d < 2; d++) begin
         for (int p = POSITIONS - 1; p > 0; p--) begin
           slot_t moved;
diff --git a/tb/skua_rs_tb.sv b/tb/skua_rs_tb.sv
index 9a46cca..d72c597 100644
--- a/tb/skua_rs_tb.sv
+++ b/tb/skua_rs_tb.sv
@@ -1947,6 +1947,320 @@ module skua_rs_tb;
     put_rows_while_blocked();
   endtask
 
+  // copies after a stall of agent_out
+  localparam int STALL_AGENT_CYCLES = 300;
+  localparam int COPY_WINDOW = 2000;
+
+  // copies from the clockwise neighbour in a share of the slots, agent_out_ready low once for 300
+  // agent cycles. The backlog of the stall drains in a few hundred cycles, so from 1,000 cycles
+  // after it every copy must be taken on arrival again.
+  task automatic copy_stall(int percent);
+    int copies;
+    int bounces;
+    int sent;
+    int taken_before;
+    int passed_before;
+    int sent_before;
+    int taken_after;
+    int passed_after;
+    int sent_after;
+    int cycles;
+    env.neighbour_copy_percent[DIR_CW] = percent;
+    ring_cycles(1000);
+
+    copies = board.copies;
+    bounces = board.bounces;
+    sent = env.neighbour_copies_sent[DIR_CW];
+    ring_cycles(COPY_WINDOW);
+    taken_before = board.copies - copies;
+    passed_before = board.bounces - bounces;
+    sent_before = env.neighbour_copies_sent[DIR_CW] - sent;
+
+    // stall
+    agent.stall_left = STALL_AGENT_CYCLES;
+    cycles = 0;
+    while (agent.stall_left > 0 && cycles < 1000) begin
+      ring_cycles(1);
+      cycles++;
+    end
+    ring_cycles(1000);
+
+    copies = board.copies;
+    bounces = board.bounces;
+    sent = env.neighbour_copies_sent[DIR_CW];
+    ring_cycles(COPY_WINDOW);
+    taken_after = board.copies - copies;
+    passed_after = board.bounces - bounces;
+    sent_after = env.neighbour_copies_sent[DIR_CW] - sent;
+    env.neighbour_copy_percent[DIR_CW] = 0;
+    wait_quiet(4000);
+
+    if (verbose) $display("copy stall %0d%%: 2,000 cycles before the stall %0d sent, %0d taken, %0d passed on; 2,000 cycles from 1,000 after it %0d sent, %0d taken, %0d passed on",
+                          percent, sent_before, taken_before, passed_before, sent_after, taken_after, passed_after);
+    expect_coverage(agent.out_stall_cycles > 0, "agent_out held off with copies waiting");
+    if (passed_before != 0 || passed_after != 0) begin
+      board.error($sformatf("copies in %0d%% of the clockwise slots passed on with the staging buffer free: %0d in 2,000 cycles before a stall of %0d agent cycles, %0d in 2,000 cycles from 1,000 after it (%0d taken, %0d sent)",
+                            percent, passed_before, STALL_AGENT_CYCLES, passed_after, taken_after, sent_after));
+    end
+  endtask
+
+  // every other stop sends flits with opcode 0xE for the agent at 16 per 1,000 cycles, about a
+  // quarter of the slots of each bus, beside the requests of the burst run
+  task automatic copy_ring_load();
+    int sent;
+    int copies;
+    int bounces;
+    int requested;
+    int finished;
+    int waiting;
+    int full;
+    int checked;
+    env.burst_sets = '{150, 151};
+    env.burst_tags = 12;
+    env.retry_delay = 8;
+    env.retry_spread = 73;
+    agent.local_percent = 2;
+    agent.local_limit = 4;
+    agent.remote_percent = 1;
+    env.burst_per_mille = 6;
+    env.agent_copy_per_mille = 16;
+    ring_cycles(3000);
+
+    sent = env.agent_copies_sent;
+    copies = board.copies;
+    bounces = board.bounces;
+    requested = env.burst_sent;
+    finished = env.requests_finished;
+    checked = board.order_checked;
+    ring_cycles(COPY_WINDOW);
+    checked = board.order_checked - checked;
+    sent = env.agent_copies_sent - sent;
+    copies = board.copies - copies;
+    bounces = board.bounces - bounces;
+    requested = env.burst_sent - requested;
+    finished = env.requests_finished - finished;
+    waiting = env.flits_waiting();
+    full = env.slots_full();
+    env.burst_per_mille = 0;
+    env.agent_copy_per_mille = 0;
+    traffic_off();
+    wait_quiet(8000);
+
+    if (verbose) $display("copy load: in 2,000 cycles %0d flits sent for the agent, %0d copies taken, %0d passed on, %0d of %0d requests finished, %0d bank flits checked in order; %0d flits waiting at other stops, %0d of %0d slots full",
+                          sent, copies, bounces, finished, requested, checked, waiting, full, 2 * env.POSITIONS);
+    expect_coverage(checked >= 10, "bank flits for the agent checked in order among the copies");
+    if (copies * 10 < sent * 9) begin
+      board.error($sformatf("stop took %0d copies in 2,000 cycles while the other stops sent %0d flits for its agent, %0d passed on",
+                            copies, sent, bounces));
+    end
+    if (finished * 4 < requested * 3) begin
+      board.error($sformatf("home fell behind with copies for the agent on the ring: %0d requests finished in 2,000 cycles, %0d sent",
+                            finished, requested));
+    end
+  endtask
+
+  task automatic run_copy_recovery();
+    copy_stall(25);
+    copy_stall(50);
+    fresh_ring();
+    copy_ring_load();
+  endtask
+
+  // record behind a blocked local port
+  // the agent shares all of set 40 and three lines of set 41 in bank 1, other stops fill sets
+  // 42 to 44. With the agent in reset and its queues full, an allocation into set 40 makes a
+  // record that owes its BACK_INV to the own stop alone, and three snoops of set 41 right behind
+  // it take every local credit. The 25 allocations into sets 42 to 44 that follow send nothing
+  // to the own stop.
+  task automatic run_record_blocked();
+    int bank;
+    int owed;
+    int granted;
+    int retries;
+    int back_invalidations;
+    longint start;
+    line_t upgraded [3];
+    line_t lines [25];
+    int readers [25];
+    int requesters [4];
+    bank = 1;
+    for (int w = 0; w < WAYS; w++) agent.request(OP_READ_SHARED, make_line(25'h1f7000 + 25'(w), 40, bank, OWN));
+    for (int i = 0; i < 3; i++) begin
+      upgraded[i] = make_line(25'h1f7100 + 25'(i), 41, bank, OWN);
+      agent.request(OP_READ_SHARED, upgraded[i]);
+    end
+    for (int i = 0; i < 3 * WAYS; i++) begin
+      env.send_now(stop_at(2 + i % 28), env.new_request(stop_at(2 + i % 28), OP_READ_SHARED,
+                                                        make_line(25'h1f7200 + 25'(i), 42 + i / WAYS, bank, OWN), 1), 0);
+    end
+    wait_quiet(4000);
+
+    #0.21;
+    rst_agent_n = 0;
+    for (int i = 0; i < 80; i++) begin
+      env.send_now(stop_at(1), make_flit(32'h1 << OWN, 4'hE, stop_at(1), 0, 8'(i), make_line(25'(i), i, 0, stop_at(1)),
+                                         22'(i)), 0);
+    end
+    ring_cycles(150);
+
+    // a requester n stops upstream fills a slot 2n cycles from the ingress, so starts 3 cycles
+    // apart bring the four requests in on consecutive cycles
+    env.timed_lines.push_back(make_line(25'h1f7300, 40, bank, OWN));
+    for (int i = 0; i < 4; i++) begin
+      requesters[i] = stop_at(i - 4);
+      if (i > 0) env.timed_lines.push_back(upgraded[i - 1]);
+      env.timed_edges.push_back(0);
+    end
+    for (int i = 0; i < 4; i++) begin
+      if (i > 0) ring_cycles(3);
+      env.send_now(requesters[i], env.new_request(requesters[i], i == 0 ? OP_READ_SHARED : OP_READ_UNIQUE,
+                                                  env.timed_lines[i], 1), 0);
+    end
+    ring_cycles(200);
+    if (verbose) $display("record blocked: allocation and snoops taken at cycles %0d %0d %0d %0d", env.timed_edges[0],
+                          env.timed_edges[1], env.timed_edges[2], env.timed_edges[3]);
+    expect_coverage(env.timed_edges[0] > 0 && env.timed_edges[1] == env.timed_edges[0] + 1
+                    && env.timed_edges[2] == env.timed_edges[0] + 2 && env.timed_edges[3] == env.timed_edges[0] + 3,
+                    "allocation into the agent's set and three snoops of the agent taken on consecutive cycles");
+    env.timed_lines.delete();
+    env.timed_edges.delete();
+
+    // allocations of other stops
+    env.retry_delay = 40;
+    env.retry_spread = 1;
+    env.ack_delay = 10;
+    retries = model.retries[bank];
+    back_invalidations = env.back_inv_received;
+    start = env.edge_count;
+    for (int i = 0; i < 25; i++) begin
+      readers[i] = stop_at(-1 - i % 15);
+      lines[i] = make_line(25'h1f7400 + 25'(i), 42 + i % 3, bank, OWN);
+      env.send_now(readers[i], env.new_request(readers[i], OP_READ_SHARED, lines[i], 1), 0);
+      ring_cycles(4);
+    end
+    while (env.edge_count - start < 2000) ring_cycles(1);
+
+    granted = 0;
+    foreach (lines[i]) if (!env.busy_line(readers[i], lines[i])) granted++;
+    retries = model.retries[bank] - retries;
+    back_invalidations = env.back_inv_received - back_invalidations;
+    owed = 0;
+    foreach (model.records[bank][i]) if (model.records[bank][i].sharers[OWN]) owed++;
+    if (verbose) $display("record blocked: in 2,000 cycles of the agent reset %0d of 25 allocations granted, %0d bank retries, %0d BACK_INVs at other stops, %0d records open, %0d of them owing the own stop",
+                          granted, retries, back_invalidations, model.records_in_use(bank), owed);
+    expect_coverage(owed == 1, "record owing its BACK_INV to the agent in reset");
+    if (granted < 25 || back_invalidations < 25) begin
+      board.error($sformatf("allocations that send nothing to the own stop waited behind a record owing the blocked local port: %0d of 25 granted and %0d of their BACK_INVs sent in 2,000 cycles, %0d bank retries",
+                            granted, back_invalidations, retries));
+    end
+
+    rst_agent_n = 1;
+    env.ack_delay = 0;
+    env.retry_delay = 8;
+    env.retry_spread = 24;
+    wait_quiet(8000);
+  endtask
+
+  // own request behind a blocked local port
+  // the agent shares three lines of set 50 in bank 2. While every clockwise slot carries a
+  // passing flit, it sends 40 flits and then a READ_SHARED of the bank, which wait in its queue.
+  // The agent is then held, its queues fill and three snoops of set 50 block the local port.
+  // Once the bus frees, the READ_SHARED reaches the bank ahead of 20 reads of other stops that
+  // need nothing of the local port.
+  task automatic own_request_blocked(bit by_reset, int base);
+    int bank;
+    int granted;
+    int retries;
+    int cycles;
+    longint held_at;
+    longint start;
+    string how;
+    string own_state;
+    line_t upgraded [3];
+    line_t own_line;
+    line_t lines [20];
+    int readers [20];
+    how = by_reset ? "agent reset" : "agent_out_ready low";
+    bank = 2;
+    for (int i = 0; i < 3; i++) begin
+      upgraded[i] = make_line(25'h1f8000 + 25'(base + i), 50, bank, OWN);
+      agent.request(OP_READ_SHARED, upgraded[i]);
+    end
+    wait_quiet(4000);
+
+    env.passing_stream_on = 1;
+    ring_cycles(100);
+    for (int i = 0; i < 40; i++) begin
+      agent.outq.push_back(make_flit(32'h1 << stop_at(3), 4'h6, OWN, 0, 8'(i), 40'(base + i), 22'(i)));
+    end
+    own_line = make_line(25'h1f8100 + 25'(base), 60, bank, OWN);
+    agent.request(OP_READ_SHARED, own_line);
+    cycles = 0;
+    while ((agent.outq.size() > 0 || agent.offering) && cycles < 500) begin
+      ring_cycles(1);
+      cycles++;
+    end
+
+    // hold the agent
+    held_at = env.edge_count;
+    if (by_reset) begin
+      #0.21;
+      rst_agent_n = 0;
+    end else begin
+      agent.hold_ready_low = 1;
+    end
+    for (int i = 0; i < 80; i++) begin
+      env.send_now(stop_at(1), make_flit(32'h1 << OWN, 4'hE, stop_at(1), 0, 8'(i),
+                                         make_line(25'(base + i), i, 0, stop_at(1)), 22'(i)), 0);
+    end
+    ring_cycles(100);
+    for (int i = 0; i < 3; i++) env.send_now(stop_at(5 + i), env.new_request(stop_at(5 + i), OP_READ_UNIQUE, upgraded[i], 1), 0);
+    while (env.edge_count - held_at < 300) ring_cycles(1);
+
+    env.passing_stream_on = 0;
+    cycles = 0;
+    while (board.agent_ring.size() > 0 && cycles < 1000) begin
+      ring_cycles(1);
+      cycles++;
+    end
+    ring_cycles(20);
+    expect_coverage(board.agent_ring.size() == 0, $sformatf("agent flits ahead of the READ_SHARED left during the %s", how));
+
+    // reads of other stops
+    retries = env.retried_total;
+    start = env.edge_count;
+    for (int i = 0; i < 20; i++) begin
+      readers[i] = stop_at(-1 - i % 15);
+      lines[i] = make_line(25'h1f8200 + 25'(base + i), 100 + i, bank, OWN);
+      env.send_now(readers[i], env.new_request(readers[i], OP_READ_SHARED, lines[i], 1), 0);
+      ring_cycles(4);
+    end
+    while (env.edge_count - start < 2000) ring_cycles(1);
+
+    granted = 0;
+    foreach (lines[i]) if (!env.busy_line(readers[i], lines[i])) granted++;
+    retries = env.retried_total - retries;
+    if (agent.outstanding.exists(own_line)) own_state = "waiting";
+    else own_state = "answered";
+    if (verbose) $display("own request blocked (%s): %0d of 20 reads of other stops granted in 2,000 cycles, %0d dispatch retries, own READ_SHARED %s",
+                          how, granted, retries, own_state);
+    if (granted < 20) begin
+      board.error($sformatf("reads of other stops that need nothing of the local port waited behind the own stop's request during the %s: %0d of 20 granted in 2,000 cycles, %0d dispatch retries",
+                            how, granted, retries));
+    end
+
+    if (by_reset) rst_agent_n = 1;
+    else agent.hold_ready_low = 0;
+    wait_quiet(8000);
+    expect_coverage(!agent.outstanding.exists(own_line), $sformatf("own READ_SHARED answered after the %s", how));
+  endtask
+
+  task automatic run_own_request_blocked();
+    own_request_blocked(1, 0);
+    fresh_ring();
+    own_request_blocked(0, 100);
+  endtask
+
   // registers
   task automatic scripted(int stop, bit [3:0] opcode, line_t line);
     env.issue(stop, opcode, line);
@@ -2155,11 +2469,21 @@ module skua_rs_tb;
       "reset_reg": run_reset_reg();
       "flood": run_flood();
       "full_sets": run_full_sets();
-      "burst": run_burst();
+      "burst": begin
+        run_copy_recovery();
+        run_burst();
+      end
       "local": run_local();
-      "backpressure": run_backpressure();
+      "backpressure": begin
+        run_record_blocked();
+        run_own_request_blocked();
+        run_backpressure();
+      end
       "registers": run_registers();
       "starvation": run_starvation();
+      "copy_recovery": run_copy_recovery();
+      "record_blocked": run_record_blocked();
+      "own_request_blocked": run_own_request_blocked();
       default: board.error($sformatf("unknown test %s", test_name));
     endcase
     traffic_off();
