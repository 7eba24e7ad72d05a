module filter_bank
  import skua_pkg::*;
#(
  parameter int PUT_ENTRIES = 28
) (
  input  logic                        clk_ring,
  input  logic                        rst_n,
  input  logic [STOP_W-1:0]           stop_id,

  input  logic [1:0]                  lookup_valid,
  input  logic [REQ_W-1:0]            lookup_req0,
  input  logic [REQ_W-1:0]            lookup_req1,
  output logic                        lookup_credit,

  output logic                        result_cw_valid,
  output logic                        result_ccw_valid,
  output logic                        result_local_valid,
  output logic [FLIT_W-1:0]           result_cw_flit,
  output logic [FLIT_W-1:0]           result_ccw_flit,
  output logic [DEST_LSB-1:0]         result_local_flit,
  input  logic                        result_cw_credit,
  input  logic                        result_ccw_credit,
  input  logic                        result_local_credit,

  input  logic                        csr_req,
  input  logic                        csr_write,
  input  logic [3:0]                  csr_addr,
  input  logic [31:0]                 csr_wdata,
  output logic                        csr_ack,
  output logic [31:0]                 csr_rdata,

  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int ROW_W = 2 * WORD_W;
  localparam int COUNT_W = $clog2(PUT_ENTRIES + 1);

  assign scan_out = '0;

  // input registers
  logic [STOP_W-1:0] own_stop;
  logic [1:0]        input_valid;
  logic [REQ_W-1:0]  input_request0;
  logic [REQ_W-1:0]  input_request1;
  logic [2:0]        credit_return;
  logic              access;
  logic              access_write;
  logic [3:0]        access_address;
  logic [WAYS-1:0]   access_wdata;

  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      input_valid <= 2'b00;
      credit_return <= 3'b000;
      access <= 1'b0;
    end else begin
      input_valid <= lookup_valid;
      credit_return <= {result_local_credit, result_ccw_credit, result_cw_credit};
      access <= csr_req;
    end
  end

  always_ff @(posedge clk_ring) begin
    own_stop <= stop_id;
    input_request0 <= lookup_req0;
    input_request1 <= lookup_req1;
    access_write <= csr_write;
    access_address <= csr_addr;
    access_wdata <= csr_wdata[WAYS-1:0];
  end

  // ring directions seen from this stop; stop i + 16 is clockwise exactly
  // when stop i is not, so only the lower half of the mask is registered
  logic [STOPS/2-1:0] cw_lower;
  logic [STOPS-1:0]   cw_region;
  logic [STOPS-1:0]   own_onehot;

  always_ff @(posedge clk_ring) begin
    for (int stop = 0; stop < STOPS; stop++) begin
      logic [STOP_W-1:0] distance;
      distance = STOP_W'(stop) - own_stop;
      if (stop < STOPS / 2) begin
        cw_lower[stop] <= distance != '0 && distance <= STOP_W'(STOPS / 2);
      end
      own_onehot[stop] <= distance == '0;
    end
  end

  assign cw_region = {~cw_lower, cw_lower};

  // lookup queue
  logic                stored_valid;
  logic [REQ_W-1:0]    stored_request;
  logic [OPCODE_W-1:0] stored_opcode;
  logic [SET_W-1:0]    stored_set;
  logic                issue;

  bank_lookup_queue u_queue (
    .clk(clk_ring),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(input_valid),
    .push_request0(input_request0),
    .push_request1(input_request1),
    .pop(issue),
    .stored_valid(stored_valid),
    .stored_request(stored_request),
    .stored_opcode(stored_opcode),
    .stored_set(stored_set)
  );

  // directory clear after reset
  logic             clearing;
  logic [SET_W-1:0] clear_set;
  logic [3:0]       initial_credits;

  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      clearing <= clear_set != '1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      initial_credits <= 4'(LOOKUP_QUEUE_DEPTH);
      lookup_credit <= 1'b0;
    end else begin
      lookup_credit <= issue || (!clearing && initial_credits != '0);
      if (!clearing && initial_credits != '0 && !issue) begin
        initial_credits <= initial_credits - 1'b1;
      end
    end
  end

  // issue
  logic                   read_valid;
  logic                   read_reads;
  logic [REQ_W-1:0]       read_request;
  logic                   compare_valid;
  logic                   compare_reads;
  logic [SET_W-1:0]       compare_set;
  logic                   result_valid;
  logic                   result_reads;
  logic                   retired_reads;
  logic [COUNT_W-1:0]     free_count;
  logic [COUNT_W-1:0]     records_in_table;
  logic [2:0]             credit_ok;
  logic                   drain_ready;
  logic                   row_read_claim;
  logic [2:0][REQ_W-1:0]  candidate;
  logic [2:0][OPCODE_W-1:0] candidate_opcode;
  logic [2:0][SET_W-1:0]  candidate_set;
  logic [2:0]             candidate_reads;
  logic [2:0]             candidate_hazard;
  logic                   head_valid;
  logic [REQ_W-1:0]       head_request;
  logic [SET_W-1:0]       head_set;
  logic                   head_reads;
  logic                   set_hazard;
  logic [2:0]             pending_reads;
  logic                   put_ok;
  logic                   read_issue;
  logic                   drain;

  // the head is the oldest stored lookup, else input lane 0, else lane 1;
  // each candidate is decoded and checked before the choice to keep the
  // path to the macro address short
  assign candidate[0] = stored_request;
  assign candidate[1] = input_request0;
  assign candidate[2] = input_request1;
  assign candidate_opcode[0] = stored_opcode;
  assign candidate_opcode[1] = input_request0[REQ_OPCODE_LSB +: OPCODE_W];
  assign candidate_opcode[2] = input_request1[REQ_OPCODE_LSB +: OPCODE_W];
  assign candidate_set[0] = stored_set;
  assign candidate_set[1] = input_request0[REQ_LINE_LSB + SET_LSB +: SET_W];
  assign candidate_set[2] = input_request1[REQ_LINE_LSB + SET_LSB +: SET_W];

  // a lookup waits while an older lookup to its set has not reached the
  // result stage, so its pending-update search sees every older update
  always_comb begin
    for (int source = 0; source < 3; source++) begin
      candidate_reads[source] = candidate_opcode[source] == OP_READ_SHARED || candidate_opcode[source] == OP_READ_UNIQUE
                                || candidate_opcode[source] == OP_EVICT;
      candidate_hazard[source] = (read_valid && read_request[REQ_LINE_LSB + SET_LSB +: SET_W] == candidate_set[source])
                                 || (compare_valid && compare_set == candidate_set[source]);
    end
  end

  assign head_valid = stored_valid || input_valid != 2'b00;

  always_comb begin
    if (stored_valid) begin
      head_request = candidate[0];
      head_set = candidate_set[0];
      head_reads = candidate_reads[0];
      set_hazard = candidate_hazard[0];
    end else if (input_valid[0]) begin
      head_request = candidate[1];
      head_set = candidate_set[1];
      head_reads = candidate_reads[1];
      set_hazard = candidate_hazard[1];
    end else begin
      head_request = candidate[2];
      head_set = candidate_set[2];
      head_reads = candidate_reads[2];
      set_hazard = candidate_hazard[2];
    end
  end

  // each lookup in flight holds two pending-update entries until the cycle
  // after its result, because the free count is registered
  assign pending_reads = 3'(read_valid && read_reads) + 3'(compare_reads) + 3'(result_valid && result_reads)
                         + 3'(retired_reads);
  assign put_ok = free_count >= COUNT_W'(2 * pending_reads + 2);

  assign issue = head_valid && !clearing && !set_hazard && (!head_reads || (put_ok && credit_ok == 3'b111));
  assign read_issue = issue && head_reads;
  assign drain = drain_ready && !read_issue;

  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      retired_reads <= 1'b0;
    end else begin
      read_valid <= issue;
      retired_reads <= result_valid && result_reads;
    end
  end

  always_ff @(posedge clk_ring) begin
    read_reads <= head_reads;
    read_request <= head_request;
  end

  // directory macros
  logic [SET_W-1:0]     drain_set;
  logic [1:0]           drain_macro;
  logic [ROW_W-1:0]     drain_data;
  logic [SET_W-1:0]     put_read_set;
  logic [ROW_W-1:0]     put_read_data;
  logic                 inject_armed;
  logic [PARITY_W-1:0]  upper_parity;
  logic [PARITY_W-1:0]  lower_parity;
  logic [SET_W-1:0]     sram_address;
  logic [2*WAY_W-1:0]   sram_write_data;
  logic [3:0][2*WAY_W-1:0] sram_read_data;

  bank_way_parity u_upper_parity (
    .word(drain_data[ROW_W-1:WORD_W]),
    .parity(upper_parity)
  );

  bank_way_parity u_lower_parity (
    .word(drain_data[WORD_W-1:0]),
    .parity(lower_parity)
  );

  // the cleared row is all zero, which has good parity
  assign sram_address = clearing ? clear_set : (read_issue ? head_set : drain_set);
  assign sram_write_data = clearing ? '0
                           : {upper_parity, drain_data[ROW_W-1:WORD_W],
                              lower_parity ^ {4'b0000, inject_armed}, drain_data[WORD_W-1:0]};

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_256x128 u_sram (
      .clk(clk_ring),
      .enable(clearing || read_issue || (drain && drain_macro == 2'(macro))),
      .write(!read_issue),
      .address(sram_address),
      .write_data(sram_write_data),
      .read_data(sram_read_data[macro])
    );
  end

  // the tag compare and the pending-update search run beside the SRAM
  // access rather than at the compare stage, and only hit and valid bits per
  // way go to the edge 4 register; the set hazard rule has every older
  // update of the set in the table before the search
  logic [3:0]                          forward_hit;
  logic [3:0][1:0]                     forward_valid;
  logic [3:0][1:0]                     forward_match;
  logic [PUT_ENTRIES-1:0]              row_match;
  logic [PUT_ENTRIES-1:0]              record_match;
  logic [PUT_ENTRIES-1:0]              record_oldest;
  logic [PUT_ENTRIES-1:0]              record_last;
  logic [STOPS-1:0]                    record_sharers;
  logic [WAYS-1:0][WORD_W-1:0]         read_word;
  logic [WAYS-1:0]                     read_way_valid;
  logic [WAYS-1:0]                     read_way_hit;
  logic [WAYS-1:0]                     read_parity_error;
  logic [TAG_W-1:0]                    read_tag;

  assign read_tag = read_request[REQ_LINE_LSB + TAG_LSB +: TAG_W];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [WAY_W-1:0]    stored;
    logic [PARITY_W-1:0] expected;
    logic                bad;
    logic                stored_live;

    assign stored = sram_read_data[way / 2][(way % 2) * WAY_W +: WAY_W];

    bank_way_parity u_parity (
      .word(stored[WORD_W-1:0]),
      .parity(expected)
    );

    assign bad = expected != stored[WAY_W-1:WORD_W];
    assign stored_live = !bad && stored[STATE_LSB +: 2] != STATE_INVALID;
    assign read_word[way] = stored[WORD_W-1:0];
    assign read_way_valid[way] = forward_hit[way / 2] ? forward_valid[way / 2][way % 2] : stored_live;
    assign read_way_hit[way] = forward_hit[way / 2] ? forward_match[way / 2][way % 2]
                                                    : stored_live && stored[TAG_W-1:0] == read_tag;
    assign read_parity_error[way] = read_reads && !forward_hit[way / 2] && bad;
  end

  // pending-update table
  logic [PUT_ENTRIES-1:0][1:0] entry_macro;
  logic                        ack_clear;
  logic [PUT_ENTRIES-1:0]      ack_select;
  logic [STOPS-1:0]            ack_mask;
  logic [PUT_ENTRIES-1:0]      ack_free;
  logic                        age_step;
  logic [PUT_ENTRIES-1:0]      row_read_select;
  logic [PUT_ENTRIES-1:0]      age_select;
  logic [SET_W-1:0]            write_set;
  logic                        row_write;
  logic [PUT_ENTRIES-1:0]      row_select;
  logic [1:0]                  row_macro;
  logic [ROW_W-1:0]            row_data;
  logic                        record_write;
  logic [PUT_ENTRIES-1:0]      record_select;
  logic [WORD_W-1:0]           record_data;
  logic [2:0]                  record_owed;
  logic [SEQUENCE_W-1:0]       record_number;
  logic [PUT_ENTRIES-1:0]      first_free;
  logic [PUT_ENTRIES-1:0]      second_free;
  logic                        staging_empty;
  logic [2:0]                  staging_owed;
  logic [2:0]                  read_source_port;
  logic                        put_read_load;
  logic [2:0]                  put_read_owed;

  // direction of the lookup's source, for the acknowledgement search
  logic [STOP_W-1:0] read_source;

  assign read_source = read_request[REQ_SRC_STOP_LSB +: STOP_W];
  assign read_source_port = {own_onehot[read_source], !cw_region[read_source] && !own_onehot[read_source],
                             cw_region[read_source]};

  bank_put #(
    .ENTRIES(PUT_ENTRIES)
  ) u_put (
    .clk(clk_ring),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .search_set(read_request[REQ_LINE_LSB + SET_LSB +: SET_W]),
    .search_tag(read_tag),
    .search_source(read_source),
    .search_port(read_source_port),
    .forward_hit(forward_hit),
    .forward_valid(forward_valid),
    .forward_match(forward_match),
    .row_match(row_match),
    .record_match(record_match),
    .record_oldest(record_oldest),
    .record_last(record_last),
    .record_sharers(record_sharers),
    .entry_macro(entry_macro),
    .ack_clear(ack_clear),
    .ack_select(ack_select),
    .ack_mask(ack_mask),
    .ack_free(ack_free),
    .row_read_claim(row_read_claim),
    .row_read_select(row_read_select),
    .age_step(age_step),
    .age_select(age_select),
    .write_set(write_set),
    .row_write(row_write),
    .row_select(row_select),
    .row_macro(row_macro),
    .row_data(row_data),
    .record_write(record_write),
    .record_select(record_select),
    .record_data(record_data),
    .record_owed(record_owed),
    .record_number(record_number),
    .first_free(first_free),
    .second_free(second_free),
    .drain(drain),
    .staging_empty(staging_empty),
    .staging_owed(staging_owed),
    .drain_ready(drain_ready),
    .drain_set(drain_set),
    .drain_macro(drain_macro),
    .drain_data(drain_data),
    .read_load(put_read_load),
    .read_set(put_read_set),
    .read_data(put_read_data),
    .read_owed(put_read_owed),
    .free_count(free_count),
    .record_count(records_in_table)
  );

  // compare
  logic [WAYS-1:0]             way_disable;
  logic [REQ_W-1:0]            result_request;
  logic                        result_read_shared;
  logic                        result_read_unique;
  logic [STOPS-1:0]            result_requester;
  logic                        result_sharers_only;
  logic                        result_sharers_join;
  logic                        result_sharers_drop;
  logic                        result_hit;
  logic                        result_allocate;
  logic                        result_retry;
  logic                        result_record;
  logic [2:0]                  result_way;
  logic [WORD_W-1:0]           result_old_word;
  logic [WORD_W-1:0]           result_partner_word;
  logic                        result_parity_error;
  logic [STOPS-1:0]            result_record_sharers;
  logic                        result_merge;
  logic [PUT_ENTRIES-1:0]      result_merge_select;

  bank_compare #(
    .ENTRIES(PUT_ENTRIES)
  ) u_compare (
    .clk(clk_ring),
    .rst_n(rst_n),
    .read_valid(read_valid),
    .read_request(read_request),
    .read_word(read_word),
    .read_way_valid(read_way_valid),
    .read_way_hit(read_way_hit),
    .read_parity_error(read_parity_error),
    .read_forward_hit(forward_hit),
    .read_row_match(row_match),
    .read_record_match(record_match),
    .read_record_oldest(record_oldest),
    .read_record_last(record_last),
    .read_record_sharers(record_sharers),
    .way_disable(way_disable),
    .entry_macro(entry_macro),
    .compare_valid(compare_valid),
    .compare_reads(compare_reads),
    .compare_set(compare_set),
    .ack_clear(ack_clear),
    .ack_select(ack_select),
    .ack_mask(ack_mask),
    .ack_free(ack_free),
    .age_step(age_step),
    .age_select(age_select),
    .row_read_claim(row_read_claim),
    .row_read_select(row_read_select),
    .row_read_data(put_read_data),
    .result_valid(result_valid),
    .result_reads(result_reads),
    .result_read_shared(result_read_shared),
    .result_read_unique(result_read_unique),
    .result_request(result_request),
    .result_requester(result_requester),
    .result_sharers_only(result_sharers_only),
    .result_sharers_join(result_sharers_join),
    .result_sharers_drop(result_sharers_drop),
    .result_hit(result_hit),
    .result_allocate(result_allocate),
    .result_retry(result_retry),
    .result_record(result_record),
    .result_way(result_way),
    .result_old_word(result_old_word),
    .result_partner_word(result_partner_word),
    .result_parity_error(result_parity_error),
    .result_record_sharers(result_record_sharers),
    .result_merge(result_merge),
    .result_merge_select(result_merge_select)
  );

  // result
  logic [2:0]              port_valid;
  logic [2:0][FLIT_W-1:0]  port_flit;

  bank_result #(
    .ENTRIES(PUT_ENTRIES)
  ) u_result (
    .clk(clk_ring),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .own_stop(own_stop),
    .cw_region(cw_region),
    .own_onehot(own_onehot),
    .result_valid(result_valid),
    .result_reads(result_reads),
    .result_read_shared(result_read_shared),
    .result_read_unique(result_read_unique),
    .result_request(result_request),
    .result_requester(result_requester),
    .result_sharers_only(result_sharers_only),
    .result_sharers_join(result_sharers_join),
    .result_sharers_drop(result_sharers_drop),
    .result_hit(result_hit),
    .result_allocate(result_allocate),
    .result_retry(result_retry),
    .result_record(result_record),
    .result_way(result_way),
    .result_old_word(result_old_word),
    .result_partner_word(result_partner_word),
    .result_parity_error(result_parity_error),
    .result_record_sharers(result_record_sharers),
    .result_merge(result_merge),
    .result_merge_select(result_merge_select),
    .first_free(first_free),
    .second_free(second_free),
    .write_set(write_set),
    .row_write(row_write),
    .row_select(row_select),
    .row_macro(row_macro),
    .row_data(row_data),
    .record_write(record_write),
    .record_select(record_select),
    .record_data(record_data),
    .record_owed(record_owed),
    .record_number(record_number),
    .read_record(put_read_load),
    .read_set(put_read_set),
    .read_data(put_read_data[WORD_W-1:0]),
    .read_number(put_read_data[WORD_W +: SEQUENCE_W]),
    .read_owed(put_read_owed),
    .staging_empty(staging_empty),
    .staging_owed(staging_owed),
    .reserve(read_issue),
    .credit_return(credit_return),
    .credit_ok(credit_ok),
    .port_valid(port_valid),
    .port_flit(port_flit)
  );

  assign result_cw_valid = port_valid[0];
  assign result_ccw_valid = port_valid[1];
  assign result_local_valid = port_valid[2];
  assign result_cw_flit = port_flit[0];
  assign result_ccw_flit = port_flit[1];
  assign result_local_flit = port_flit[2][DEST_LSB-1:0];

  // registers and counters
  bank_registers u_registers (
    .clk(clk_ring),
    .rst_n(rst_n),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(csr_ack),
    .access_rdata(csr_rdata),
    .count_lookup(read_valid),
    .count_hit(result_valid && result_hit),
    .count_miss(result_valid && result_allocate),
    .count_retry(result_valid && result_retry),
    .count_record(result_valid && result_record),
    .count_parity_error(result_valid && result_parity_error),
    .entries_used(8'(PUT_ENTRIES) - 8'(free_count)),
    .records_used(8'(records_in_table)),
    .inject_done(drain && inject_armed),
    .way_disable(way_disable),
    .inject_armed(inject_armed)
  );

endmodule
