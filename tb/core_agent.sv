import skua_tb_pkg::*;

// the core pair of the stop under test, on the agent ports
class core_agent;

  int own;
  stop_scoreboard board;
  directory_model model;
  tb_random rng;
  longint edge_count;

  flit_t outq [$];
  flit_t current;
  bit offering;
  bit ready;
  request_t outstanding [line_t];
  delayed_t delayed [$];
  bit [7:0] next_txn;
  int serial;

  // traffic settings
  int remote_percent;
  int other_percent;
  int discard_percent;
  int local_percent;
  int local_limit;
  int ready_percent;
  int stall_length;
  int stall_left;
  int stall_every;
  int queue_target;
  bit hold_ready_low;
  int target_direction;
  int hot_sets;
  int hot_tags;

  // measurements
  int sent;
  int received;
  int back_inv_answered;
  int snoops_answered;
  int local_sent;
  int discards_sent;
  int in_stall_cycles;
  int out_stall_cycles;
  longint first_offer;

  function new(int own_stop, stop_scoreboard scoreboard, directory_model directory, tb_random random);
    own = own_stop;
    board = scoreboard;
    model = directory;
    rng = random;
    ready_percent = 100;
    queue_target = 2;
    local_limit = 4;
    target_direction = -1;
    serial = 1;
    edge_count = 0;
    ring_reset();
  endfunction

  // the core pair is reset or flushed with the ring
  function void ring_reset();
    outq.delete();
    offering = 0;
    outstanding.delete();
    delayed.delete();
    stall_left = 0;
  endfunction

  function bit quiet();
    return !offering && outq.size() == 0 && outstanding.num() == 0 && delayed.size() == 0;
  endfunction

  function void request(bit [3:0] opcode, line_t line);
    request_t entry;
    entry.opcode = opcode;
    entry.txn = next_txn;
    entry.core = rng.next() & 1;
    entry.tracked = 0;
    entry.issued = edge_count;
    next_txn++;
    outstanding[line] = entry;
    outq.push_back(make_flit(32'h1 << home_of(line), opcode, own, entry.core, entry.txn, line, 0));
  endfunction

  function void traffic();
    int to;
    if (outq.size() >= queue_target) return;
    if (rng.below(100) < remote_percent) begin
      line_t line;
      do to = rng.below(STOPS); while (to == own);
      line = make_line(25'(rng.next()), rng.below(SETS), rng.below(BANKS), to);
      if (!outstanding.exists(line)) request(rng.chance(50) ? OP_READ_SHARED : (rng.chance(50) ? OP_READ_UNIQUE : OP_EVICT), line);
    end
    if (rng.below(100) < other_percent) begin
      do to = rng.below(STOPS); while (to == own || (target_direction >= 0 && direction_to(own, to) != target_direction));
      serial++;
      outq.push_back(make_flit(32'h1 << to, rng.chance(50) ? OP_SNOOP_ACK : 4'h6, own, rng.next() & 1,
                               8'(rng.next()), 40'(rng.next()) << 8 | 40'(serial & 255), 22'(serial)));
    end
    if (rng.below(1000) < discard_percent) begin
      serial++;
      discards_sent++;
      outq.push_back(make_flit(32'h1 << own, OP_SNOOP_ACK, own, 0, 8'(serial), 40'(serial), 22'(serial)));
    end
    if (rng.below(100) < local_percent && outstanding.num() < local_limit) begin
      line_t line;
      int bank;
      bank = rng.below(BANKS);
      // local lines keep to sets 0-127, so that ring traffic on sets 128-255 commutes with them; crowded
      // sets make victims, whose records count against one cap per bank, so the ring then makes none
      if (hot_sets > 0) line = make_line(25'(rng.below(hot_tags)), 100 + rng.below(hot_sets), bank, own);
      else line = make_line(25'(rng.below(64)), rng.below(128), bank, own);
      if (!outstanding.exists(line) && (hot_sets > 0 || model.valid_ways(bank, set_of(line)) < 6)) begin
        bit [3:0] opcode;
        opcode = model.line_valid(line) ? (rng.chance(hot_sets > 0 ? 10 : 50) ? OP_EVICT : OP_READ_UNIQUE)
                                        : (rng.chance(50) ? OP_READ_SHARED : OP_READ_UNIQUE);
        request(opcode, line);
      end
    end
  endfunction

  // what the core pair does with each flit it receives
  function void react(flit_t f);
    bit [3:0] opcode;
    line_t line;
    opcode = opcode_of(f);
    line = line_of(f);
    if (opcode == OP_BACK_INV) begin
      back_inv_answered++;
      outq.push_front(make_flit(32'h1 << src_of(f), OP_BINV_ACK, own, 0, 0, line, 0));
      return;
    end
    if (opcode == OP_RETRY && int'(src_of(f)) == own && payload_of(f)[11:8] == OP_BINV_ACK) begin
      outq.push_front(make_flit(32'h1 << home_of(line), OP_BINV_ACK, own, 0, 0, line, 0));
      return;
    end
    if (opcode >= OP_RESULT_SHARED && opcode <= OP_RETRY && int'(src_of(f)) == own) begin
      request_t entry;
      if (!outstanding.exists(line)) begin
        board.error($sformatf("agent got a result with no request outstanding: %s", flit_text(f)));
        return;
      end
      entry = outstanding[line];
      if (entry.txn != txn_of(f) || entry.core != core_of(f)) begin
        board.error($sformatf("agent got a result for another transaction (txn %02h): %s", entry.txn, flit_text(f)));
        return;
      end
      if (opcode == OP_RETRY) begin
        delayed_t later;
        later.due = edge_count + 4 + rng.below(16);
        later.stop = own;
        later.direction = -1;
        later.flit = make_flit(32'h1 << home_of(line), entry.opcode, own, entry.core, entry.txn, line, 0);
        delayed.push_back(later);
        return;
      end
      outstanding.delete(line);
      return;
    end
    if (opcode >= OP_RESULT_SHARED && opcode <= OP_RESULT_UNIQUE) begin
      snoops_answered++;
      outq.push_back(make_flit(32'h1 << src_of(f), OP_SNOOP_ACK, own, core_of(f), txn_of(f), line, 0));
    end
  endfunction

  // one agent clock edge; held tells that a reset keeps the agent ports inactive
  function void agent_edge(bit out_valid, flit_t out_flit, bit in_ready, bit held, bit agent_in_reset,
                           bit ring_reset_edge, output bit in_valid, output flit_t in_flit, output bit out_ready);
    edge_count++;
    if (held && edge_count >= FIRST_JUDGED_EDGE && (out_valid || in_ready)) begin
      board.error($sformatf("agent port active during reset: agent_out_valid %0d agent_in_ready %0d", out_valid, in_ready));
    end

    // a transfer at the edge that meets a fresh ring reset belongs to the flushed traffic
    if (ring_reset_edge && !held) begin
      if (out_valid && ready) received++;
      if (offering && in_ready) offering = 0;
      held = 1;
    end
    if (!held && out_valid && ready) begin
      received++;
      board.agent_delivery(out_flit);
      react(out_flit);
    end
    if (!held && offering && in_ready) begin
      sent++;
      board.agent_sent(current);
      if (dest_of(current) == (32'h1 << own) && home_bound(opcode_of(current))) begin
        flit_t messages [$];
        int kinds [$];
        local_sent++;
        board.local_requests++;
        model.lookup(current, messages, kinds);
        foreach (messages[m]) board.expect_message(messages[m], bank_of(line_of(current)), kinds[m], -1);
      end
      offering = 0;
    end
    if (offering && in_ready == 0 && !held) in_stall_cycles++;
    if (out_valid && !ready && !held) out_stall_cycles++;

    for (int i = delayed.size() - 1; i >= 0; i--) begin
      if (delayed[i].due <= edge_count) begin
        outq.push_back(delayed[i].flit);
        delayed.delete(i);
      end
    end
    if (!agent_in_reset) traffic();
    if (!offering && outq.size() > 0 && !agent_in_reset) begin
      current = outq.pop_front();
      offering = 1;
    end

    if (stall_left > 0) begin
      stall_left--;
      ready = 0;
    end else if (stall_every > 0 && rng.below(stall_every) == 0) begin
      stall_left = stall_length;
      ready = 0;
    end else begin
      ready = hold_ready_low ? 1'b0 : rng.below(100) < ready_percent;
    end
    in_valid = offering && !agent_in_reset;
    in_flit = offering ? current : '0;
    out_ready = ready;
  endfunction

endclass
