import skua_tb_pkg::*;

class stop_scoreboard;

  int own;
  directory_model model;
  int errors;
  int error_limit;
  longint now;

  expect_t ring_expect [2][$];
  expect_t local_expect [$];
  flit_t copy_stream [2][$];
  flit_t agent_ring [$];
  int agent_ring_direction [$];
  longint agent_ring_sent [$];
  int agent_ring_fills [$];
  int max_agent_fills;
  int min_agent_wait;
  int agent_ready_cycles;
  bit agent_ring_alone [$];
  int max_agent_wait;
  int agent_wait_samples;

  // figures
  int max_latency;
  int latency_samples;
  int results_left;

  // counts that the stop's counters must match
  int injected [2];
  int copies;
  int bounces;
  int home_retries;
  int slot_marks;
  int local_requests;

  int agent_deliveries;
  int local_deliveries;
  int copy_deliveries;

  // bank numbers: wrong ones are counted after the first few reports, so that
  // the other checks still run
  int number_errors;
  int numbers_checked;
  bit number_seen [BANKS][3];
  bit [9:0] last_number [BANKS][3];

  // copies held by the agents of every stop
  bit [31:0] readers [line_t];
  bit [31:0] writers [line_t];
  int writer_errors;

  function new(int own_stop);
    own = own_stop;
    error_limit = 20;
    agent_ready_cycles = 10;
    errors = 0;
    clear();
  endfunction

  function void clear();
    for (int d = 0; d < 2; d++) begin
      ring_expect[d].delete();
      copy_stream[d].delete();
      injected[d] = 0;
    end
    local_expect.delete();
    agent_ring.delete();
    agent_ring_direction.delete();
    agent_ring_sent.delete();
    agent_ring_alone.delete();
    agent_ring_fills.delete();
    copies = 0;
    bounces = 0;
    home_retries = 0;
    slot_marks = 0;
    local_requests = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < 3; p++) number_seen[b][p] = 0;
    end
    readers.delete();
    writers.delete();
  endfunction

  function void error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", now, text);
    if (errors >= error_limit) begin
      $error("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // one message of the home, split by direction as the bank must send it
  function void expect_message(expect_t message, longint taken);
    bit [31:0] dest;
    expect_t entry;
    dest = dest_of(message.flit);
    entry = message;
    entry.taken = taken;
    entry.care = CARE_ALL;
    for (int d = 0; d < 2; d++) begin
      bit [31:0] part;
      part = dest & direction_mask(own, d);
      if (part != 0) begin
        entry.flit = with_dest(message.flit, part);
        ring_expect[d].push_back(entry);
      end
    end
    if (dest[own]) begin
      entry.flit = with_dest(message.flit, 32'h1 << own);
      entry.care[111:80] = 0;
      local_expect.push_back(entry);
    end
  endfunction

  function void number_error(string text);
    number_errors++;
    if (number_errors <= 4) error(text);
  endfunction

  // results of a bank leave each port in lookup order, so their numbers rise
  function void check_number(flit_t seen, expect_t entry, int port);
    string name;
    name = (port == DIR_CW) ? "cw" : (port == DIR_CCW) ? "ccw" : "local";
    numbers_checked++;
    if (entry.exact && number_of(seen) != number_of(entry.flit)) begin
      number_error($sformatf("%s flit of bank %0d carries number %0d, lookup %0d: %s", name, entry.bank,
                             number_of(seen), number_of(entry.flit), flit_text(seen)));
    end
    if (entry.kind != KIND_RESULT) return;
    if (number_seen[entry.bank][port] && !number_before(last_number[entry.bank][port], number_of(seen))) begin
      number_error($sformatf("%s result of bank %0d numbered %0d after %0d: %s", name, entry.bank,
                             number_of(seen), last_number[entry.bank][port], flit_text(seen)));
    end
    number_seen[entry.bank][port] = 1;
    last_number[entry.bank][port] = number_of(seen);
  endfunction

  function void report_numbers();
    if (number_errors > 4) error($sformatf("%0d flits in all carried a wrong bank number", number_errors));
  endfunction

  // single writer: an exclusive copy and any other copy of a line never coexist
  function void copy_state(int stop, line_t line, bit [1:0] state);
    bit [31:0] shared_by;
    bit [31:0] owned_by;
    shared_by = readers.exists(line) ? readers[line] : 0;
    owned_by = writers.exists(line) ? writers[line] : 0;
    shared_by[stop] = (state == 1);
    owned_by[stop] = (state == 2);
    if (shared_by == 0 && owned_by == 0) begin
      readers.delete(line);
      writers.delete(line);
      return;
    end
    readers[line] = shared_by;
    writers[line] = owned_by;
    if (owned_by != 0 && popcount(owned_by | shared_by) > 1) begin
      writer_errors++;
      error($sformatf("line %010h held exclusive by stops %08h and shared by stops %08h (stop %0d changed)", line,
                      owned_by, shared_by, stop));
    end
  endfunction

  function bit [31:0] holders(line_t line);
    return (readers.exists(line) ? readers[line] : 0) | (writers.exists(line) ? writers[line] : 0);
  endfunction

  function bit same(flit_t seen, expect_t entry);
    return ((seen ^ entry.flit) & entry.care) == 0;
  endfunction

  function bit same_but_number(flit_t seen, expect_t entry);
    return ((seen ^ entry.flit) & entry.care & CARE_NO_NUMBER) == 0;
  endfunction

  // a bank flit found by its fields, the number checked apart
  function int find_expected(flit_t seen, ref expect_t list[$]);
    foreach (list[i]) if (same(seen, list[i])) return i;
    foreach (list[i]) if (list[i].kind != KIND_AGENT && same_but_number(seen, list[i])) return i;
    return -1;
  endfunction

  function void bank_flit_seen(flit_t seen, expect_t entry, int port);
    check_number(seen, entry, port);
    if (entry.kind == KIND_BACK_INV && model != null) model.back_inv_sent(entry.bank, entry.record, dest_of(seen));
    if (entry.local_id >= 0 && model != null) model.local_result_seen(entry.local_id);
  endfunction

  // an injected flit on an egress: a bank message or the agent queue head
  // slots filled on a bus by others while an agent flit waits at the head
  function void count_fill(int direction, flit_t seen);
    if (agent_ring.size() > 0 && agent_ring_direction[0] == direction && agent_ring[0] != seen
        && now - 1 - agent_ring_sent[0] > agent_ready_cycles) begin
      agent_ring_fills[0]++;
    end
  endfunction

  function void injection(int direction, flit_t seen);
    int found;
    count_fill(direction, seen);
    found = find_expected(seen, ring_expect[direction]);
    if (found >= 0) begin
      expect_t entry;
      entry = ring_expect[direction][found];
      // results of one bank on one port leave in lookup order
      if (entry.kind == KIND_RESULT) begin
        for (int i = 0; i < found; i++) begin
          if (ring_expect[direction][i].kind == KIND_RESULT && ring_expect[direction][i].bank == entry.bank) begin
            error($sformatf("%s result overtook an older result of bank %0d: %s before %s",
                            direction ? "ccw" : "cw", entry.bank, flit_text(seen),
                            flit_text(ring_expect[direction][i].flit)));
            break;
          end
        end
      end
      if (entry.kind != KIND_AGENT) begin
        int latency;
        bank_flit_seen(seen, entry, direction);
        latency = int'(now - 1 - entry.taken);
        if (latency > max_latency) max_latency = latency;
        latency_samples++;
        results_left++;
      end
      ring_expect[direction].delete(found);
      injected[direction]++;
      return;
    end
    foreach (agent_ring[i]) begin
      if (agent_ring[i] == seen && agent_ring_direction[i] == direction) begin
        if (i != 0) error($sformatf("agent flit left out of order: %s", flit_text(seen)));
        if (agent_ring_alone[i]) begin
          int wait_cycles;
          wait_cycles = int'(now - 1 - agent_ring_sent[i]);
          if (wait_cycles > max_agent_wait) max_agent_wait = wait_cycles;
          if (agent_wait_samples == 0 || wait_cycles < min_agent_wait) min_agent_wait = wait_cycles;
          if (agent_ring_fills[i] > max_agent_fills) max_agent_fills = agent_ring_fills[i];
          agent_wait_samples++;
        end
        agent_ring.delete(i);
        agent_ring_direction.delete(i);
        agent_ring_sent.delete(i);
        agent_ring_alone.delete(i);
        agent_ring_fills.delete(i);
        injected[direction]++;
        return;
      end
    end
    error($sformatf("unexpected flit injected on %s egress: %s", direction ? "ccw" : "cw", flit_text(seen)));
  endfunction

  function void copy_taken(int direction, flit_t f);
    copy_stream[direction].push_back(f);
    copies++;
  endfunction

  // every flit the stop hands to the agent
  function void agent_delivery(flit_t seen);
    agent_deliveries++;
    if (!dest_of(seen)[own]) begin
      error($sformatf("agent received a flit without its own bit: %s", flit_text(seen)));
      return;
    end
    for (int d = 0; d < 2; d++) begin
      if (copy_stream[d].size() > 0 && ((copy_stream[d][0] ^ seen) & CARE_NO_DEST) == 0) begin
        void'(copy_stream[d].pop_front());
        copy_deliveries++;
        return;
      end
    end
    begin
      int found;
      found = find_expected(seen, local_expect);
      if (found >= 0) begin
        bank_flit_seen(seen, local_expect[found], DIR_LOCAL);
        local_expect.delete(found);
        local_deliveries++;
        return;
      end
    end
    for (int d = 0; d < 2; d++) begin
      foreach (copy_stream[d][i]) begin
        if (((copy_stream[d][i] ^ seen) & CARE_NO_DEST) == 0) begin
          error($sformatf("agent copy out of order (%s stream, %0d older pending): %s",
                          d ? "ccw" : "cw", i, flit_text(seen)));
          copy_stream[d].delete(i);
          return;
        end
      end
    end
    error($sformatf("unexpected or duplicate flit delivered to the agent: %s", flit_text(seen)));
  endfunction

  function void agent_sent(flit_t f);
    int to;
    to = -1;
    for (int stop = 0; stop < STOPS; stop++) begin
      if (dest_of(f) == (32'h1 << stop)) to = stop;
    end
    if (to < 0) begin
      error($sformatf("bench agent sent a flit to no single stop: %s", flit_text(f)));
      return;
    end
    if (to == own) return;
    agent_ring_alone.push_back(agent_ring.size() == 0);
    agent_ring.push_back(f);
    agent_ring_direction.push_back(direction_to(own, to));
    agent_ring_sent.push_back(now);
    agent_ring_fills.push_back(0);
  endfunction

  function int pending_ring();
    return ring_expect[0].size() + ring_expect[1].size() + agent_ring.size();
  endfunction

  function int pending_agent();
    return copy_stream[0].size() + copy_stream[1].size() + local_expect.size();
  endfunction

  function bit idle();
    return pending_ring() == 0 && pending_agent() == 0;
  endfunction

  function void report_pending();
    for (int d = 0; d < 2; d++) begin
      foreach (ring_expect[d][i]) begin
        if (i < 8) error($sformatf("never left the %s egress (taken cycle %0d): %s",
                                   d ? "ccw" : "cw", ring_expect[d][i].taken, flit_text(ring_expect[d][i].flit)));
      end
      foreach (copy_stream[d][i]) begin
        if (i < 8) error($sformatf("copy never delivered to the agent: %s", flit_text(copy_stream[d][i])));
      end
    end
    foreach (local_expect[i]) begin
      if (i < 8) error($sformatf("local message never delivered to the agent: %s", flit_text(local_expect[i].flit)));
    end
    foreach (agent_ring[i]) begin
      if (i < 8) error($sformatf("agent flit never left on the ring: %s", flit_text(agent_ring[i])));
    end
  endfunction

endclass
