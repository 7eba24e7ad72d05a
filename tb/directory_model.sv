import skua_tb_pkg::*;

class directory_model;

  int own;
  int record_cap;

  bit [1:0] state [BANKS][SETS][WAYS];
  bit [24:0] tag [BANKS][SETS][WAYS];
  bit [31:0] sharers [BANKS][SETS][WAYS];
  bit bad [BANKS][SETS][WAYS];

  int victim [BANKS];
  bit [7:0] disabled [BANKS];
  bit inject_armed [BANKS];
  record_t records [BANKS][$];

  int lookups [BANKS];
  int hits [BANKS];
  int misses [BANKS];
  int retries [BANKS];
  int back_invalidations [BANKS];
  int parity_errors [BANKS];

  // scenario coverage
  int full_set_allocations;
  int record_hits;
  int cap_retries;
  int parity_lookups;
  int disabled_skips;
  int double_records;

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

  function void show_set(int bank, int set);
    for (int w = 0; w < WAYS; w++) begin
      $display("  way %0d state %0d tag %07h sharers %08h bad %0d", w, state[bank][set][w], tag[bank][set][w],
               sharers[bank][set][w], bad[bank][set][w]);
    end
    foreach (records[bank][i]) $display("  record %0d line %010h sharers %08h", i, records[bank][i].line,
                                        records[bank][i].sharers);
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

  function flit_t result_flit(bit [31:0] dest, bit [3:0] opcode, flit_t request,
                              int count, bit [1:0] grant, bit [3:0] retry_opcode);
    bit [21:0] payload;
    payload = {10'b0, retry_opcode, 6'(count), grant};
    return make_flit(dest, opcode, int'(src_of(request)), core_of(request), txn_of(request),
                     line_of(request), payload);
  endfunction

  // applies one lookup in bank order and returns its messages with full masks
  function void lookup(flit_t request, output flit_t messages[$], output int kinds[$]);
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

    messages.delete();
    kinds.delete();
    opcode = opcode_of(request);
    r = int'(src_of(request));
    line = line_of(request);
    b = bank_of(line);
    s = set_of(line);
    rbit = 32'h1 << r;
    lookups[b]++;

    // an acknowledgement reads no directory row
    if (opcode == OP_BINV_ACK) begin
      foreach (records[b][i]) begin
        if (records[b][i].line == line && records[b][i].sharers[r]) begin
          records[b][i].sharers[r] = 0;
          if (records[b][i].sharers == 0) records[b].delete(i);
          break;
        end
      end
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
      messages.push_back(result_flit(rbit, OP_RESULT_EVICT, request, 0, 0, 0));
      kinds.push_back(KIND_RESULT);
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
        if (state[b][s][hit] == 2 && holders != rbit) snoop = holders & ~rbit;
        else snoop = 0;
        state[b][s][hit] = 1;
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
          messages.push_back(result_flit(rbit, OP_RETRY, request, 0, 0, opcode));
          kinds.push_back(KIND_RESULT);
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
          if (record_sharers(b, victim_line) != 0) double_records++;
          records[b].push_back(entry);
          back_invalidations[b]++;
          messages.push_back(make_flit(entry.sharers, OP_BACK_INV, own, 0, 0, victim_line, 0));
          kinds.push_back(KIND_BACK_INV);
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
    // holders unknown: snoop everyone, and a shared line lists every stop
    if (parity) begin
      snoop = ~rbit;
      way = (hit >= 0) ? hit : way;
      if (opcode == OP_READ_SHARED) sharers[b][s][way] = 32'hffff_ffff;
    end
    last_read_line = line;
    last_snoop_count = popcount(snoop);
    messages.push_back(result_flit(rbit | snoop,
                                   (opcode == OP_READ_SHARED) ? OP_RESULT_SHARED : OP_RESULT_UNIQUE,
                                   request, popcount(snoop), grant, 0));
    kinds.push_back(KIND_RESULT);
  endfunction

endclass
