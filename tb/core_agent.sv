import skua_tb_pkg::*;

class open_read;
  bit [3:0] opcode;
  bit [7:0] txn;
  bit core;
  bit at_home;
  bit granted;
  bit [1:0] grant;
  bit [9:0] number;
  int snoops;
  int acks;
  flit_t held [$];
endclass

// the copies of one stop's core pair and the order in which it acts on snoops
class coherent_stop;

  int stop;
  stop_scoreboard board;
  bit [1:0] copy [line_t];
  open_read reads [line_t];
  flit_t answers [$];
  line_t finished [$];

  // eager acts on every snoop at once, as the first agent rule did
  bit eager;
  flit_t last_grant;

  // coverage
  int held_before_grant;
  int acted_before_read;
  int waited_for_read;
  int retries_released;

  function new(int number, stop_scoreboard scoreboard);
    stop = number;
    board = scoreboard;
  endfunction

  function void reset();
    foreach (copy[line]) board.copy_state(stop, line, 0);
    copy.delete();
    reads.delete();
    answers.delete();
    finished.delete();
  endfunction

  function bit [1:0] holds(line_t line);
    return copy.exists(line) ? copy[line] : 2'd0;
  endfunction

  function void set_copy(line_t line, bit [1:0] state);
    if (state == 0) copy.delete(line);
    else copy[line] = state;
    board.copy_state(stop, line, state);
  endfunction

  function bit reading(line_t line);
    return reads.exists(line);
  endfunction

  // no read of a line held exclusive, and no shared read of a line held shared
  function bit may_request(bit [3:0] opcode, line_t line);
    if (opcode == OP_READ_SHARED) return holds(line) == 0;
    if (opcode == OP_READ_UNIQUE) return holds(line) != 2;
    return 1;
  endfunction

  // a request leaves for the home
  function void request_sent(flit_t f);
    line_t line;
    line = line_of(f);
    if (!may_request(opcode_of(f), line)) begin
      board.error($sformatf("stop %0d sent %s for a line it holds in state %0d: %s", stop, opcode_name(opcode_of(f)),
                            holds(line), flit_text(f)));
    end
    case (opcode_of(f))
      OP_READ_SHARED, OP_READ_UNIQUE: begin
        if (!reads.exists(line)) begin
          reads[line] = new();
          reads[line].opcode = opcode_of(f);
          reads[line].txn = txn_of(f);
          reads[line].core = core_of(f);
        end
        reads[line].at_home = 1;
      end
      OP_EVICT: if (holds(line) != 0) set_copy(line, 0);
      default: ;
    endcase
  endfunction

  // a snoop or BACK_INV takes effect and is answered
  function void act(flit_t f);
    line_t line;
    line = line_of(f);
    if (opcode_of(f) == OP_BACK_INV) begin
      if (holds(line) != 0) set_copy(line, 0);
      answers.push_back(make_flit(32'h1 << src_of(f), OP_BINV_ACK, stop, 0, 0, line, 0));
      return;
    end
    if (opcode_of(f) == OP_RESULT_UNIQUE && holds(line) != 0) set_copy(line, 0);
    if (opcode_of(f) == OP_RESULT_SHARED && holds(line) == 2) set_copy(line, 1);
    answers.push_back(make_flit(32'h1 << src_of(f), OP_SNOOP_ACK, stop, core_of(f), txn_of(f), line, 0));
  endfunction

  // a read ends with its grant and every snoop acknowledgement, and only then
  // do snoops numbered after it see the installed copy
  function void try_finish(line_t line);
    open_read read;
    read = reads[line];
    if (!read.granted || read.acks < read.snoops) return;
    set_copy(line, read.grant);
    reads.delete(line);
    finished.push_back(line);
    foreach (read.held[i]) act(read.held[i]);
  endfunction

  function void snoop(flit_t f);
    open_read read;
    line_t line;
    line = line_of(f);
    if (eager || !reads.exists(line)) begin
      act(f);
      return;
    end
    read = reads[line];
    if (read.granted) begin
      if (number_before(number_of(f), read.number) || number_of(f) == read.number) begin
        acted_before_read++;
        act(f);
      end else begin
        waited_for_read++;
        read.held.push_back(f);
      end
      return;
    end
    if (!read.at_home) begin
      act(f);
      return;
    end
    held_before_grant++;
    read.held.push_back(f);
  endfunction

  function void grant(flit_t f);
    open_read read;
    flit_t waiting [$];
    line_t line;
    line = line_of(f);
    read = reads[line];
    last_grant = f;
    read.granted = 1;
    read.at_home = 0;
    read.grant = payload_of(f)[1:0];
    read.number = number_of(f);
    read.snoops = int'(payload_of(f)[7:2]);
    waiting = read.held;
    read.held.delete();
    foreach (waiting[i]) begin
      if (number_before(number_of(waiting[i]), read.number) || number_of(waiting[i]) == read.number) begin
        acted_before_read++;
        act(waiting[i]);
      end else begin
        waited_for_read++;
        read.held.push_back(waiting[i]);
      end
    end
    try_finish(line);
  endfunction

  // a flit for this stop's agent; returns 0 for flits that are no business of the protocol
  function bit receive(flit_t f);
    bit [3:0] opcode;
    line_t line;
    opcode = opcode_of(f);
    line = line_of(f);
    if (opcode == OP_BACK_INV) begin
      snoop(f);
      return 1;
    end
    if ((opcode == OP_RESULT_SHARED || opcode == OP_RESULT_UNIQUE) && int'(src_of(f)) != stop) begin
      snoop(f);
      return 1;
    end
    if (int'(src_of(f)) == stop && opcode == OP_RETRY && payload_of(f)[11:8] == OP_BINV_ACK) begin
      answers.push_back(make_flit(32'h1 << home_of(line), OP_BINV_ACK, stop, 0, 0, line, 0));
      return 1;
    end
    if (int'(src_of(f)) == stop && opcode == OP_RETRY) begin
      if (reads.exists(line)) begin
        open_read read;
        read = reads[line];
        read.at_home = 0;
        if (read.held.size() > 0) retries_released++;
        foreach (read.held[i]) act(read.held[i]);
        read.held.delete();
      end
      return 1;
    end
    if (int'(src_of(f)) == stop && (opcode == OP_RESULT_SHARED || opcode == OP_RESULT_UNIQUE)) begin
      if (!reads.exists(line)) begin
        board.error($sformatf("stop %0d got a grant with no read open: %s", stop, flit_text(f)));
        return 1;
      end
      grant(f);
      return 1;
    end
    if (opcode == OP_SNOOP_ACK && reads.exists(line) && reads[line].txn == txn_of(f)
        && reads[line].core == core_of(f)) begin
      reads[line].acks++;
      try_finish(line);
      return 1;
    end
    return 0;
  endfunction

endclass

// the core pair of the stop under test, on the agent ports
class core_agent;

  int own;
  stop_scoreboard board;
  directory_model model;
  tb_random rng;
  longint edge_count;
  coherent_stop protocol;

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
    protocol = new(own_stop, scoreboard);
    ring_reset();
  endfunction

  // the core pair is reset or flushed with the ring
  function void ring_reset();
    outq.delete();
    offering = 0;
    outstanding.delete();
    delayed.delete();
    stall_left = 0;
    protocol.reset();
  endfunction

  function bit quiet();
    return !offering && outq.size() == 0 && outstanding.num() == 0 && delayed.size() == 0;
  endfunction

  function void request(bit [3:0] opcode, line_t line);
    request_t entry;
    if (outstanding.exists(line)) begin
      board.error($sformatf("agent requested %s of %010h with its %s still outstanding", opcode_name(opcode), line,
                            opcode_name(outstanding[line].opcode)));
    end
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
    bit [3:0] opcode;
    if (outq.size() >= queue_target) return;
    if (rng.below(100) < remote_percent) begin
      line_t line;
      do to = rng.below(STOPS); while (to == own);
      line = make_line(25'(rng.next()), rng.below(SETS), rng.below(BANKS), to);
      opcode = rng.chance(50) ? OP_READ_SHARED : (rng.chance(50) ? OP_READ_UNIQUE : OP_EVICT);
      if (!outstanding.exists(line) && protocol.may_request(opcode, line)) request(opcode, line);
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
        opcode = model.line_valid(line) ? (rng.chance(hot_sets > 0 ? 10 : 50) ? OP_EVICT : OP_READ_UNIQUE)
                                        : (rng.chance(50) ? OP_READ_SHARED : OP_READ_UNIQUE);
        if (!protocol.may_request(opcode, line)) opcode = OP_EVICT;
        request(opcode, line);
      end
    end
  endfunction

  function void answer();
    foreach (protocol.answers[i]) begin
      if (opcode_of(protocol.answers[i]) == OP_BINV_ACK) begin
        back_inv_answered++;
        outq.push_front(protocol.answers[i]);
      end else begin
        snoops_answered++;
        outq.push_back(protocol.answers[i]);
      end
    end
    protocol.answers.delete();
    foreach (protocol.finished[i]) outstanding.delete(protocol.finished[i]);
    protocol.finished.delete();
  endfunction

  // what the core pair does with each flit it receives
  function void react(flit_t f);
    bit [3:0] opcode;
    line_t line;
    opcode = opcode_of(f);
    line = line_of(f);
    if (opcode >= OP_RESULT_SHARED && opcode <= OP_RETRY && int'(src_of(f)) == own
        && !(opcode == OP_RETRY && payload_of(f)[11:8] == OP_BINV_ACK)) begin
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
      end
      if (opcode == OP_RESULT_EVICT) outstanding.delete(line);
    end
    void'(protocol.receive(f));
    answer();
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
      if (home_bound(opcode_of(current))) protocol.request_sent(current);
      if (dest_of(current) == (32'h1 << own) && home_bound(opcode_of(current))) begin
        expect_t messages [$];
        local_sent++;
        board.local_requests++;
        model.lookup(current, 1, messages);
        foreach (messages[m]) board.expect_message(messages[m], -1);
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
