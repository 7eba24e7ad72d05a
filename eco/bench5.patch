The fifth testbench change: eight own requests behind a blocked local port in the backpressure run, more rounds for the counter carry of the registers run, and a bank_order run with results of the banks of other homes after an agent stall and the agent's reads of other homes.

diff --git a/tb/core_agent.sv b/tb/core_agent.sv
--- a/tb/core_agent.sv
+++ b/tb/core_agent.sv
@@ -237,6 +237,12 @@
   int target_direction;
   int hot_sets;
   int hot_tags;
+  int resend_min;
+  int resend_spread;
+
+  // a fixed set of lines of other homes, one of them requested with remote_line_percent a cycle
+  line_t remote_lines [$];
+  int remote_line_percent;
 
   // measurements
   int sent;
@@ -247,6 +253,7 @@
   int discards_sent;
   int in_stall_cycles;
   int out_stall_cycles;
+  int grants;
   longint first_offer;
 
   function new(int own_stop, stop_scoreboard scoreboard, directory_model directory, tb_random random);
@@ -258,6 +265,8 @@
     queue_target = 2;
     local_limit = 4;
     target_direction = -1;
+    resend_min = 4;
+    resend_spread = 16;
     serial = 1;
     edge_count = 0;
     protocol = new(own_stop, scoreboard);
@@ -294,10 +303,40 @@
     outq.push_back(make_flit(32'h1 << home_of(line), opcode, own, entry.core, entry.txn, line, 0));
   endfunction
 
+  // a READ_SHARED sent long ago, whose grant f is on its way
+  function void await_grant(flit_t f);
+    request_t entry;
+    line_t line;
+    line = line_of(f);
+    if (outstanding.exists(line)) begin
+      board.error($sformatf("agent awaits a grant of %010h with its %s still outstanding", line,
+                            opcode_name(outstanding[line].opcode)));
+    end
+    entry.opcode = OP_READ_SHARED;
+    entry.txn = txn_of(f);
+    entry.core = core_of(f);
+    entry.tracked = 0;
+    entry.issued = edge_count;
+    outstanding[line] = entry;
+    protocol.request_sent(make_flit(32'h1 << home_of(line), OP_READ_SHARED, own, entry.core, entry.txn, line, 0));
+  endfunction
+
   function void traffic();
     int to;
     bit [3:0] opcode;
     if (outq.size() >= queue_target) return;
+    if (remote_lines.size() > 0 && rng.below(100) < remote_line_percent) begin
+      line_t line;
+      line = remote_lines[rng.below(remote_lines.size())];
+      if (!outstanding.exists(line)) begin
+        case (protocol.holds(line))
+          0: opcode = rng.chance(50) ? OP_READ_SHARED : OP_READ_UNIQUE;
+          1: opcode = rng.chance(50) ? OP_READ_UNIQUE : OP_EVICT;
+          default: opcode = OP_EVICT;
+        endcase
+        request(opcode, line);
+      end
+    end
     if (rng.below(100) < remote_percent) begin
       line_t line;
       do to = rng.below(STOPS); while (to == own);
@@ -366,9 +405,10 @@
         board.error($sformatf("agent got a result for another transaction (txn %02h): %s", entry.txn, flit_text(f)));
         return;
       end
+      if (opcode == OP_RESULT_SHARED || opcode == OP_RESULT_UNIQUE) grants++;
       if (opcode == OP_RETRY) begin
         delayed_t later;
-        later.due = edge_count + 4 + rng.below(16);
+        later.due = edge_count + resend_min + rng.below(resend_spread);
         later.stop = own;
         later.direction = -1;
         later.flit = make_flit(32'h1 << home_of(line), entry.opcode, own, entry.core, entry.txn, line, 0);
diff --git a/tb/ring_environment.sv b/tb/ring_environment.sv
--- a/tb/ring_environment.sv
+++ b/tb/ring_environment.sv
@@ -1,6 +1,7 @@
 import skua_tb_pkg::*;
 
 typedef class coherent_stop;
+typedef class core_agent;
 
 // the other 31 stops of both buses, as seen from the stop under test
 class ring_environment;
@@ -99,12 +100,28 @@
   int agent_copy_per_mille;
   int agent_copies_sent;
 
+  // with neighbour_results set, the neighbour's flits are grants of the agent's reads of a stream
+  // of lines whose home and bank move on with every line. The agent is told of each read as its
+  // grant enters the ring.
+  bit neighbour_results;
+  int result_line;
+  core_agent own_agent;
+
   // every free clockwise slot filled by the neighbour, for the stop after the stop under test
   bit passing_stream_on;
 
   // BINV_ACK delay, when set
   int ack_delay;
 
+  // the other homes' answers to the agent under test, numbered per bank when home_numbers is set
+  int home_answer_min;
+  int home_answer_spread;
+  int home_retry_percent;
+  int home_back_inv_percent;
+  bit home_numbers;
+  bit [9:0] home_number [STOPS][BANKS];
+  longint home_due [STOPS][BANKS];
+
   // first take of chosen lines by the stop under test
   line_t timed_lines [$];
   longint timed_edges [$];
@@ -168,6 +185,10 @@
     workload_sets = SETS;
     retry_delay = 8;
     retry_spread = 24;
+    home_answer_min = 4;
+    home_answer_spread = 20;
+    home_retry_percent = 10;
+    home_back_inv_percent = 15;
     trace_bank = -1;
     if (!$value$plusargs("trace_bank=%d", trace_bank)) trace_bank = -1;
     if (!$value$plusargs("trace_set=%d", trace_set)) trace_set = -1;
@@ -197,10 +218,15 @@
       hold_stop_acks[s] = 0;
       refused[s][0].delete();
       refused[s][1].delete();
-      for (int b = 0; b < BANKS; b++) held[s][b].delete();
+      for (int b = 0; b < BANKS; b++) begin
+        held[s][b].delete();
+        home_number[s][b] = 0;
+        home_due[s][b] = 0;
+      end
       stops[s].reset();
     end
     bounce_left = 0;
+    result_line = 0;
     outstanding.delete();
     delayed.delete();
     held_acks.delete();
@@ -416,6 +442,8 @@
     bit [3:0] answer;
     bit [31:0] dest;
     bit [21:0] payload;
+    int bank;
+    int delay;
     opcode = opcode_of(f);
     if (opcode == OP_BINV_ACK) return;
     if (order_line != 0 && line_of(f) == order_line) begin
@@ -428,14 +456,22 @@
       default: answer = OP_RESULT_EVICT;
     endcase
     payload = (answer == OP_RESULT_EVICT) ? 22'd0 : {20'd0, (opcode == OP_READ_SHARED) ? 2'd1 : 2'd2};
-    if (rng.chance(10)) begin
+    if (rng.chance(home_retry_percent)) begin
       answer = OP_RETRY;
       payload = 22'(opcode) << 8;
     end
     dest = 32'h1 << src_of(f);
-    send_later(stop, make_flit(dest, answer, int'(src_of(f)), core_of(f), txn_of(f), line_of(f), payload),
-               4 + rng.below(20));
-    if (rng.chance(15)) begin
+    delay = home_answer_min + rng.below(home_answer_spread);
+    if (home_numbers) begin
+      // a bank sends its results in lookup order
+      bank = bank_of(line_of(f));
+      if (edge_count + delay <= home_due[stop][bank]) delay = int'(home_due[stop][bank] + 1 - edge_count);
+      home_due[stop][bank] = edge_count + delay;
+      payload[21:12] = home_number[stop][bank];
+      home_number[stop][bank]++;
+    end
+    send_later(stop, make_flit(dest, answer, int'(src_of(f)), core_of(f), txn_of(f), line_of(f), payload), delay);
+    if (rng.chance(home_back_inv_percent)) begin
       line_t victim_line;
       victim_line = make_line(25'(rng.next()), rng.below(SETS), rng.below(BANKS), stop);
       send_later(stop, make_flit(32'h1 << src_of(f), OP_BACK_INV, stop, 0, 0, victim_line, 0),
@@ -736,6 +772,16 @@
     if (stop != upstream || !rng.chance(neighbour_copy_percent[direction])) return 0;
     serial++;
     neighbour_copies_sent[direction]++;
+    if (neighbour_results) begin
+      line_t line;
+      line = make_line(25'h1c0000 + 25'(result_line), result_line % SETS, result_line % BANKS,
+                       (own + 1 + result_line % (STOPS - 1)) % STOPS);
+      f = make_flit(32'h1 << own, OP_RESULT_SHARED, own, 0, 8'(serial), line,
+                    {10'(result_line / (BANKS * (STOPS - 1))), 12'h1});
+      result_line++;
+      own_agent.await_grant(f);
+      return 1;
+    end
     f = make_flit(32'h1 << own, OP_SNOOP_ACK, stop, 0, 8'(serial),
                   make_line(25'(serial), serial % SETS, serial % BANKS, stop), 22'(serial));
     return 1;
@@ -854,7 +900,7 @@
       slot.valid = 1;
       slot.flit = f;
       if (home_bound(opcode_of(f))) stops[stop].request_sent(f);
-      if (dest_of(f)[own] && board.remote_bank_flit(f) && home_of(line_of(f)) == stop) board.remote_bank_sent(f);
+      if (dest_of(f)[own] && board.remote_bank_flit(f)) board.remote_bank_sent(f);
     end
     stop_wait[stop][direction] = 0;
     return slot;
diff --git a/tb/skua_rs_tb.sv b/tb/skua_rs_tb.sv
--- a/tb/skua_rs_tb.sv
+++ b/tb/skua_rs_tb.sv
@@ -319,6 +319,7 @@
     env.full_sets_on = 0;
     env.background_percent = 0;
     agent.remote_percent = 0;
+    agent.remote_line_percent = 0;
     agent.other_percent = 0;
     agent.discard_percent = 0;
     agent.local_percent = 0;
@@ -2027,8 +2028,10 @@
 
   // copies from the clockwise neighbour in a share of the slots, agent_out_ready low once for 300
   // agent cycles. The backlog of the stall drains in a few hundred cycles, so from 1,000 cycles
-  // after it every copy must be taken on arrival again.
-  task automatic copy_stall(int percent);
+  // after it every copy must be taken on arrival again. With results set the copies are grants
+  // from the 124 banks of the other homes in turn, so the order of a bank never holds a copy back,
+  // and at most one in ten may pass on in that window.
+  task automatic copy_stall(int percent, bit results);
     int copies;
     int bounces;
     int sent;
@@ -2039,6 +2042,10 @@
     int passed_after;
     int sent_after;
     int cycles;
+    int checked;
+    string name;
+    name = results ? "result" : "copy";
+    env.neighbour_results = results;
     env.neighbour_copy_percent[DIR_CW] = percent;
     ring_cycles(1000);
 
@@ -2062,17 +2069,27 @@
     copies = board.copies;
     bounces = board.bounces;
     sent = env.neighbour_copies_sent[DIR_CW];
+    checked = board.order_checked;
     ring_cycles(COPY_WINDOW);
     taken_after = board.copies - copies;
     passed_after = board.bounces - bounces;
     sent_after = env.neighbour_copies_sent[DIR_CW] - sent;
+    checked = board.order_checked - checked;
     env.neighbour_copy_percent[DIR_CW] = 0;
     wait_quiet(4000);
+    env.neighbour_results = 0;
 
-    if (verbose) $display("copy stall %0d%%: 2,000 cycles before the stall %0d sent, %0d taken, %0d passed on; 2,000 cycles from 1,000 after it %0d sent, %0d taken, %0d passed on",
-                          percent, sent_before, taken_before, passed_before, sent_after, taken_after, passed_after);
+    if (verbose) $display("%s stall %0d%%: 2,000 cycles before the stall %0d sent, %0d taken, %0d passed on; 2,000 cycles from 1,000 after it %0d sent, %0d taken, %0d passed on",
+                          name, percent, sent_before, taken_before, passed_before, sent_after, taken_after, passed_after);
     expect_coverage(agent.out_stall_cycles > 0, "agent_out held off with copies waiting");
-    if (passed_before != 0 || passed_after != 0) begin
+    if (results) begin
+      expect_coverage(checked * 10 >= sent_after * 9, "results checked in bank order at agent_out");
+      if (passed_after * 10 > sent_after) begin
+        board.error($sformatf("results of other banks in %0d%% of the clockwise slots kept passing on after a stall of %0d agent cycles: %0d of %0d passed on in 2,000 cycles from 1,000 after it (%0d taken), against %0d of %0d before it",
+                              percent, STALL_AGENT_CYCLES, passed_after, sent_after, taken_after, passed_before,
+                              sent_before));
+      end
+    end else if (passed_before != 0 || passed_after != 0) begin
       board.error($sformatf("copies in %0d%% of the clockwise slots passed on with the staging buffer free: %0d in 2,000 cycles before a stall of %0d agent cycles, %0d in 2,000 cycles from 1,000 after it (%0d taken, %0d sent)",
                             percent, passed_before, STALL_AGENT_CYCLES, passed_after, taken_after, sent_after));
     end
@@ -2133,13 +2150,95 @@
     end
   endtask
 
+  // the agent reads 600 lines of other homes as fast as its injection allows, and the homes'
+  // answers reach it from every bank of the ring while the other stops read lines of the home
+  // at 0.002 a cycle. The frozen RTL gives 716 grants in the window on seed 1, and the bound
+  // is 10% below that.
+  localparam int REMOTE_READ_LINES = 600;
+  localparam int REMOTE_READ_GRANTS = 645;
+
+  task automatic remote_reads();
+    int grants;
+    int copies;
+    int bounces;
+    int requested;
+    int finished;
+    int checked;
+    int full;
+    int outstanding;
+    for (int i = 0; i < REMOTE_READ_LINES; i++) begin
+      int home;
+      do home = rng.below(STOPS); while (home == OWN);
+      agent.remote_lines.push_back(make_line(25'h1d0000 + 25'(i), rng.below(SETS), rng.below(BANKS), home));
+    end
+    env.home_answer_min = 2;
+    env.home_answer_spread = 19;
+    env.home_retry_percent = 5;
+    env.home_back_inv_percent = 0;
+    env.home_numbers = 1;
+    agent.resend_min = 8;
+    agent.resend_spread = 73;
+    agent.queue_target = 2;
+    agent.remote_line_percent = 60;
+    env.burst_sets = '{150, 151};
+    env.burst_tags = 12;
+    env.retry_delay = 8;
+    env.retry_spread = 73;
+    env.burst_per_mille = 2;
+    ring_cycles(1000);
+
+    grants = agent.grants;
+    copies = board.copies;
+    bounces = board.bounces;
+    requested = env.burst_sent;
+    finished = env.requests_finished;
+    checked = board.order_checked;
+    ring_cycles(COPY_WINDOW);
+    grants = agent.grants - grants;
+    copies = board.copies - copies;
+    bounces = board.bounces - bounces;
+    requested = env.burst_sent - requested;
+    finished = env.requests_finished - finished;
+    checked = board.order_checked - checked;
+    full = env.slots_full();
+    outstanding = agent.outstanding.num();
+    env.burst_per_mille = 0;
+    traffic_off();
+    wait_quiet(8000);
+    agent.remote_lines.delete();
+    env.home_answer_min = 4;
+    env.home_answer_spread = 20;
+    env.home_retry_percent = 10;
+    env.home_back_inv_percent = 15;
+    env.home_numbers = 0;
+    agent.resend_min = 4;
+    agent.resend_spread = 16;
+
+    if (verbose) $display("remote reads: in 2,000 cycles %0d grants to the agent (bound %0d), %0d copies taken, %0d passed on, %0d bank flits checked in order, %0d of %0d requests of other stops finished; %0d of %0d slots full and %0d requests of the agent outstanding at the end",
+                          grants, REMOTE_READ_GRANTS, copies, bounces, checked, finished, requested, full,
+                          2 * env.POSITIONS, outstanding);
+    expect_coverage(checked >= 100, "grants of other homes checked in bank order at agent_out");
+    if (bounces * 10 > copies || grants < REMOTE_READ_GRANTS) begin
+      board.error($sformatf("agent reads of other homes slowed by copies passed on: %0d grants in 2,000 cycles (bound %0d), %0d copies taken and %0d passed on",
+                            grants, REMOTE_READ_GRANTS, copies, bounces));
+    end
+  endtask
+
   task automatic run_copy_recovery();
-    copy_stall(25);
-    copy_stall(50);
+    copy_stall(25, 0);
+    copy_stall(50, 0);
     fresh_ring();
     copy_ring_load();
   endtask
 
+  // the order of each bank's flits at agent_out against the flits of other banks
+  task automatic run_bank_order();
+    copy_stall(25, 1);
+    copy_stall(50, 1);
+    fresh_ring();
+    remote_reads();
+  endtask
+
   // released record at PUT entry 0
   // ways 1 to 7 of bank 0 are disabled, and set 70 keeps a line of the agent in way 0 and a line
   // of another stop in way 1. With the agent in reset and its queues full, a miss in set 71 writes
@@ -2304,23 +2403,24 @@
     wait_quiet(8000);
   endtask
 
-  // own request behind a blocked local port
+  // own requests behind a blocked local port
   // the agent shares three lines of set 50 in bank 2. While every clockwise slot carries a
-  // passing flit, it sends 40 flits and then a READ_SHARED of the bank, which wait in its queue.
-  // The agent is then held, its queues fill and three snoops of set 50 block the local port.
-  // Once the bus frees, the READ_SHARED reaches the bank ahead of 20 reads of other stops that
-  // need nothing of the local port.
-  task automatic own_request_blocked(bit by_reset, int base);
+  // passing flit, it sends 40 flits and then a READ_SHARED of the bank for each of own_reads
+  // lines in sets from 60 on, which wait in its queue. The agent is then held, its queues fill
+  // and three snoops of set 50 block the local port. Once the bus frees, the READ_SHARED reach
+  // the bank ahead of 20 reads of other stops that need nothing of the local port. Eight own
+  // reads are as many as the bank has lookup credits.
+  task automatic own_request_blocked(bit by_reset, int base, int own_reads);
     int bank;
     int granted;
     int retries;
     int cycles;
+    int answered;
     longint held_at;
     longint start;
     string how;
-    string own_state;
     line_t upgraded [3];
-    line_t own_line;
+    line_t own_lines [$];
     line_t lines [20];
     int readers [20];
     how = by_reset ? "agent reset" : "agent_out_ready low";
@@ -2336,8 +2436,10 @@
     for (int i = 0; i < 40; i++) begin
       agent.outq.push_back(make_flit(32'h1 << stop_at(3), 4'h6, OWN, 0, 8'(i), 40'(base + i), 22'(i)));
     end
-    own_line = make_line(25'h1f8100 + 25'(base), 60, bank, OWN);
-    agent.request(OP_READ_SHARED, own_line);
+    for (int i = 0; i < own_reads; i++) begin
+      own_lines.push_back(make_line(25'h1f8100 + 25'(base + i), 60 + i, bank, OWN));
+      agent.request(OP_READ_SHARED, own_lines[i]);
+    end
     cycles = 0;
     while ((agent.outq.size() > 0 || agent.offering) && cycles < 500) begin
       ring_cycles(1);
@@ -2370,6 +2472,8 @@
     expect_coverage(board.agent_ring.size() == 0, $sformatf("agent flits ahead of the READ_SHARED left during the %s", how));
 
     // reads of other stops
+    env.retry_delay = 40;
+    env.retry_spread = 1;
     retries = env.retried_total;
     start = env.edge_count;
     for (int i = 0; i < 20; i++) begin
@@ -2383,25 +2487,33 @@
     granted = 0;
     foreach (lines[i]) if (!env.busy_line(readers[i], lines[i])) granted++;
     retries = env.retried_total - retries;
-    if (agent.outstanding.exists(own_line)) own_state = "waiting";
-    else own_state = "answered";
-    if (verbose) $display("own request blocked (%s): %0d of 20 reads of other stops granted in 2,000 cycles, %0d dispatch retries, own READ_SHARED %s",
-                          how, granted, retries, own_state);
+    answered = 0;
+    foreach (own_lines[i]) if (!agent.outstanding.exists(own_lines[i])) answered++;
+    if (verbose) $display("own request blocked (%s, %0d own reads): %0d of 20 reads of other stops granted in 2,000 cycles, %0d dispatch retries, %0d own READ_SHARED answered",
+                          how, own_reads, granted, retries, answered);
     if (granted < 20) begin
-      board.error($sformatf("reads of other stops that need nothing of the local port waited behind the own stop's request during the %s: %0d of 20 granted in 2,000 cycles, %0d dispatch retries",
-                            how, granted, retries));
+      board.error($sformatf("reads of other stops that need nothing of the local port waited behind %0d requests of the own stop during the %s: %0d of 20 granted in 2,000 cycles, %0d dispatch retries",
+                            own_reads, how, granted, retries));
     end
 
     if (by_reset) rst_agent_n = 1;
     else agent.hold_ready_low = 0;
+    env.retry_delay = 8;
+    env.retry_spread = 24;
     wait_quiet(8000);
-    expect_coverage(!agent.outstanding.exists(own_line), $sformatf("own READ_SHARED answered after the %s", how));
+    answered = 0;
+    foreach (own_lines[i]) if (!agent.outstanding.exists(own_lines[i])) answered++;
+    expect_coverage(answered == own_reads, $sformatf("%0d own READ_SHARED answered after the %s", own_reads, how));
   endtask
 
   task automatic run_own_request_blocked();
-    own_request_blocked(1, 0);
+    own_request_blocked(1, 0, 1);
+    fresh_ring();
+    own_request_blocked(0, 100, 1);
+    fresh_ring();
+    own_request_blocked(1, 200, 8);
     fresh_ring();
-    own_request_blocked(0, 100);
+    own_request_blocked(0, 300, 8);
   endtask
 
   // registers
@@ -2550,10 +2662,12 @@
 
   // HOME_RETRIES past 2^16: with agent_out held low, the results of the first 81 local
   // requests fill the 69 places between the ring and agent_out and the local buffer of every
-  // bank. The next 32 wait in the lookup queues for a local credit, 8 to a bank, and keep their
-  // lookup credits while they move round, so every home request on both buses is retried until
-  // the agent drains. The last 47 wait in the agent-to-ring queue. Ring copies for the agent
-  // would bounce for the whole stretch, so none are sent.
+  // bank. The next 28 wait in the lookup queues for a local credit, 7 to a bank, and keep their
+  // lookup credits while they move round. The dispatch leaves each bank one credit for the ring,
+  // which the flood of home requests keeps busy, so most home requests on both buses are retried
+  // until the agent drains, and the carry takes about 52 rounds of 1,000 cycles. The last 51
+  // wait in the agent-to-ring queue. Ring copies for the agent would bounce for the whole
+  // stretch, so none are sent.
   task automatic run_counter_carry();
     int rounds;
     agent.hold_ready_low = 1;
@@ -2567,7 +2681,7 @@
     env.retry_delay = 1;
     env.retry_spread = 4;
     rounds = 0;
-    while (board.home_retries < 66000 && rounds < 50) begin
+    while (board.home_retries < 66000 && rounds < 64) begin
       ring_cycles(1000);
       rounds++;
       if (verbose) $display("carry %0d: taken %0d retried %0d outstanding %0d delayed %0d marks %0d skips %0d", rounds,
@@ -2600,6 +2714,7 @@
     void'($value$plusargs("error_limit=%d", board.error_limit));
     env = new(OWN, model, board, rng);
     agent = new(OWN, board, model, rng);
+    env.own_agent = agent;
     started = 1;
     $display("test %s seed %0d ring period %0.3f ns", test_name, seed, period_ns);
 
@@ -2627,6 +2742,7 @@
       "registers": run_registers();
       "starvation": run_starvation();
       "copy_recovery": run_copy_recovery();
+      "bank_order": run_bank_order();
       "record_blocked": run_record_blocked();
       "released_record": run_released_record();
       "rows_behind_drain": run_rows_behind_drain();
