module bank_compare
  import skua_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                read_valid,
  input  logic [REQ_W-1:0]                    read_request,
  input  logic [WAYS-1:0][WORD_W-1:0] read_word,
  input  logic [WAYS-1:0]                     read_way_valid,
  input  logic [WAYS-1:0]                     read_way_hit,
  input  logic [WAYS-1:0]                     read_parity_error,
  input  logic [3:0]                          read_forward_hit,
  input  logic [ENTRIES-1:0]                  read_row_match,
  input  logic [ENTRIES-1:0]                  read_record_match,
  input  logic [ENTRIES-1:0]                  read_record_oldest,
  input  logic [ENTRIES-1:0]                  read_record_last,
  input  logic [STOPS-1:0]                    read_record_sharers,

  input  logic [WAYS-1:0]                     way_disable,
  input  logic [ENTRIES-1:0][1:0]             entry_macro,

  output logic                                compare_valid,
  output logic                                compare_reads,
  output logic [SET_W-1:0]                    compare_set,

  output logic                                ack_clear,
  output logic [ENTRIES-1:0]                  ack_select,
  output logic [STOPS-1:0]                    ack_mask,
  output logic [ENTRIES-1:0]                  ack_free,
  output logic                                age_step,
  output logic [ENTRIES-1:0]                  age_select,
  output logic                                row_read_claim,
  output logic [ENTRIES-1:0]                  row_read_select,
  input  logic [2*WORD_W-1:0]       row_read_data,

  output logic                                result_valid,
  output logic                                result_reads,
  output logic                                result_read_shared,
  output logic                                result_read_unique,
  output logic [REQ_W-1:0]                    result_request,
  output logic [STOPS-1:0]                    result_requester,
  output logic                                result_sharers_only,
  output logic                                result_sharers_join,
  output logic                                result_sharers_drop,
  output logic                                result_hit,
  output logic                                result_allocate,
  output logic                                result_retry,
  output logic                                result_record,
  output logic [2:0]                          result_way,
  output logic [WORD_W-1:0]           result_old_word,
  output logic [WORD_W-1:0]           result_partner_word,
  output logic                                result_parity_error,
  output logic [STOPS-1:0]                    result_record_sharers,
  output logic                                result_merge,
  output logic [ENTRIES-1:0]                  result_merge_select
);

  localparam int RECORD_CAP = ENTRIES - RESERVED_ROW_ENTRIES;

  function automatic logic [2:0] first_index(input logic [WAYS-1:0] vector);
    logic seen;
    seen = 1'b0;
    first_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (vector[way] && !seen) begin
        first_index = 3'(way);
      end
      seen = seen || vector[way];
    end
  endfunction

  // way data register
  logic [REQ_W-1:0]                    request;
  logic [WAYS-1:0][WORD_W-1:0]         word;
  logic [WAYS-1:0]                     parity_error;
  logic [WAYS-1:0]                     way_valid;
  logic [WAYS-1:0]                     way_hit;
  logic [3:0]                          forward_hit;
  logic [ENTRIES-1:0]                  row_match;
  logic [ENTRIES-1:0]                  record_match;
  logic [ENTRIES-1:0]                  record_oldest;
  logic [ENTRIES-1:0]                  record_last;
  logic [STOPS-1:0]                    record_sharers;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    request <= read_request;
    word <= read_word;
    parity_error <= read_parity_error;
    way_valid <= read_way_valid;
    way_hit <= read_way_hit;
    forward_hit <= read_forward_hit;
    row_match <= read_row_match;
    record_match <= read_record_match;
    record_oldest <= read_record_oldest;
    record_last <= read_record_oldest & read_record_last;
    record_sharers <= read_record_sharers;
  end

  // request decode
  logic [OPCODE_W-1:0] opcode;
  logic [STOP_W-1:0]   source;
  logic                read_shared;
  logic                read_unique;
  logic                evict;
  logic                binv_ack;

  assign opcode = request[REQ_OPCODE_LSB +: OPCODE_W];
  assign source = request[REQ_SRC_STOP_LSB +: STOP_W];
  assign compare_set = request[REQ_LINE_LSB + SET_LSB +: SET_W];
  assign read_shared = opcode == OP_READ_SHARED;
  assign read_unique = opcode == OP_READ_UNIQUE;
  assign evict = opcode == OP_EVICT;
  assign binv_ack = opcode == OP_BINV_ACK;
  assign compare_reads = compare_valid && (read_shared || read_unique || evict);

  // eviction record update for acks
  assign ack_clear = compare_valid && binv_ack;
  assign ack_select = record_oldest;
  assign ack_mask = STOPS'(1) << source;
  assign ack_free = record_last;

  // hit and allocation
  logic [WAYS-1:0] disabled;
  logic [WAYS-1:0] way_free;
  logic            hit;
  logic            has_free;
  logic [2:0]      hit_way;
  logic [2:0]      free_way;

  assign way_free = ~disabled & ~way_valid;

  assign hit = compare_reads && way_hit != '0;
  assign has_free = way_free != '0;
  assign hit_way = first_index(way_hit);
  assign free_way = first_index(way_free);

  // victim choice, kept in a register one cycle ahead; the disables seen
  // by the allocation are delayed by the same cycle so that both agree
  function automatic logic [2:0] first_enabled(input logic [2:0] pointer, input logic [WAYS-1:0] disable_mask);
    logic found;
    found = 1'b0;
    first_enabled = pointer;
    for (int step = 0; step < WAYS; step++) begin
      if (!found && !disable_mask[3'(pointer + 3'(step))]) begin
        first_enabled = 3'(pointer + 3'(step));
        found = 1'b1;
      end
    end
  endfunction

  logic [2:0]      victim_pointer;
  logic [2:0]      victim_way;
  logic [2:0]      next_pointer;

  logic [7:0]      record_count;
  logic            allocate;
  logic            evicting;
  logic            needs_record;
  logic            retry;
  logic            make_record;
  logic [2:0]      target_way;
  logic [ENTRIES-1:0] merge_select;

  assign allocate = compare_valid && (read_shared || read_unique) && !hit;
  assign evicting = allocate && !has_free;
  // a valid way always has a sharer, so every eviction leaves a record
  assign needs_record = evicting;
  assign retry = needs_record && record_count >= 8'(RECORD_CAP);
  assign make_record = needs_record && !retry;
  assign target_way = hit ? hit_way : (has_free ? free_way : victim_way);

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      merge_select[index] = row_match[index] && entry_macro[index] == target_way[2:1];
    end
  end

  // target row, from the table when it holds the row
  logic [1:0][WORD_W-1:0] target_row;
  logic                   target_parity_error;

  assign row_read_claim = compare_reads && forward_hit != 4'b0000;
  assign row_read_select = merge_select;
  assign target_row = forward_hit[target_way[2:1]] ? row_read_data : {word[{target_way[2:1], 1'b1}], word[{target_way[2:1], 1'b0}]};
  assign target_parity_error = parity_error[target_way ^ 3'd1];

  assign next_pointer = evicting && !retry ? victim_way + 3'd1 : victim_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disabled <= '0;
      victim_pointer <= '0;
      victim_way <= '0;
    end else begin
      disabled <= way_disable;
      victim_pointer <= next_pointer;
      victim_way <= first_enabled(next_pointer, way_disable);
    end
  end

  // an allocation ages the records of its own line
  assign age_step = allocate && !retry;
  assign age_select = record_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
    end else begin
      record_count <= record_count + 8'(make_record) - 8'(ack_clear && record_last != '0);
    end
  end

  // compare register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_reads <= compare_reads;
    result_read_shared <= read_shared;
    result_read_unique <= read_unique;
    result_request <= request;
    result_requester <= ack_mask;
    result_sharers_only <= (allocate && !retry) || (hit && read_unique);
    result_sharers_join <= hit && read_shared;
    result_sharers_drop <= hit && evict;
    result_hit <= hit;
    result_allocate <= allocate && !retry;
    result_retry <= retry;
    result_record <= make_record;
    result_way <= target_way;
    result_old_word <= target_row[target_way[0]];
    result_partner_word <= target_parity_error ? '0 : target_row[!target_way[0]];
    result_parity_error <= compare_reads && parity_error != '0;
    result_record_sharers <= record_sharers;
    result_merge <= forward_hit[target_way[2:1]];
    result_merge_select <= merge_select;
  end

endmodule
