import skua_tb_pkg::*;

typedef class coherent_stop;

// the other 31 stops of both buses, as seen from the stop under test
class ring_environment;

  localparam int POSITIONS = 62;

  int own;
  directory_model model;
  stop_scoreboard board;
  tb_random rng;
  longint edge_count;

  slot_t ring [2][POSITIONS];
  slot_t history [2][3];
  bit reset_history [3];
  bit mark_outstanding [2];
  int stop_wait [STOPS][2];
  bit stop_marked [STOPS][2];

  // virtual stops
  coherent_stop stops [STOPS];
  flit_t outq [STOPS][2][$];
  request_t outstanding [bit [44:0]];
  int outstanding_count [STOPS];
  delayed_t delayed [$];
  bit [7:0] next_txn [STOPS];
  line_t held [STOPS][BANKS][$];
  int set_counter [BANKS];
  int tag_counter;
  int serial;

  // traffic settings
  bit workload_on;
  int workload_limit;
  int hold_target;
  bit flood_on;
  int flood_banks;
  int flood_limit;
  bit full_sets_on;
  int full_sets_banks;
  int hot_sets;
  int hot_tags;
  bit local_mix_on;
  int background_percent;
  int own_copy_percent;
  int snoop_percent;
  int workload_set_base;
  int workload_sets;
  int allocate_percent;
  int full_set_base;
  int full_set_count;
  int full_set_counter [BANKS];
  bit first_access;
  bit single_direction;
  bit snoop_acks_on;
  int stop_limit;
  int retry_delay;
  int retry_spread;
  int full_sets_first_bank;
  int offer_period;
  int offer_slots;
  bit hold_acks;
  bit hold_stop_acks [STOPS];
  int held_ack_stops [$];
  flit_t held_acks [$];

  // a stop whose staging buffer refuses its own grant of one line, so that the grant circulates
  int bounce_stop;
  line_t bounce_line;
  int bounce_left;
  int bounces_made;

  // measurements
  longint window_start;
  longint window_end;
  int window_lookups;
  int window_retries;
  int taken_total;
  int retried_total;
  int victim_with_request;
  int back_inv_received;
  int marks_released;
  int reserved_skips;
  int stop_marks;
  longint last_result_edge;
  int result_gap_limit;
  int max_result_gap;
  int ring_retries_after_reset;
  longint reset_release_edge;
  int first_access_checks;
  int trace_bank;
  int trace_set;

  function new(int own_stop, directory_model directory, stop_scoreboard scoreboard, tb_random random);
    own = own_stop;
    model = directory;
    board = scoreboard;
    rng = random;
    edge_count = 0;
    tag_counter = 1;
    serial = 1;
    stop_limit = 8;
    workload_limit = 6;
    hold_target = 3;
    result_gap_limit = 0;
    workload_sets = SETS;
    retry_delay = 8;
    retry_spread = 24;
    trace_bank = -1;
    if (!$value$plusargs("trace_bank=%d", trace_bank)) trace_bank = -1;
    if (!$value$plusargs("trace_set=%d", trace_set)) trace_set = -1;
    snoop_acks_on = 1;
    bounce_stop = -1;
    for (int stop = 0; stop < STOPS; stop++) stops[stop] = new(stop, scoreboard);
    // the egress at the first edge still holds the flops' power-up value
    reset_history[0] = 1;
    reset_state();
  endfunction

  function void reset_state();
    for (int d = 0; d < 2; d++) begin
      for (int p = 0; p < POSITIONS; p++) ring[d][p] = '0;
      for (int h = 0; h < 3; h++) history[d][h] = '0;
      mark_outstanding[d] = 0;
    end
    for (int s = 0; s < STOPS; s++) begin
      outq[s][0].delete();
      outq[s][1].delete();
      stop_wait[s][0] = 0;
      stop_wait[s][1] = 0;
      stop_marked[s][0] = 0;
      stop_marked[s][1] = 0;
      outstanding_count[s] = 0;
      hold_stop_acks[s] = 0;
      for (int b = 0; b < BANKS; b++) held[s][b].delete();
      stops[s].reset();
    end
    bounce_left = 0;
    outstanding.delete();
    delayed.delete();
    held_acks.delete();
    held_ack_stops.delete();
    for (int b = 0; b < BANKS; b++) set_counter[b] = 0;
  endfunction

  function int stop_at(int direction, int position);
    if (direction == DIR_CW) return (own + 1 + position / 2) % STOPS;
    return (own + 2 * STOPS - 1 - position / 2) % STOPS;
  endfunction

  function bit [44:0] key(int stop, line_t line);
    return {5'(stop), line};
  endfunction

  function int outstanding_total();
    return outstanding.num();
  endfunction

  function bit ring_empty();
    for (int d = 0; d < 2; d++) begin
      for (int p = 0; p < POSITIONS; p++) if (ring[d][p].valid) return 0;
      for (int h = 0; h < 3; h++) if (history[d][h].valid) return 0;
    end
    return 1;
  endfunction

  function bit quiet();
    if (outstanding.num() != 0 || delayed.size() != 0) return 0;
    for (int s = 0; s < STOPS; s++) if (outq[s][0].size() != 0 || outq[s][1].size() != 0) return 0;
    return ring_empty();
  endfunction

  // requests of the virtual stops
  function flit_t request_flit(int stop, bit [3:0] opcode, line_t line, bit core, bit [7:0] txn);
    return make_flit(32'h1 << own, opcode, stop, core, txn, line, 0);
  endfunction

  function flit_t new_request(int stop, bit [3:0] opcode, line_t line, bit tracked);
    request_t entry;
    if (outstanding.exists(key(stop, line))) begin
      board.error($sformatf("stop %0d requested %s of %010h with its %s still outstanding", stop,
                            opcode_name(opcode), line, opcode_name(outstanding[key(stop, line)].opcode)));
    end
    entry.opcode = opcode;
    entry.txn = next_txn[stop];
    entry.core = rng.next() & 1;
    entry.tracked = tracked;
    entry.issued = edge_count;
    next_txn[stop]++;
    outstanding[key(stop, line)] = entry;
    outstanding_count[stop]++;
    return request_flit(stop, opcode, line, entry.core, entry.txn);
  endfunction

  function bit busy_line(int stop, line_t line);
    return outstanding.exists(key(stop, line));
  endfunction

  // held lines, each listed once, are evicted by the workload when no request of theirs is outstanding
  function void hold(int stop, line_t line);
    foreach (held[stop][bank_of(line)][i]) if (held[stop][bank_of(line)][i] == line) return;
    held[stop][bank_of(line)].push_back(line);
  endfunction

  function bit take_held(int stop, int bank, output line_t line);
    foreach (held[stop][bank][i]) begin
      if (!busy_line(stop, held[stop][bank][i])) begin
        line = held[stop][bank][i];
        held[stop][bank].delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function void issue(int stop, bit [3:0] opcode, line_t line);
    flit_t f;
    f = new_request(stop, opcode, line, 1);
    outq[stop][direction_to(stop, own)].push_back(f);
  endfunction

  function void send_later(int stop, flit_t f, int delay);
    delayed_t entry;
    entry.due = edge_count + delay;
    entry.stop = stop;
    entry.direction = -1;
    entry.flit = f;
    delayed.push_back(entry);
  endfunction

  function void send_now(int stop, flit_t f, bit urgent);
    int to;
    int direction;
    to = -1;
    for (int t = 0; t < STOPS; t++) if (dest_of(f)[t]) to = t;
    direction = direction_to(stop, to);
    if (urgent) outq[stop][direction].push_front(f);
    else outq[stop][direction].push_back(f);
  endfunction

  // acknowledgements from a stop's agent
  function void answer(int stop);
    foreach (stops[stop].answers[i]) begin
      flit_t f;
      f = stops[stop].answers[i];
      if (opcode_of(f) != OP_BINV_ACK) begin
        send_now(stop, f, 0);
      end else if (hold_acks || hold_stop_acks[stop]) begin
        held_ack_stops.push_back(stop);
        held_acks.push_back(f);
      end else begin
        send_now(stop, f, 1);
      end
    end
    stops[stop].answers.delete();
    foreach (stops[stop].finished[i]) begin
      bit [44:0] k;
      k = key(stop, stops[stop].finished[i]);
      if (outstanding.exists(k)) begin
        if (outstanding[k].tracked) hold(stop, stops[stop].finished[i]);
        outstanding.delete(k);
        outstanding_count[stop]--;
      end
    end
    stops[stop].finished.delete();
  endfunction

  // what a virtual stop does with a flit addressed to it
  function void deliver(int stop, flit_t f);
    bit [3:0] opcode;
    line_t line;
    opcode = opcode_of(f);
    line = line_of(f);

    if (home_bound(opcode)) begin
      if (home_of(line) != stop) begin
        board.error($sformatf("request reached stop %0d, which is not its home: %s", stop, flit_text(f)));
        return;
      end
      remote_home(stop, f);
      return;
    end

    if (opcode == OP_BACK_INV) begin
      if (int'(src_of(f)) == own) begin
        back_inv_received++;
        if (busy_line(stop, line)) victim_with_request++;
      end
      void'(stops[stop].receive(f));
      answer(stop);
      return;
    end

    if (opcode >= OP_RESULT_SHARED && opcode <= OP_RETRY && int'(src_of(f)) == stop) begin
      bit [44:0] k;
      request_t entry;
      k = key(stop, line);
      // a retried acknowledgement is sent again, because its record waits for it
      if (opcode == OP_RETRY && payload_of(f)[11:8] == OP_BINV_ACK) begin
        send_later(stop, make_flit(32'h1 << own, OP_BINV_ACK, stop, core_of(f), txn_of(f), line, 0), 1 + rng.below(8));
        return;
      end
      if (!outstanding.exists(k)) begin
        board.error($sformatf("stop %0d got a result with no request outstanding: %s", stop, flit_text(f)));
        return;
      end
      entry = outstanding[k];
      if (entry.txn != txn_of(f) || entry.core != core_of(f)) begin
        board.error($sformatf("stop %0d got a result for another transaction (txn %02h): %s",
                              stop, entry.txn, flit_text(f)));
        return;
      end
      if (opcode == OP_RETRY) begin
        if (payload_of(f)[11:8] != entry.opcode) begin
          board.error($sformatf("retry carries the wrong opcode: %s", flit_text(f)));
        end
        void'(stops[stop].receive(f));
        answer(stop);
        send_later(stop, request_flit(stop, entry.opcode, line, entry.core, entry.txn),
                   retry_delay + rng.below(retry_spread));
        return;
      end
      if (opcode == OP_RESULT_EVICT) begin
        outstanding.delete(k);
        outstanding_count[stop]--;
        return;
      end
      void'(stops[stop].receive(f));
      answer(stop);
      return;
    end

    if (opcode >= OP_RESULT_SHARED && opcode <= OP_RESULT_UNIQUE) begin
      if (snoop_acks_on) begin
        void'(stops[stop].receive(f));
        answer(stop);
      end
      return;
    end

    if (opcode == OP_SNOOP_ACK && stops[stop].receive(f)) answer(stop);
  endfunction

  // a request of the agent under test, answered by its home
  function void remote_home(int stop, flit_t f);
    bit [3:0] opcode;
    bit [3:0] answer;
    bit [31:0] dest;
    bit [21:0] payload;
    opcode = opcode_of(f);
    if (opcode == OP_BINV_ACK) return;
    case (opcode)
      OP_READ_SHARED: answer = OP_RESULT_SHARED;
      OP_READ_UNIQUE: answer = OP_RESULT_UNIQUE;
      default: answer = OP_RESULT_EVICT;
    endcase
    payload = (answer == OP_RESULT_EVICT) ? 22'd0 : {20'd0, (opcode == OP_READ_SHARED) ? 2'd1 : 2'd2};
    if (rng.chance(10)) begin
      answer = OP_RETRY;
      payload = 22'(opcode) << 8;
    end
    dest = 32'h1 << src_of(f);
    send_later(stop, make_flit(dest, answer, int'(src_of(f)), core_of(f), txn_of(f), line_of(f), payload),
               4 + rng.below(20));
    if (rng.chance(15)) begin
      line_t victim_line;
      victim_line = make_line(25'(rng.next()), rng.below(SETS), rng.below(BANKS), stop);
      send_later(stop, make_flit(32'h1 << src_of(f), OP_BACK_INV, stop, 0, 0, victim_line, 0),
                 2 + rng.below(30));
    end
  endfunction

  // other traffic between virtual stops, some of it for the agent under test
  function void background(int stop);
    int direction;
    bit [31:0] dest;
    bit [3:0] opcode;
    bit [3:0] choices [7] = '{4'h0, 4'h5, 4'h6, 4'h7, OP_SNOOP_ACK, 4'hE, 4'hF};
    direction = rng.below(2);
    dest = 0;
    for (int n = 0; n < 1 + rng.below(3); n++) begin
      int distance;
      int to;
      distance = (direction == DIR_CW) ? 1 + rng.below(16) : 17 + rng.below(15);
      to = (stop + distance) % STOPS;
      dest[to] = 1'b1;
    end
    if (direction_to(stop, own) == direction && rng.chance(own_copy_percent)) dest[own] = 1'b1;
    if (dest[stop]) dest[stop] = 1'b0;
    if (dest == 0) return;
    serial++;
    if (dest[own] && rng.chance(snoop_percent)) begin
      int requester;
      // a snoop or back-invalidation from another home, for the agent to answer
      do requester = rng.below(STOPS); while (requester == own || requester == stop || dest[requester]);
      if (rng.chance(50)) begin
        outq[stop][direction].push_back(make_flit(dest, rng.chance(50) ? OP_RESULT_SHARED : OP_RESULT_UNIQUE,
                                                  requester, rng.next() & 1, 8'(rng.next()),
                                                  make_line(25'(serial), rng.below(SETS), rng.below(BANKS), stop),
                                                  22'h4));
      end else begin
        outq[stop][direction].push_back(make_flit(32'h1 << own, OP_BACK_INV, stop, 0, 0,
                                                  make_line(25'(serial), rng.below(SETS), rng.below(BANKS), stop), 0));
      end
      return;
    end
    opcode = choices[rng.below(7)];
    outq[stop][direction].push_back(make_flit(dest, opcode, stop, rng.next() & 1, 8'(rng.next()),
                                              40'(rng.next()) << 8 | 40'(serial & 255), 22'(serial)));
  endfunction

  // the workload: private lines, the bank fixed by the cycle of arrival
  function bit workload_request(int stop, int direction, longint arrival, output flit_t f);
    int distance;
    int bank;
    distance = (own - stop + STOPS) % STOPS;
    if (distance == 0 || distance == 16) return 0;
    if (direction_to(stop, own) != direction) return 0;
    if (outstanding_count[stop] >= workload_limit) return 0;
    bank = int'(arrival % BANKS);
    if (allocate_percent > 0 && rng.below(100) < allocate_percent) begin
      line_t line;
      line = make_line({5'(stop), 20'(tag_counter)}, full_set_base + full_set_counter[bank], bank, own);
      tag_counter++;
      full_set_counter[bank] = (full_set_counter[bank] + 1) % full_set_count;
      f = new_request(stop, OP_READ_SHARED, line, 0);
      return 1;
    end
    if (held[stop][bank].size() > 0 && (held[stop][bank].size() >= hold_target || rng.chance(40))) begin
      line_t line;
      if (take_held(stop, bank, line)) begin
        f = new_request(stop, OP_EVICT, line, 1);
        return 1;
      end
    end
    begin
      line_t line;
      line = make_line({5'(stop), 20'(tag_counter)}, workload_set_base + set_counter[bank], bank, own);
      tag_counter++;
      set_counter[bank] = (set_counter[bank] + 1) % workload_sets;
      f = new_request(stop, rng.chance(50) ? OP_READ_SHARED : OP_READ_UNIQUE, line, 1);
      return 1;
    end
  endfunction

  // a home flooded from every stop, on few banks and shared lines
  function bit flood_request(int stop, int direction, output flit_t f);
    line_t line;
    bit [3:0] opcode;
    if (direction_to(stop, own) != direction) return 0;
    if (outstanding_count[stop] >= flood_limit) return 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      line = make_line(25'(rng.below(48)), rng.below(16), rng.below(flood_banks), own);
      if (!busy_line(stop, line)) begin
        case (rng.below(4))
          0: opcode = OP_READ_UNIQUE;
          1: opcode = OP_EVICT;
          default: opcode = OP_READ_SHARED;
        endcase
        if (stops[stop].may_request(opcode, line)) begin
          f = new_request(stop, opcode, line, 0);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // few hot sets, many tags: every allocation evicts a victim
  function bit full_sets_request(int stop, int direction, output flit_t f);
    line_t line;
    bit [3:0] opcode;
    if (direction_to(stop, own) != direction) return 0;
    if (outstanding_count[stop] >= stop_limit) return 0;
    // half the time upgrade or reread a line this stop holds, so that victims often have a request outstanding
    if (rng.chance(50)) begin
      int bank;
      int set;
      bank = full_sets_first_bank + rng.below(full_sets_banks);
      set = 40 + rng.below(hot_sets);
      for (int w = 0; w < WAYS; w++) begin
        if (model.state[bank][set][w] != 0 && model.sharers[bank][set][w][stop]) begin
          line = make_line(model.tag[bank][set][w], set, bank, own);
          if (!busy_line(stop, line) && stops[stop].holds(line) != 2) begin
            opcode = (stops[stop].holds(line) == 1 || rng.chance(70)) ? OP_READ_UNIQUE : OP_READ_SHARED;
            f = new_request(stop, opcode, line, 0);
            return 1;
          end
        end
      end
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      int bank;
      bank = full_sets_first_bank + rng.below(full_sets_banks);
      line = make_line(25'(rng.below(hot_tags)), 40 + rng.below(hot_sets), bank, own);
      if (!busy_line(stop, line)) begin
        case (rng.below(10))
          0, 1, 2: opcode = OP_READ_UNIQUE;
          3: opcode = OP_EVICT;
          default: opcode = OP_READ_SHARED;
        endcase
        if (stops[stop].may_request(opcode, line)) begin
          f = new_request(stop, opcode, line, 0);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function void release_acks();
    foreach (held_acks[i]) send_now(held_ack_stops[i], held_acks[i], 0);
    held_acks.delete();
    held_ack_stops.delete();
    hold_acks = 0;
  endfunction

  function void release_first_ack();
    if (held_acks.size() == 0) return;
    send_now(held_ack_stops.pop_front(), held_acks.pop_front(), 0);
  endfunction

  function int held_acks_of(int stop, line_t line);
    int count;
    count = 0;
    foreach (held_acks[i]) if (held_ack_stops[i] == stop && line_of(held_acks[i]) == line) count++;
    return count;
  endfunction

  // the oldest held acknowledgement of one stop for one line
  function void release_ack(int stop, line_t line);
    foreach (held_acks[i]) begin
      if (held_ack_stops[i] == stop && line_of(held_acks[i]) == line) begin
        send_now(stop, held_acks[i], 0);
        held_acks.delete(i);
        held_ack_stops.delete(i);
        return;
      end
    end
  endfunction

  // with offer_period set, offer_slots slots of every offer_period may bring the stop under test a
  // home request and the rest reach it empty. Each offered slot belongs to one sender distance and
  // is left to the stops nearer the home when its owner does not fill it, so that no stop starves.
  function bit offered(int stop, int direction, longint arrival);
    int distance;
    int owner;
    if (offer_period == 0) return 1;
    if (arrival % offer_period >= offer_slots) return 0;
    distance = (direction == DIR_CW) ? (own - stop + STOPS) % STOPS : (stop - own + STOPS) % STOPS;
    owner = 1 + int'((arrival % 4 * 4 + arrival / 4) % 16);
    return distance <= owner;
  endfunction

  function bit pick(int stop, int direction, longint arrival, output flit_t f);
    bit gap;
    gap = !offered(stop, direction, arrival);
    if (outq[stop][direction].size() > 0 && !(gap && home_bound(opcode_of(outq[stop][direction][0])))) begin
      f = outq[stop][direction].pop_front();
      return 1;
    end
    if (gap) return 0;
    if (workload_on && workload_request(stop, direction, arrival, f)) return 1;
    if (flood_on && flood_request(stop, direction, f)) return 1;
    if (full_sets_on && full_sets_request(stop, direction, f)) return 1;
    return 0;
  endfunction

  function bit refuse(int stop, flit_t f);
    if (bounce_left == 0 || stop != bounce_stop || line_of(f) != bounce_line || int'(src_of(f)) != stop) return 0;
    if (opcode_of(f) != OP_RESULT_SHARED && opcode_of(f) != OP_RESULT_UNIQUE) return 0;
    bounce_left--;
    return 1;
  endfunction

  function slot_t stop_step(int direction, int position, slot_t slot);
    int stop;
    flit_t f;
    stop = stop_at(direction, position);
    if (slot.valid && dest_of(slot.flit)[stop] && refuse(stop, slot.flit)) begin
      bounces_made++;
    end else if (slot.valid && dest_of(slot.flit)[stop]) begin
      flit_t cleared;
      deliver(stop, slot.flit);
      cleared = with_dest(slot.flit, dest_of(slot.flit) & ~(32'h1 << stop));
      slot.flit = cleared;
      if (dest_of(cleared) == 0) begin
        slot.valid = 0;
        slot.flit = 0;
      end
    end
    // the virtual stops starve and reserve slots like the stop under test
    if (slot.valid) begin
      if (outq[stop][direction].size() > 0) begin
        if (stop_wait[stop][direction] >= 32 && !stop_marked[stop][direction] && !slot.reserved) begin
          slot.reserved = 1;
          slot.owner = 5'(stop);
          stop_marked[stop][direction] = 1;
          stop_marks++;
        end
        stop_wait[stop][direction]++;
      end
      return slot;
    end
    if (slot.reserved && int'(slot.owner) != stop) begin
      reserved_skips++;
      if (outq[stop][direction].size() > 0) stop_wait[stop][direction]++;
      return slot;
    end
    if (slot.reserved) stop_marked[stop][direction] = 0;
    slot.reserved = 0;
    slot.owner = 0;
    if (pick(stop, direction, edge_count + POSITIONS - position, f)) begin
      slot.valid = 1;
      slot.flit = f;
      if (home_bound(opcode_of(f))) stops[stop].request_sent(f);
    end
    stop_wait[stop][direction] = 0;
    return slot;
  endfunction

  // the stop under test, one bus: the ingress slot against the egress slot
  function void check_bus(int direction, slot_t arriving, slot_t leaving, ref flit_t taken[$]);
    string bus;
    bit [31:0] own_bit;
    bit free;
    bit clear_window;
    // the clear writes 256 sets, so no bank can take a lookup this early
    clear_window = edge_count - 2 < reset_release_edge + 250;
    bus = (direction == DIR_CW) ? "cw" : "ccw";
    own_bit = 32'h1 << own;
    free = 0;

    if (arriving.valid && (dest_of(arriving.flit) & own_bit) != 0) begin
      bit [3:0] opcode;
      opcode = opcode_of(arriving.flit);
      if (home_bound(opcode)) begin
        flit_t retry;
        retry = make_flit(32'h1 << src_of(arriving.flit), OP_RETRY, int'(src_of(arriving.flit)),
                          core_of(arriving.flit), txn_of(arriving.flit), line_of(arriving.flit),
                          22'(opcode) << 8);
        if (leaving.valid && leaving.flit == retry) begin
          board.home_retries++;
          retried_total++;
          if (edge_count - 2 >= window_start && edge_count - 2 < window_end) window_retries++;
          if (clear_window) ring_retries_after_reset++;
          passing_header(direction, arriving, leaving);
          return;
        end
        // a bank's retry of an older request of the same stop and line may take the freed slot
        if (leaving.valid && opcode_of(leaving.flit) == OP_RETRY && line_of(leaving.flit) == line_of(arriving.flit)
            && src_of(leaving.flit) == src_of(arriving.flit) && core_of(leaving.flit) == core_of(arriving.flit)
            && txn_of(leaving.flit) == txn_of(arriving.flit)) begin
          board.error($sformatf("malformed dispatch retry on %s: %s for %s", bus, flit_text(leaving.flit),
                                flit_text(arriving.flit)));
          return;
        end
        if (clear_window) board.error($sformatf("%s request taken while the banks clear: %s", bus,
                                                flit_text(arriving.flit)));
        taken.push_back(arriving.flit);
        if (edge_count - 2 >= window_start && edge_count - 2 < window_end) window_lookups++;
        taken_total++;
        free = 1;
      end else begin
        flit_t cleared;
        cleared = with_dest(arriving.flit, dest_of(arriving.flit) & ~own_bit);
        if (leaving.valid && leaving.flit == arriving.flit) begin
          board.bounces++;
          passing_header(direction, arriving, leaving);
          return;
        end
        board.copy_taken(direction, arriving.flit);
        if (dest_of(cleared) != 0) begin
          if (!leaving.valid || leaving.flit != cleared) begin
            board.error($sformatf("%s copy lost its onward flit: in %s out %s", bus, slot_text(arriving),
                                  slot_text(leaving)));
            return;
          end
          passing_header(direction, arriving, leaving);
          return;
        end
        free = 1;
      end
    end else if (arriving.valid) begin
      if (!leaving.valid || leaving.flit != arriving.flit) begin
        board.error($sformatf("%s passing flit not forwarded in one cycle: in %s out %s", bus,
                              slot_text(arriving), slot_text(leaving)));
        return;
      end
      passing_header(direction, arriving, leaving);
      return;
    end else begin
      free = 1;
    end

    // the slot is free after the ingress: it passes empty or takes an injection
    if (arriving.reserved && int'(arriving.owner) != own) begin
      if (leaving.valid || !leaving.reserved || leaving.owner != arriving.owner) begin
        board.error($sformatf("%s slot reserved by stop %0d was not passed on empty: out %s", bus,
                              arriving.owner, slot_text(leaving)));
      end
      return;
    end
    if (arriving.reserved) begin
      marks_released++;
      mark_outstanding[direction] = 0;
    end
    if (leaving.reserved) begin
      board.error($sformatf("%s free slot left marked: in %s out %s", bus, slot_text(arriving), slot_text(leaving)));
    end
    if (leaving.valid) begin
      if (edge_count - 1 <= reset_release_edge + 5) begin
        board.error($sformatf("%s injection %0d cycles after the ring reset: %s", bus,
                              edge_count - 1 - reset_release_edge, flit_text(leaving.flit)));
      end
      if (home_bound(opcode_of(leaving.flit)) && dest_of(leaving.flit) == own_bit) begin
        board.error($sformatf("local home request injected on the %s ring: %s", bus, flit_text(leaving.flit)));
        return;
      end
      board.injection(direction, leaving.flit);
      if (opcode_of(leaving.flit) >= OP_RESULT_SHARED && opcode_of(leaving.flit) <= OP_BACK_INV) begin
        last_result_edge = edge_count;
      end
    end
  endfunction

  function void passing_header(int direction, slot_t arriving, slot_t leaving);
    string bus;
    bus = (direction == DIR_CW) ? "cw" : "ccw";
    if (arriving.reserved) begin
      if (!leaving.reserved || leaving.owner != arriving.owner) begin
        board.error($sformatf("%s slot mark of stop %0d lost on a passing flit: out %s", bus, arriving.owner,
                              slot_text(leaving)));
      end
      return;
    end
    if (leaving.reserved) begin
      if (int'(leaving.owner) != own) begin
        board.error($sformatf("%s slot marked for another stop: %s", bus, slot_text(leaving)));
      end else if (mark_outstanding[direction]) begin
        board.error($sformatf("%s second slot mark while one is outstanding", bus));
      end
      mark_outstanding[direction] = 1;
      board.slot_marks++;
    end
  endfunction

  // one ring clock edge; in_reset tells that the ring domain is held this edge
  function void ring_edge(slot_t out_cw, slot_t out_ccw, bit in_reset, output slot_t in_cw, output slot_t in_ccw);
    slot_t leaving [2];
    flit_t taken [$];
    edge_count++;
    board.now = edge_count;
    leaving[0] = out_cw;
    leaving[1] = out_ccw;

    // empty slots from the second edge of the reset on
    if (reset_history[0] && reset_history[1] && edge_count >= FIRST_JUDGED_EDGE && (out_cw != 0 || out_ccw != 0)) begin
      board.error($sformatf("ring egress not all zero while the ring domain is in reset: cw %h ccw %h",
                            out_cw, out_ccw));
    end

    if (!reset_history[0] && !reset_history[1]) begin
      for (int d = 0; d < 2; d++) check_bus(d, history[d][2], leaving[d], taken);
      foreach (taken[i]) begin
        expect_t messages [$];
        if (trace_bank == bank_of(line_of(taken[i])) && trace_set == set_of(line_of(taken[i]))) begin
          $display("trace %0d taken %s", edge_count - 2, flit_text(taken[i]));
          model.show_set(trace_bank, trace_set);
        end
        model.lookup(taken[i], 0, messages);
        foreach (messages[m]) board.expect_message(messages[m], edge_count - 2);
      end
    end

    if (in_reset) begin
      reset_state();
    end else begin
      if (reset_history[0]) begin
        reset_release_edge = edge_count;
        if (first_access) begin
          int west;
          int east;
          west = (own + STOPS - 1) % STOPS;
          east = (own + 1) % STOPS;
          outq[west][DIR_CW].push_front(new_request(west, OP_READ_SHARED, make_line(25'h1234, 200, 1, own), 0));
          serial++;
          outq[east][DIR_CCW].push_front(make_flit(32'h1 << ((own + STOPS - 6) % STOPS), 4'h5, east, 0, 8'h5a,
                                                   40'(serial), 22'(serial)));
          first_access_checks++;
        end
      end
      for (int i = delayed.size() - 1; i >= 0; i--) begin
        if (delayed[i].due <= edge_count) begin
          send_now(delayed[i].stop, delayed[i].flit, 0);
          delayed.delete(i);
        end
      end
      if (background_percent > 0) begin
        for (int s = 0; s < STOPS; s++) begin
          if (s != own && outq[s][0].size() + outq[s][1].size() < 4 && rng.below(1000) < background_percent) background(s);
        end
      end
      for (int d = 0; d < 2; d++) begin
        for (int p = POSITIONS - 1; p > 0; p--) begin
          slot_t moved;
          moved = ring[d][p - 1];
          if (p % 2 == 1) moved = stop_step(d, p, moved);
          ring[d][p] = moved;
        end
        ring[d][0] = reset_history[0] ? slot_t'(0) : leaving[d];
      end
    end

    if (result_gap_limit > 0 && board.ring_expect[0].size() + board.ring_expect[1].size() > 0) begin
      if (edge_count - last_result_edge > max_result_gap) max_result_gap = int'(edge_count - last_result_edge);
      if (edge_count - last_result_edge == result_gap_limit) begin
        board.error($sformatf("no home result left the stop for %0d cycles with %0d pending", result_gap_limit,
                              board.ring_expect[0].size() + board.ring_expect[1].size()));
      end
    end else begin
      last_result_edge = edge_count;
    end

    for (int d = 0; d < 2; d++) begin
      history[d][2] = history[d][1];
      history[d][1] = history[d][0];
      history[d][0] = in_reset ? slot_t'(0) : ring[d][POSITIONS - 1];
    end
    reset_history[2] = reset_history[1];
    reset_history[1] = reset_history[0];
    reset_history[0] = in_reset;
    in_cw = history[0][0];
    in_ccw = history[1][0];
  endfunction

endclass
