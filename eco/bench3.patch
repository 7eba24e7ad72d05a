The bench places the lookups of own requests, which can move to the tail of the lookup queue, in the counts that ring lookups leave free, checks ring numbers once those own lookups are placed, takes back a retried ring hit whose way no later lookup wrote, and fills every lookup queue with own requests for the counter carry.

diff --git a/tb/directory_model.sv b/tb/directory_model.sv
index d1343d8..275e0fd 100644
--- a/tb/directory_model.sv
+++ b/tb/directory_model.sv
@@ -4,6 +4,7 @@ import skua_tb_pkg::*;
 // may answer it with a RETRY instead, and then the model takes it back
 class local_port_read;
   int lookup;
+  longint index;
   int bank;
   int set;
   flit_t retry;
@@ -16,6 +17,7 @@ class local_port_read;
   bit hit;
   bit missed;
   int record;
+  int way;
 endclass
 
 class directory_model;
@@ -43,13 +45,17 @@ class directory_model;
   int back_invalidations [BANKS];
   int parity_errors [BANKS];
 
-  // local lookups whose place in the bank's order is not known yet
+  // local lookups whose place in the bank's order is not known yet, and for
+  // each ring lookup taken meanwhile the open ones of its bank
   int open_local_ids [$];
   int open_local_banks [$];
+  int open_local_lookups [$];
+  int opens_at [int][$];
   int local_serial;
   int record_serial;
   int lookup_serial;
   int set_lookup [BANKS][SETS];
+  int way_lookup [BANKS][SETS][WAYS];
   local_port_read local_reads [$];
   int withdrawn_reads;
 
@@ -111,9 +117,14 @@ class directory_model;
     end
     open_local_ids.delete();
     open_local_banks.delete();
+    open_local_lookups.delete();
+    opens_at.delete();
     local_reads.delete();
     for (int b = 0; b < BANKS; b++) begin
-      for (int s = 0; s < SETS; s++) set_lookup[b][s] = -1;
+      for (int s = 0; s < SETS; s++) begin
+        set_lookup[b][s] = -1;
+        for (int w = 0; w < WAYS; w++) way_lookup[b][s][w] = -1;
+      end
     end
   endfunction
 
@@ -142,15 +153,32 @@ class directory_model;
     read = local_reads[index];
     local_reads.delete(index);
     b = read.bank;
-    if (set_lookup[b][read.set] != read.lookup) return 0;
-    for (int w = 0; w < WAYS; w++) begin
+    if (set_lookup[b][read.set] == read.lookup) begin
+      for (int w = 0; w < WAYS; w++) begin
+        state[b][read.set][w] = read.state[w];
+        tag[b][read.set][w] = read.tag[w];
+        sharers[b][read.set][w] = read.sharers[w];
+        bad[b][read.set][w] = read.bad[w];
+      end
+      victim[b] = read.victim;
+      inject_armed[b] = read.inject_armed;
+    end else if (read.way >= 0 && !read.inject_armed && way_lookup[b][read.set][read.way] == read.lookup) begin
+      // a hit changes only the state and sharers of its way, which no later
+      // lookup of the set wrote, so only that way goes back, also in the rows
+      // kept by later reads of the set
+      int w;
+      w = read.way;
       state[b][read.set][w] = read.state[w];
-      tag[b][read.set][w] = read.tag[w];
       sharers[b][read.set][w] = read.sharers[w];
-      bad[b][read.set][w] = read.bad[w];
+      foreach (local_reads[i]) begin
+        if (local_reads[i].bank == b && local_reads[i].set == read.set && local_reads[i].lookup > read.lookup) begin
+          local_reads[i].state[w] = read.state[w];
+          local_reads[i].sharers[w] = read.sharers[w];
+        end
+      end
+    end else begin
+      return 0;
     end
-    victim[b] = read.victim;
-    inject_armed[b] = read.inject_armed;
     if (read.hit) hits[b]--;
     if (read.missed) misses[b]--;
     if (read.record >= 0) begin
@@ -174,15 +202,17 @@ class directory_model;
     return count;
   endfunction
 
-  // the agent-to-ring queue is in order, so a delivered local result places
-  // every local lookup handed over before it
+  // a local lookup has issued once a flit of it is seen. Requests of the own
+  // stop can pass each other in a bank's lookup queue while its local port is
+  // blocked, so the flit places no other local lookup
   function void local_result_seen(int id);
-    int found;
-    found = -1;
-    foreach (open_local_ids[i]) if (open_local_ids[i] == id) found = i;
-    for (int i = 0; i <= found; i++) begin
-      void'(open_local_ids.pop_front());
-      void'(open_local_banks.pop_front());
+    foreach (open_local_ids[i]) begin
+      if (open_local_ids[i] == id) begin
+        open_local_ids.delete(i);
+        open_local_banks.delete(i);
+        open_local_lookups.delete(i);
+        return;
+      end
     end
   endfunction
 
@@ -190,6 +220,7 @@ class directory_model;
   function void settle();
     open_local_ids.delete();
     open_local_banks.delete();
+    open_local_lookups.delete();
   endfunction
 
   function void back_inv_sent(int bank, int id, bit [31:0] dest);
@@ -275,9 +306,11 @@ class directory_model;
   function void write_row(int bank, int set, int way);
     int low;
     low = way & ~1;
+    way_lookup[bank][set][way] = lookup_serial;
     for (int w = low; w < low + 2; w++) begin
       if (bad[bank][set][w]) begin
         bad[bank][set][w] = 0;
+        way_lookup[bank][set][w] = lookup_serial;
         if (w != way) begin
           state[bank][set][w] = 0;
           tag[bank][set][w] = 0;
@@ -287,6 +320,7 @@ class directory_model;
     end
     if (inject_armed[bank]) begin
       bad[bank][set][low] = 1;
+      way_lookup[bank][set][low] = lookup_serial;
       inject_armed[bank] = 0;
     end
   endfunction
@@ -344,14 +378,20 @@ class directory_model;
     rbit = 32'h1 << r;
     lookups[b]++;
 
-    // a local lookup issues some cycles after the agent hands it over, so
-    // ring lookups of its bank meanwhile may come before or after it
+    // a local lookup takes its number when it issues, which can be long after
+    // the agent hands it over, so ring lookups of its bank meanwhile may come
+    // before or after it. Its index is only an estimate, and the scoreboard
+    // counts it from the numbers that ring lookups leave free
     exact = !local_request && open_locals(b) == 0;
     local_id = -1;
-    if (local_request) begin
+    if (local_request && opcode != OP_BINV_ACK) begin
       local_id = local_serial++;
       open_local_ids.push_back(local_id);
       open_local_banks.push_back(b);
+      open_local_lookups.push_back(lookup_serial);
+    end
+    if (!local_request && !exact && opcode != OP_BINV_ACK) begin
+      foreach (open_local_banks[i]) if (open_local_banks[i] == b) opens_at[lookup_serial].push_back(open_local_lookups[i]);
     end
     // an acknowledgement sends no flit and takes no number
     bank_number = number[b];
@@ -407,6 +447,7 @@ class directory_model;
 
     read = new();
     read.lookup = lookup_serial;
+    read.index = lookup_index;
     read.bank = b;
     read.set = s;
     read.retry = result_flit(rbit, OP_RETRY, request, bank_number, 0, 0, opcode);
@@ -419,6 +460,7 @@ class directory_model;
     read.victim = victim[b];
     read.inject_armed = inject_armed[b];
     read.record = -1;
+    read.way = -1;
     victim_own = 0;
     set_lookup[b][s] = lookup_serial;
 
@@ -488,7 +530,7 @@ class directory_model;
           if (records[b].size() > most_records) most_records = records[b].size();
           back_invalidations[b]++;
           messages.push_back(message(make_flit(entry.sharers, OP_BACK_INV, own, 0, 0, victim_line, {bank_number, 12'h0}),
-                                     b, KIND_BACK_INV, exact, entry.id, -1));
+                                     b, KIND_BACK_INV, exact, entry.id, local_id));
         end
       end
       misses[b]++;
@@ -526,7 +568,10 @@ class directory_model;
 
     last_read_line = line;
     last_snoop_count = popcount(snoop);
-    if (!local_request && (snoop[own] || victim_own)) local_reads.push_back(read);
+    if (!local_request && (snoop[own] || victim_own)) begin
+      if (hit >= 0 && !parity) read.way = hit;
+      local_reads.push_back(read);
+    end
     messages.push_back(message(result_flit(rbit | snoop,
                                            (opcode == OP_READ_SHARED) ? OP_RESULT_SHARED : OP_RESULT_UNIQUE,
                                            request, bank_number, popcount(snoop), grant, 0), b, KIND_RESULT,
diff --git a/tb/skua_rs_tb.sv b/tb/skua_rs_tb.sv
index 9a46cca..597c80a 100644
--- a/tb/skua_rs_tb.sv
+++ b/tb/skua_rs_tb.sv
@@ -2091,16 +2091,17 @@ module skua_rs_tb;
     run_counter_carry();
   endtask
 
-  // HOME_RETRIES past 2^16: with agent_out held low, local results fill the ring-to-agent
-  // queue and then the local buffer of every bank, and the agent's next request waits at the
-  // head of its bank's lookup queue for a local credit, so every home request on both buses
-  // is retried until the agent drains. Ring copies for the agent would bounce for the whole
-  // stretch, so none are sent.
+  // HOME_RETRIES past 2^16: with agent_out held low, the results of the first 81 local
+  // requests fill the 69 places between the ring and agent_out and the local buffer of every
+  // bank. The next 32 wait in the lookup queues for a local credit, 8 to a bank, and keep their
+  // lookup credits while they move round, so every home request on both buses is retried until
+  // the agent drains. The last 47 wait in the agent-to-ring queue. Ring copies for the agent
+  // would bounce for the whole stretch, so none are sent.
   task automatic run_counter_carry();
     int rounds;
     agent.hold_ready_low = 1;
-    for (int i = 0; i < 100; i++) begin
-      agent.request(OP_READ_SHARED, make_line(25'(rng.next()), 128 + i, i % BANKS, OWN));
+    for (int i = 0; i < 160; i++) begin
+      agent.request(OP_READ_SHARED, make_line(25'(rng.next()), 128 + i / BANKS, i % BANKS, OWN));
     end
     ring_cycles(400);
     env.flood_on = 1;
diff --git a/tb/stop_scoreboard.sv b/tb/stop_scoreboard.sv
index 6dc22eb..ec594c0 100644
--- a/tb/stop_scoreboard.sv
+++ b/tb/stop_scoreboard.sv
@@ -47,6 +47,7 @@ class stop_scoreboard;
   // the other checks still run
   int number_errors;
   int numbers_checked;
+  int numbers_settled;
   bit number_seen [BANKS][3];
   bit [9:0] last_number [BANKS][3];
 
@@ -58,6 +59,25 @@ class stop_scoreboard;
   int order_errors;
   int order_checked;
 
+  // lookup counts of the own stop's requests. These take their numbers as
+  // they issue, so a bank's own lookups hold, in order, the counts that its
+  // ring lookups leave free. The local flits of a bank wait here in the order
+  // delivered until the ring shows which count the next own lookup took
+  bit ring_lookups [longint];
+  longint ring_port_last [BANKS][2];
+  longint own_from [BANKS];
+  longint own_count [int];
+  flit_t held_flits [BANKS][$];
+  expect_t held_entries [BANKS][$];
+  int own_placed;
+  int unplaced;
+
+  // flits of ring lookups taken while own lookups of their bank were open,
+  // whose numbers are checked once those are placed
+  flit_t unsettled_flits [$];
+  expect_t unsettled_entries [$];
+  int unsettled_ports [$];
+
   // copies held by the agents of every stop
   bit [31:0] readers [line_t];
   bit [31:0] writers [line_t];
@@ -72,6 +92,22 @@ class stop_scoreboard;
   endfunction
 
   function void clear();
+    // a ring reset loses the ring flits that would place the held ones
+    for (int b = 0; b < BANKS; b++) begin
+      if (model != null) place_held(b);
+      unplaced += held_entries[b].size();
+      held_flits[b].delete();
+      held_entries[b].delete();
+      own_from[b] = 0;
+      ring_port_last[b][0] = -1;
+      ring_port_last[b][1] = -1;
+    end
+    ring_lookups.delete();
+    own_count.delete();
+    unsettled_flits.delete();
+    unsettled_entries.delete();
+    unsettled_ports.delete();
+
     for (int d = 0; d < 2; d++) begin
       ring_expect[d].delete();
       copy_stream[d].delete();
@@ -146,6 +182,12 @@ class stop_scoreboard;
       number_error($sformatf("%s flit of bank %0d carries number %0d, lookup %0d: %s", name, entry.bank,
                              number_of(seen), number_of(entry.flit), flit_text(seen)));
     end
+    if (!entry.exact && entry.local_id < 0 && model != null && model.opens_at.exists(entry.lookup)) begin
+      unsettled_flits.push_back(seen);
+      unsettled_entries.push_back(entry);
+      unsettled_ports.push_back(port);
+      settle_numbers();
+    end
     if (entry.kind != KIND_RESULT || port == DIR_LOCAL) return;
     if (number_seen[entry.bank][port] && !number_before(last_number[entry.bank][port], number_of(seen))) begin
       number_error($sformatf("%s result of bank %0d numbered %0d after %0d: %s", name, entry.bank,
@@ -189,17 +231,132 @@ class stop_scoreboard;
 
   // the lookup count is the model's estimate corrected by the number on the
   // flit, which is exact while the two are fewer than 512 apart
-  function longint lookup_count(flit_t seen, expect_t entry);
+  function longint corrected(bit [9:0] number, longint estimate);
     bit [9:0] offset;
-    offset = number_of(seen) - 10'(entry.index);
-    return entry.index + longint'(offset) - (offset >= 512 ? 1024 : 0);
+    offset = number - 10'(estimate);
+    return estimate + longint'(offset) - (offset >= 512 ? 1024 : 0);
+  endfunction
+
+  function longint lookup_count(flit_t seen, expect_t entry);
+    return corrected(number_of(seen), entry.index);
+  endfunction
+
+  function longint lookup_key(int bank, longint count);
+    return count * BANKS + bank;
+  endfunction
+
+  // a ring lookup's flit has left on a ring port, where the results of a bank
+  // leave in lookup order
+  function void ring_lookup_seen(int bank, int port, longint count);
+    if (count > ring_port_last[bank][port]) ring_port_last[bank][port] = count;
+    if (count < own_from[bank]) return;
+    ring_lookups[lookup_key(bank, count)] = 1;
+    skip_ring_lookups(bank);
+  endfunction
+
+  function void skip_ring_lookups(int bank);
+    while (ring_lookups.exists(lookup_key(bank, own_from[bank]))) begin
+      ring_lookups.delete(lookup_key(bank, own_from[bank]));
+      own_from[bank]++;
+    end
+  endfunction
+
+  // the lowest count that no ring lookup took is the next own lookup's, once
+  // no ring result still to leave can carry it. Such a result carries a count
+  // above the last one that left on its port
+  function bit next_own_count(int bank, output longint count);
+    count = own_from[bank];
+    if (count >= model.numbered[bank]) return 0;
+    for (int d = 0; d < 2; d++) begin
+      foreach (ring_expect[d][i]) begin
+        if (ring_expect[d][i].bank == bank && ring_expect[d][i].kind == KIND_RESULT && ring_expect[d][i].local_id < 0
+            && count > ring_port_last[bank][d]) return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  function void hold_local(flit_t seen, expect_t entry);
+    held_flits[entry.bank].push_back(seen);
+    held_entries[entry.bank].push_back(entry);
+    place_held(entry.bank);
+  endfunction
+
+  // a ring lookup comes after the own lookups that were open when it was
+  // taken, except those placed after it
+  function void settle_numbers();
+    int i;
+    i = 0;
+    while (i < unsettled_entries.size()) begin
+      expect_t entry;
+      int opens [$];
+      longint count;
+      int later;
+      bit placed;
+      entry = unsettled_entries[i];
+      opens = model.opens_at[entry.lookup];
+      placed = 1;
+      foreach (opens[j]) placed &= own_count.exists(opens[j]);
+      if (!placed) begin
+        i++;
+        continue;
+      end
+      count = lookup_count(unsettled_flits[i], entry);
+      later = 0;
+      foreach (opens[j]) later += int'(own_count[opens[j]] > count);
+      numbers_settled++;
+      if (count != entry.index - later) begin
+        number_error($sformatf("%s flit of bank %0d carries number %0d, lookup %0d after the own lookups: %s",
+                               (unsettled_ports[i] == DIR_CW) ? "cw" : (unsettled_ports[i] == DIR_CCW) ? "ccw" : "local",
+                               entry.bank, number_of(unsettled_flits[i]), 10'(entry.index - later),
+                               flit_text(unsettled_flits[i])));
+      end
+      unsettled_flits.delete(i);
+      unsettled_entries.delete(i);
+      unsettled_ports.delete(i);
+    end
+  endfunction
+
+  // held local flits in delivery order, each as soon as its count is known
+  function void place_held(int bank);
+    while (held_entries[bank].size() > 0) begin
+      flit_t seen;
+      expect_t entry;
+      longint count;
+      seen = held_flits[bank][0];
+      entry = held_entries[bank][0];
+      if (entry.local_id < 0) begin
+        count = lookup_count(seen, entry);
+      end else if (entry.kind == KIND_BACK_INV) begin
+        if (!own_count.exists(entry.lookup)) begin
+          order_error($sformatf("local BACK_INV of bank %0d delivered ahead of the result of its lookup: %s", bank,
+                                flit_text(seen)));
+          void'(held_flits[bank].pop_front());
+          void'(held_entries[bank].pop_front());
+          continue;
+        end
+        count = own_count[entry.lookup];
+      end else begin
+        if (!next_own_count(bank, count)) return;
+        own_from[bank] = count + 1;
+        skip_ring_lookups(bank);
+        own_count[entry.lookup] = count;
+        own_placed++;
+        settle_numbers();
+      end
+      if (entry.local_id >= 0 && number_of(seen) != 10'(count)) begin
+        order_error($sformatf("local flit of bank %0d numbered %0d where the own lookup %0d was due: %s", bank,
+                              number_of(seen), count, flit_text(seen)));
+      end
+      check_local_order(seen, entry, count);
+      void'(held_flits[bank].pop_front());
+      void'(held_entries[bank].pop_front());
+    end
   endfunction
 
   // a bank's local results leave in lookup order, and a BACK_INV leaves after
   // the result of the lookup that made its record
-  function void check_local_order(flit_t seen, expect_t entry);
-    longint count;
-    count = lookup_count(seen, entry);
+  function void check_local_order(flit_t seen, expect_t entry, longint count);
     order_checked++;
     if (entry.kind == KIND_BACK_INV) begin
       if (count > local_back_inv_index[entry.bank]) local_back_inv_index[entry.bank] = count;
@@ -215,6 +372,15 @@ class stop_scoreboard;
 
   function void report_numbers();
     if (number_errors > 4) error($sformatf("%0d flits in all carried a wrong bank number", number_errors));
+    for (int b = 0; b < BANKS; b++) begin
+      place_held(b);
+      foreach (held_entries[b][i]) begin
+        if (i < 4) error($sformatf("local flit of bank %0d never placed in lookup order: %s", b,
+                                   flit_text(held_flits[b][i])));
+      end
+    end
+    $display("own lookups placed %0d, numbers checked after them %0d, local flits of unknown lookup count %0d",
+             own_placed, numbers_settled, unplaced);
   endfunction
 
   // single writer: an exclusive copy and any other copy of a line never coexist
@@ -302,6 +468,10 @@ class stop_scoreboard;
       end
       ring_expect[direction].delete(found);
       injected[direction]++;
+      if (entry.kind == KIND_RESULT && entry.local_id < 0) begin
+        ring_lookup_seen(entry.bank, direction, lookup_count(seen, entry));
+        place_held(entry.bank);
+      end
       return;
     end
     foreach (agent_ring[i]) begin
@@ -328,12 +498,14 @@ class stop_scoreboard;
     if (model != null) begin
       found = model.find_local_read(seen);
       if (found >= 0) begin
-        int id;
-        id = model.local_reads[found].lookup;
+        local_port_read read;
+        read = model.local_reads[found];
         if (!model.withdraw(found)) error($sformatf("bank retried a read whose set was looked up again since: %s",
                                                     flit_text(seen)));
-        drop_lookup(id);
+        drop_lookup(read.lookup);
         injected[direction]++;
+        ring_lookup_seen(read.bank, direction, corrected(number_of(seen), read.index));
+        place_held(read.bank);
         return;
       end
     end
@@ -372,7 +544,7 @@ class stop_scoreboard;
       int found;
       found = find_expected(seen, local_expect);
       if (found >= 0) begin
-        check_local_order(seen, local_expect[found]);
+        hold_local(seen, local_expect[found]);
         bank_flit_seen(seen, local_expect[found], DIR_LOCAL);
         local_expect.delete(found);
         local_deliveries++;
