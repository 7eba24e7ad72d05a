module bank_put
  import skua_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic [SET_W-1:0]                           search_set,
  input  logic [TAG_W-1:0]                           search_tag,
  input  logic [STOP_W-1:0]                          search_source,
  input  logic [2:0]                                 search_port,
  output logic [3:0]                                 forward_hit,
  output logic [3:0][1:0]                            forward_valid,
  output logic [3:0][1:0]                            forward_match,
  output logic [ENTRIES-1:0]                         row_match,
  output logic [ENTRIES-1:0]                         record_match,
  output logic [ENTRIES-1:0]                         record_oldest,
  output logic [ENTRIES-1:0]                         record_last,
  output logic [STOPS-1:0]                           record_sharers,
  output logic [ENTRIES-1:0][1:0]                    entry_macro,

  input  logic                                       ack_clear,
  input  logic [ENTRIES-1:0]                         ack_select,
  input  logic [STOPS-1:0]                           ack_mask,
  input  logic [ENTRIES-1:0]                         ack_free,
  input  logic                                       row_read_claim,
  input  logic [ENTRIES-1:0]                         row_read_select,
  input  logic                                       age_step,
  input  logic [ENTRIES-1:0]                         age_select,

  input  logic [SET_W-1:0]                           write_set,
  input  logic                                       row_write,
  input  logic [ENTRIES-1:0]                         row_select,
  input  logic [1:0]                                 row_macro,
  input  logic [2*WORD_W-1:0]              row_data,
  input  logic                                       record_write,
  input  logic [ENTRIES-1:0]                         record_select,
  input  logic [WORD_W-1:0]                  record_data,
  input  logic [2:0]                                 record_owed,
  input  logic [SEQUENCE_W-1:0]                      record_number,
  output logic [ENTRIES-1:0]                         first_free,
  output logic [ENTRIES-1:0]                         second_free,

  input  logic                                       drain,
  input  logic                                       staging_empty,
  input  logic [2:0]                                 staging_owed,
  output logic                                       drain_ready,
  output logic [SET_W-1:0]                           drain_set,
  output logic [1:0]                                 drain_macro,
  output logic [2*WORD_W-1:0]              drain_data,
  output logic                                       read_load,
  output logic [SET_W-1:0]                           read_set,
  output logic [2*WORD_W-1:0]              read_data,
  output logic [2:0]                                 read_owed,

  output logic [$clog2(ENTRIES+1)-1:0]               free_count,
  output logic [$clog2(ENTRIES+1)-1:0]               record_count
);

  localparam int ROW_W = 2 * WORD_W;
  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam int AGE_W = 3;

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] vector);
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      first_one[index] = vector[index] && !seen;
      seen = seen || vector[index];
    end
  endfunction

  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0]              entry_record;
  logic [ENTRIES-1:0]              entry_dirty;
  logic [ENTRIES-1:0][2:0]         entry_owed;
  logic [ENTRIES-1:0][SET_W-1:0]   entry_set;
  logic [ENTRIES-1:0][ROW_W-1:0]   entry_data;
  logic [ENTRIES-1:0]              read_select;
  logic                            read_row;
  logic                            read_record;
  logic [ENTRIES-1:0]              drain_entry;
  logic                            drain_stale;
  logic [ENTRIES-1:0][AGE_W-1:0]   entry_age;
  logic [ENTRIES-1:0]              staging_entry;
  logic [ENTRIES-1:0][2:0]         entry_unsent;

  // entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic                      row_here;
    logic                      record_here;
    logic                      ack_here;
    logic                      drain_here;
    logic                      load_here;
    logic                      upper_clock;
    logic                      lower_clock;
    logic                      sharers_clock;
    logic [WORD_W-1:0]         upper;
    logic [SHARERS_LSB-1:0]    lower;
    logic [STOPS-1:0]          sharers;
    logic [SET_W-1:0]          set;
    logic [1:0]                macro;
    logic                      valid;
    logic                      record;
    logic                      dirty;
    logic [2:0]                owed;
    logic [AGE_W-1:0]          age;

    assign row_here = row_write && row_select[index];
    assign record_here = record_write && record_select[index];
    assign ack_here = ack_clear && ack_select[index] && valid && record;
    assign drain_here = drain && drain_entry[index];
    assign load_here = read_load && read_select[index];

    // a record has no upper way and keeps the number of the lookup that
    // made it in the low bits of that word
    clock_gate u_upper_gate (
      .clk(clk),
      .enable(row_here || record_here),
      .scan_en(scan_en),
      .gated_clk(upper_clock)
    );

    always_ff @(posedge upper_clock) begin
      upper[WORD_W-1:SEQUENCE_W] <= row_data[ROW_W-1:WORD_W+SEQUENCE_W];
      upper[SEQUENCE_W-1:0] <= row_here ? row_data[WORD_W +: SEQUENCE_W] : record_number;
    end

    clock_gate u_lower_gate (
      .clk(clk),
      .enable(row_here || record_here),
      .scan_en(scan_en),
      .gated_clk(lower_clock)
    );

    always_ff @(posedge lower_clock) begin
      lower <= row_here ? row_data[SHARERS_LSB-1:0] : record_data[SHARERS_LSB-1:0];
      set <= write_set;
      macro <= row_macro;
    end

    clock_gate u_sharers_gate (
      .clk(clk),
      .enable(row_here || record_here || ack_here),
      .scan_en(scan_en),
      .gated_clk(sharers_clock)
    );

    always_ff @(posedge sharers_clock) begin
      if (row_here) begin
        sharers <= row_data[WORD_W-1:SHARERS_LSB];
      end else if (record_here) begin
        sharers <= record_data[WORD_W-1:SHARERS_LSB];
      end else begin
        sharers <= sharers & ~ack_mask;
      end
    end

    // a clean row is freed one cycle after its drain, so that a lookup
    // which read the old row still finds it when it merges
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (row_here || record_here) begin
        valid <= 1'b1;
      end else if (ack_here && ack_free[index]) begin
        valid <= 1'b0;
      end else if (!record && !dirty) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (row_here || record_here) begin
        record <= record_here;
      end
      if (row_here) begin
        dirty <= 1'b1;
      end else if (drain_here && !drain_stale) begin
        dirty <= 1'b0;
      end
      if (record_here) begin
        owed <= record_owed;
      end else if (load_here) begin
        owed <= 3'b000;
      end
    end

    // records of one line are told apart by age, which counts the
    // allocations of that line since the record was made
    always_ff @(posedge clk) begin
      if (record_here) begin
        age <= '0;
      end else if (age_step && age_select[index] && age != '1) begin
        age <= age + 1'b1;
      end
    end

    assign entry_age[index] = age;
    assign entry_valid[index] = valid;
    assign entry_record[index] = record;
    assign entry_dirty[index] = dirty;
    assign entry_owed[index] = owed;
    assign entry_set[index] = set;
    assign entry_macro[index] = macro;
    assign entry_data[index] = {upper, sharers, lower};
  end

  // search and forward
  logic [3:0][ENTRIES-1:0] forward_select;
  logic [ENTRIES-1:0][1:0] way_valid;
  logic [ENTRIES-1:0][1:0] way_match;

  logic [STOPS-1:0]   search_bit;
  logic [ENTRIES-1:0] record_lists;

  assign search_bit = STOPS'(1) << search_source;

  // a record's flit to a direction is unsent while the record owes it or
  // while the staging register holds the record and still owes it
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_unsent[index] = entry_owed[index] | ({3{staging_entry[index]}} & staging_owed);
    end
  end

  // for an ack from the searching stop: record_oldest picks the oldest
  // record of the line that lists the stop and has sent its back-invalidation
  // toward it, record_last marks records that the ack would empty
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      row_match[index] = entry_valid[index] && !entry_record[index] && entry_set[index] == search_set;
      record_match[index] = entry_valid[index] && entry_record[index] && entry_set[index] == search_set
                            && way_match[index][0];
      record_lists[index] = record_match[index] && (entry_data[index][WORD_W-1:SHARERS_LSB] & search_bit) != '0
                            && (entry_unsent[index] & search_port) == 3'b000;
      record_last[index] = (entry_data[index][WORD_W-1:SHARERS_LSB] & ~search_bit) == '0;
      for (int macro = 0; macro < 4; macro++) begin
        forward_select[macro][index] = row_match[index] && entry_macro[index] == 2'(macro);
      end
    end
  end

  // the tags of a row in the table are compared here, and only the
  // outcome is forwarded; the row that the lookup updates is read whole
  // one cycle later through row_read_select
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      for (int half = 0; half < 2; half++) begin
        logic [1:0] state;
        state = entry_data[index][half * WORD_W + STATE_LSB +: 2];
        way_valid[index][half] = state != STATE_INVALID;
        way_match[index][half] = entry_data[index][half * WORD_W +: TAG_W] == search_tag;
      end
    end
  end

  always_comb begin
    forward_valid = '0;
    forward_match = '0;
    record_sharers = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      for (int macro = 0; macro < 4; macro++) begin
        forward_valid[macro] = forward_valid[macro] | ({2{forward_select[macro][index]}} & way_valid[index]);
        forward_match[macro] = forward_match[macro]
                               | ({2{forward_select[macro][index]}} & way_valid[index] & way_match[index]);
      end
      record_sharers = record_sharers | ({STOPS{record_match[index]}} & entry_data[index][WORD_W-1:SHARERS_LSB]);
    end
    for (int macro = 0; macro < 4; macro++) begin
      forward_hit[macro] = forward_select[macro] != '0;
    end
  end

  always_comb begin
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] older;
    candidate = record_lists;
    for (int bit_index = AGE_W - 1; bit_index >= 0; bit_index--) begin
      for (int index = 0; index < ENTRIES; index++) begin
        older[index] = candidate[index] && entry_age[index][bit_index];
      end
      if (older != '0) begin
        candidate = older;
      end
    end
    record_oldest = first_one(candidate);
  end

  // allocation
  assign first_free = first_one(~entry_valid);
  assign second_free = first_one(~entry_valid & ~first_free);

  // occupancy, both counts from one snapshot
  logic [COUNT_W-1:0] free_sum;
  logic [COUNT_W-1:0] record_sum;

  always_comb begin
    free_sum = '0;
    record_sum = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      free_sum = free_sum + COUNT_W'(!entry_valid[index]);
      record_sum = record_sum + COUNT_W'(entry_valid[index] && entry_record[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_W'(ENTRIES);
      record_count <= '0;
    end else begin
      free_count <= free_sum;
      record_count <= record_sum;
    end
  end

  // drain and back-invalidation candidates
  logic [ENTRIES-1:0] row_dirty;
  logic [ENTRIES-1:0] record_owing;
  logic [ENTRIES-1:0] other_row;
  logic [ENTRIES-1:0] current_row;
  logic [ENTRIES-1:0] next_select;
  logic               choose_record;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      row_dirty[index] = entry_valid[index] && !entry_record[index] && entry_dirty[index];
      record_owing[index] = entry_valid[index] && entry_record[index] && entry_owed[index] != 3'b000;
    end
  end

  // the one wide read port serves drain buffer loads and record loads,
  // unless the compare stage claims it for the row its lookup will update;
  // a load that loses the port waits
  logic [ENTRIES-1:0] port_select;
  logic               load_row;

  assign port_select = row_read_claim ? row_read_select : read_select;
  assign load_row = read_row && !row_read_claim && (!drain_ready || drain);
  assign read_load = read_record && !row_read_claim;

  assign choose_record = staging_empty && !read_record && record_owing != '0;
  assign other_row = first_one(row_dirty & ~read_select & ~(drain_ready ? drain_entry : '0));
  assign current_row = read_row ? (read_select & row_dirty) : '0;

  always_comb begin
    if (choose_record) begin
      next_select = first_one(record_owing);
    end else if (load_row) begin
      next_select = other_row;
    end else if (current_row != '0) begin
      next_select = current_row;
    end else begin
      next_select = other_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
      read_row <= 1'b0;
      read_record <= 1'b0;
    end else begin
      read_select <= next_select;
      read_row <= !choose_record && next_select != '0;
      read_record <= choose_record;
    end
  end

  // the record in the staging register
  logic staging_clock;

  clock_gate u_staging_gate (
    .clk(clk),
    .enable(read_load),
    .scan_en(scan_en),
    .gated_clk(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging_entry <= read_select;
  end

  always_comb begin
    read_data = '0;
    read_set = '0;
    read_owed = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      read_data = read_data | ({ROW_W{port_select[index]}} & entry_data[index]);
      read_set = read_set | ({SET_W{read_select[index]}} & entry_set[index]);
      read_owed = read_owed | ({3{read_select[index]}} & entry_owed[index]);
    end
  end

  // drain buffer, the only source of SRAM write data; an update that merges
  // into the buffered entry after its load makes the buffer stale, and the
  // entry then stays dirty after the write and drains again
  logic [1:0] read_macro;

  always_comb begin
    read_macro = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      read_macro = read_macro | ({2{read_select[index]}} & entry_macro[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready <= 1'b0;
    end else if (load_row) begin
      drain_ready <= 1'b1;
    end else if (drain) begin
      drain_ready <= 1'b0;
    end
  end

  logic drain_clock;

  clock_gate u_drain_gate (
    .clk(clk),
    .enable(load_row),
    .scan_en(scan_en),
    .gated_clk(drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_entry <= read_select;
    drain_set <= read_set;
    drain_macro <= read_macro;
    drain_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (load_row) begin
      drain_stale <= row_write && (row_select & read_select) != '0;
    end else if (row_write && (row_select & drain_entry) != '0) begin
      drain_stale <= 1'b1;
    end
  end

  // checks
  // each check looks three cycles into its attempt, so a power-up state from
  // before the reset reached this module is never judged
  logic insert_has_entry_holds;
  assign insert_has_entry_holds = (!row_write || row_select != '0) && (!record_write || record_select != '0);
  insert_has_entry: assert property (@(posedge clk) disable iff (!rst_n) ##3 insert_has_entry_holds);
  logic record_into_free_entry_holds;
  assign record_into_free_entry_holds = !record_write || (record_select & (entry_valid | row_select)) == '0;
  record_into_free_entry: assert property (@(posedge clk) disable iff (!rst_n) ##3 record_into_free_entry_holds);
  one_read_entry: assert property (@(posedge clk) disable iff (!rst_n) ##3
    ((read_select & (read_select - 1'b1)) == '0));
  // a record is freed only after its last back-invalidation flit has left
  logic freed_record_sent_holds;
  always_comb begin
    freed_record_sent_holds = 1'b1;
    for (int index = 0; index < ENTRIES; index++) begin
      if (ack_clear && ack_select[index] && ack_free[index] && entry_valid[index] && entry_record[index]
          && entry_unsent[index] != 3'b000) begin
        freed_record_sent_holds = 1'b0;
      end
    end
  end
  freed_record_sent: assert property (@(posedge clk) disable iff (!rst_n) ##3 freed_record_sent_holds);

endmodule
