import skua_tb_pkg::*;

class directory_model;

  int own;
  int record_cap;

  bit [1:0] state [BANKS][SETS][WAYS];
  bit [24:0] tag [BANKS][SETS][WAYS];
  bit [31:0] sharers [BANKS][SETS][WAYS];
  bit bad [BANKS][SETS][WAYS];

  int victim [BANKS];
  bit [9:0] number [BANKS];
  bit [7:0] disabled [BANKS];
  bit inject_armed [BANKS];
  record_t records [BANKS][$];

  int lookups [BANKS];
  int hits [BANKS];
  int misses [BANKS];
  int retries [BANKS];
  int back_invalidations [BANKS];
  int parity_errors [BANKS];

  // local lookups whose place in the bank's order is not known yet
  int open_local_ids [$];
  int open_local_banks [$];
  int local_serial;
  int record_serial;

  // skip_shared_after_downgrade leaves a downgraded entry plain shared, as the
  // planned protocol did
  bit skip_shared_after_downgrade;

  // scenario coverage
  int full_set_allocations;
  int record_hits;
  int cap_retries;
  int parity_lookups;
  int disabled_skips;
  int double_records;
  int downgraded_reads;
  int most_records;
  int unsent_records_passed;
  int dropped_acks;

  // snoop count of the last read result
  line_t last_read_line;
  int last_snoop_count;

  function new(int own_stop, int cap);
    own = own_stop;
    record_cap = cap;
    clear();
  endfunction

  function void clear();
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          state[b][s][w] = 0;
          tag[b][s][w] = 0;
          sharers[b][s][w] = 0;
          bad[b][s][w] = 0;
        end
      end
      victim[b] = 0;
      number[b] = 0;
      disabled[b] = 0;
      inject_armed[b] = 0;
      records[b].delete();
      lookups[b] = 0;
      hits[b] = 0;
      misses[b] = 0;
      retries[b] = 0;
      back_invalidations[b] = 0;
      parity_errors[b] = 0;
    end
    open_local_ids.delete();
    open_local_banks.delete();
  endfunction

  function int open_locals(int bank);
    int count;
    count = 0;
    foreach (open_local_banks[i]) if (open_local_banks[i] == bank) count++;
    return count;
  endfunction

  // the agent-to-ring queue is in order, so a delivered local result places
  // every local lookup handed over before it
  function void local_result_seen(int id);
    int found;
    found = -1;
    foreach (open_local_ids[i]) if (open_local_ids[i] == id) found = i;
    for (int i = 0; i <= found; i++) begin
      void'(open_local_ids.pop_front());
      void'(open_local_banks.pop_front());
    end
  endfunction

  // with the stop idle every local lookup has issued
  function void settle();
    open_local_ids.delete();
    open_local_banks.delete();
  endfunction

  function void back_inv_sent(int bank, int id, bit [31:0] dest);
    foreach (records[bank][i]) begin
      if (records[bank][i].id == id) records[bank][i].sent |= dest;
    end
  endfunction

  function void write_disable(int bank, bit [7:0] value);
    if (value != 8'hff) disabled[bank] = value;
  endfunction

  function void arm_inject(int bank);
    inject_armed[bank] = 1;
  endfunction

  function int records_in_use(int bank);
    return records[bank].size();
  endfunction

  function bit [31:0] record_sharers(int bank, line_t line);
    bit [31:0] result;
    result = 0;
    foreach (records[bank][i]) begin
      if (records[bank][i].line == line) result |= records[bank][i].sharers;
    end
    return result;
  endfunction

  // records of a line that list a stop, and how many of them have sent it their BACK_INV
  function int records_listing(int bank, line_t line, int stop, bit sent_only);
    int count;
    count = 0;
    foreach (records[bank][i]) begin
      if (records[bank][i].line == line && records[bank][i].sharers[stop] && (!sent_only || records[bank][i].sent[stop])) count++;
    end
    return count;
  endfunction

  function bit [31:0] line_sharers(line_t line);
    int b;
    int s;
    b = bank_of(line);
    s = set_of(line);
    for (int w = 0; w < WAYS; w++) begin
      if (state[b][s][w] != 0 && !bad[b][s][w] && tag[b][s][w] == tag_of(line)) return sharers[b][s][w];
    end
    return 0;
  endfunction

  function void show_set(int bank, int set);
    for (int w = 0; w < WAYS; w++) begin
      $display("  way %0d state %0d tag %07h sharers %08h bad %0d", w, state[bank][set][w], tag[bank][set][w],
               sharers[bank][set][w], bad[bank][set][w]);
    end
    foreach (records[bank][i]) $display("  record %0d line %010h sharers %08h sent %08h", records[bank][i].id,
                                        records[bank][i].line, records[bank][i].sharers, records[bank][i].sent);
    $display("  victim pointer %0d", victim[bank]);
  endfunction

  function bit line_valid(line_t line);
    int b;
    int s;
    b = bank_of(line);
    s = set_of(line);
    for (int w = 0; w < WAYS; w++) begin
      if (state[b][s][w] != 0 && !bad[b][s][w] && tag[b][s][w] == tag_of(line)) return 1;
    end
    return 0;
  endfunction

  function int valid_ways(int bank, int set);
    int count;
    count = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (state[bank][set][w] != 0 && !bad[bank][set][w]) count++;
    end
    return count;
  endfunction

  // a row write cleans the bad ways it covers, and an armed injection
  // spoils the lower way of the first row written
  function void write_row(int bank, int set, int way);
    int low;
    low = way & ~1;
    for (int w = low; w < low + 2; w++) begin
      if (bad[bank][set][w]) begin
        bad[bank][set][w] = 0;
        if (w != way) begin
          state[bank][set][w] = 0;
          tag[bank][set][w] = 0;
          sharers[bank][set][w] = 0;
        end
      end
    end
    if (inject_armed[bank]) begin
      bad[bank][set][low] = 1;
      inject_armed[bank] = 0;
    end
  endfunction

  function flit_t result_flit(bit [31:0] dest, bit [3:0] opcode, flit_t request, bit [9:0] bank_number,
                              int count, bit [1:0] grant, bit [3:0] retry_opcode);
    bit [21:0] payload;
    payload = {bank_number, retry_opcode, 6'(count), grant};
    return make_flit(dest, opcode, int'(src_of(request)), core_of(request), txn_of(request),
                     line_of(request), payload);
  endfunction

  function expect_t message(flit_t f, int bank, int kind, bit exact, int record, int local_id);
    expect_t entry;
    entry.flit = f;
    entry.care = CARE_ALL;
    entry.bank = bank;
    entry.kind = kind;
    entry.taken = -1;
    entry.exact = exact;
    entry.record = record;
    entry.local_id = local_id;
    return entry;
  endfunction

  // applies one lookup in bank order and returns its messages with full masks
  function void lookup(flit_t request, bit local_request, output expect_t messages[$]);
    bit [3:0] opcode;
    int r;
    line_t line;
    int b;
    int s;
    bit [31:0] rbit;
    bit parity;
    int hit;
    bit [31:0] pending;
    bit [31:0] snoop;
    int way;
    bit [1:0] grant;
    bit [9:0] bank_number;
    bit exact;
    int local_id;

    messages.delete();
    opcode = opcode_of(request);
    r = int'(src_of(request));
    line = line_of(request);
    b = bank_of(line);
    s = set_of(line);
    rbit = 32'h1 << r;
    lookups[b]++;

    // a local lookup issues some cycles after the agent hands it over, so
    // ring lookups of its bank meanwhile may come before or after it
    exact = !local_request && open_locals(b) == 0;
    local_id = -1;
    if (local_request) begin
      local_id = local_serial++;
      open_local_ids.push_back(local_id);
      open_local_banks.push_back(b);
    end
    // an acknowledgement sends no flit and takes no number
    bank_number = number[b];
    if (opcode != OP_BINV_ACK) number[b]++;

    // an acknowledgement reads no directory row and clears one record whose BACK_INV has left
    if (opcode == OP_BINV_ACK) begin
      int chosen;
      chosen = -1;
      foreach (records[b][i]) begin
        if (chosen < 0 && records[b][i].line == line && records[b][i].sharers[r]) begin
          if (records[b][i].sent[r]) chosen = i;
          else unsent_records_passed++;
        end
      end
      if (chosen < 0) begin
        dropped_acks++;
        return;
      end
      records[b][chosen].sharers[r] = 0;
      if (records[b][chosen].sharers == 0) records[b].delete(chosen);
      return;
    end

    parity = 0;
    for (int w = 0; w < WAYS; w++) parity |= bad[b][s][w];
    if (parity) begin
      parity_errors[b]++;
      parity_lookups++;
    end

    hit = -1;
    for (int w = 0; w < WAYS; w++) begin
      if (state[b][s][w] != 0 && !bad[b][s][w] && tag[b][s][w] == tag_of(line)) hit = w;
    end

    if (opcode == OP_EVICT) begin
      if (hit >= 0) begin
        hits[b]++;
        sharers[b][s][hit] &= ~rbit;
        if (sharers[b][s][hit] == 0) state[b][s][hit] = 0;
        write_row(b, s, hit);
      end
      messages.push_back(message(result_flit(rbit, OP_RESULT_EVICT, request, bank_number, 0, 0, 0), b, KIND_RESULT,
                                 exact, -1, local_id));
      return;
    end

    pending = record_sharers(b, line);
    if (pending != 0) record_hits++;
    grant = (opcode == OP_READ_SHARED) ? 2'd1 : 2'd2;

    if (hit >= 0) begin
      bit [31:0] holders;
      hits[b]++;
      holders = sharers[b][s][hit];
      if (opcode == OP_READ_SHARED) begin
        // shared after downgrade: the old owner may still hold the line
        // exclusive until its downgrade arrives, so every later reader snoops
        case (state[b][s][hit])
          2'd2: begin
            snoop = holders & ~rbit;
            state[b][s][hit] = (holders == rbit || skip_shared_after_downgrade) ? 2'd1 : 2'd3;
          end
          2'd3: begin
            snoop = holders & ~rbit;
            downgraded_reads++;
          end
          default: snoop = 0;
        endcase
        sharers[b][s][hit] = holders | rbit;
      end else begin
        snoop = holders & ~rbit;
        state[b][s][hit] = 2;
        sharers[b][s][hit] = rbit;
      end
      write_row(b, s, hit);
    end else begin
      way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (way < 0 && !disabled[b][w] && (state[b][s][w] == 0 || bad[b][s][w])) way = w;
      end
      if (way < 0) begin
        if (records[b].size() >= record_cap) begin
          retries[b]++;
          cap_retries++;
          messages.push_back(message(result_flit(rbit, OP_RETRY, request, bank_number, 0, 0, opcode), b, KIND_RESULT,
                                     exact, -1, local_id));
          return;
        end
        for (int step = 0; step < WAYS; step++) begin
          int candidate;
          candidate = (victim[b] + step) % WAYS;
          if (way < 0 && !disabled[b][candidate]) way = candidate;
          if (way < 0) disabled_skips++;
        end
        victim[b] = (way + 1) % WAYS;
        full_set_allocations++;
        begin
          record_t entry;
          line_t victim_line;
          victim_line = make_line(tag[b][s][way], s, b, own);
          entry.line = victim_line;
          entry.sharers = sharers[b][s][way];
          entry.sent = 0;
          entry.id = record_serial++;
          if (record_sharers(b, victim_line) != 0) double_records++;
          records[b].push_back(entry);
          if (records[b].size() > most_records) most_records = records[b].size();
          back_invalidations[b]++;
          messages.push_back(message(make_flit(entry.sharers, OP_BACK_INV, own, 0, 0, victim_line, {bank_number, 12'h0}),
                                     b, KIND_BACK_INV, exact, entry.id, -1));
        end
      end
      misses[b]++;
      snoop = 0;
      state[b][s][way] = grant;
      tag[b][s][way] = tag_of(line);
      sharers[b][s][way] = rbit;
      write_row(b, s, way);
    end

    snoop = (snoop | pending) & ~rbit;
    // holders unknown: snoop everyone, and a shared line lists every stop and
    // stays shared after downgrade, since a lost owner may still hold it
    if (parity) begin
      snoop = ~rbit;
      way = (hit >= 0) ? hit : way;
      if (opcode == OP_READ_SHARED) begin
        sharers[b][s][way] = 32'hffff_ffff;
        state[b][s][way] = 3;
      end
    end
    last_read_line = line;
    last_snoop_count = popcount(snoop);
    messages.push_back(message(result_flit(rbit | snoop,
                                           (opcode == OP_READ_SHARED) ? OP_RESULT_SHARED : OP_RESULT_UNIQUE,
                                           request, bank_number, popcount(snoop), grant, 0), b, KIND_RESULT,
                               exact, -1, local_id));
  endfunction

endclass
