import skua_tb_pkg::*;

class stop_scoreboard;

  int own;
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
  function void expect_message(flit_t message, int bank, int kind, longint taken);
    bit [31:0] dest;
    expect_t entry;
    dest = dest_of(message);
    entry.bank = bank;
    entry.kind = kind;
    entry.taken = taken;
    entry.care = CARE_ALL;
    for (int d = 0; d < 2; d++) begin
      bit [31:0] part;
      part = dest & direction_mask(own, d);
      if (part != 0) begin
        entry.flit = with_dest(message, part);
        ring_expect[d].push_back(entry);
      end
    end
    if (dest[own]) begin
      entry.flit = with_dest(message, 32'h1 << own);
      entry.care[111:80] = 0;
      local_expect.push_back(entry);
    end
  endfunction

  function bit same(flit_t seen, expect_t entry);
    return ((seen ^ entry.flit) & entry.care) == 0;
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
    found = -1;
    foreach (ring_expect[direction][i]) begin
      if (found < 0 && same(seen, ring_expect[direction][i])) found = i;
    end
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
    foreach (local_expect[i]) begin
      if (same(seen, local_expect[i])) begin
        local_expect.delete(i);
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
