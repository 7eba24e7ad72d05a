module bank_result
  import skua_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int URGENT_WAIT = 12
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [STOP_W-1:0]               own_stop,
  input  logic [STOPS-1:0]                cw_region,
  input  logic [STOPS-1:0]                own_onehot,

  input  logic                            result_valid,
  input  logic                            result_reads,
  input  logic                            result_read_shared,
  input  logic                            result_read_unique,
  input  logic [REQ_W-1:0]                result_request,
  input  logic [STOPS-1:0]                result_requester,
  input  logic                            result_sharers_only,
  input  logic                            result_sharers_join,
  input  logic                            result_sharers_drop,
  input  logic                            result_hit,
  input  logic                            result_allocate,
  input  logic                            result_retry,
  input  logic                            result_record,
  input  logic [2:0]                      result_way,
  input  logic [WORD_W-1:0]       result_old_word,
  input  logic [WORD_W-1:0]       result_partner_word,
  input  logic                            result_parity_error,
  input  logic [STOPS-1:0]                result_record_sharers,
  input  logic                            result_merge,
  input  logic [ENTRIES-1:0]              result_merge_select,

  input  logic [ENTRIES-1:0]              first_free,
  input  logic [ENTRIES-1:0]              second_free,
  output logic [SET_W-1:0]                write_set,
  output logic                            row_write,
  output logic [ENTRIES-1:0]              row_select,
  output logic [1:0]                      row_macro,
  output logic [2*WORD_W-1:0]   row_data,
  output logic                            record_write,
  output logic [ENTRIES-1:0]              record_select,
  output logic [WORD_W-1:0]       record_data,
  output logic [2:0]                      record_owed,
  output logic [SEQUENCE_W-1:0]           record_number,

  input  logic                            read_record,
  input  logic [SET_W-1:0]                read_set,
  input  logic [WORD_W-1:0]       read_data,
  input  logic [SEQUENCE_W-1:0]           read_number,
  input  logic [2:0]                      read_owed,
  output logic                            staging_empty,
  output logic [2:0]                      staging_owed,

  input  logic                            reserve,
  input  logic [2:0]                      credit_return,
  output logic [2:0]                      credit_ok,

  output logic [2:0]                      port_valid,
  output logic [2:0][FLIT_W-1:0]          port_flit
);


  // request fields
  logic [OPCODE_W-1:0] opcode;
  logic [STOP_W-1:0]   source;
  logic [LINE_W-1:0]   line;
  logic [STOPS-1:0]    source_onehot;
  logic                read_shared;
  logic                read_unique;

  assign opcode = result_request[REQ_OPCODE_LSB +: OPCODE_W];
  assign source = result_request[REQ_SRC_STOP_LSB +: STOP_W];
  assign line = result_request[REQ_LINE_LSB +: LINE_W];
  assign source_onehot = result_requester;
  assign read_shared = result_read_shared;
  assign read_unique = result_read_unique;

  // next state
  logic [1:0]        old_state;
  logic [STOPS-1:0]  old_sharers;
  logic [1:0]        new_state;
  logic [STOPS-1:0]  new_sharers;
  logic [STOPS-1:0]  directory_snoop;
  logic [WORD_W-1:0] new_word;

  assign old_state = result_old_word[STATE_LSB +: 2];
  assign old_sharers = result_old_word[SHARERS_LSB +: STOPS];

  // states 2 and 3 both have bit 1 set, and a shared read snoops the holders
  // of either
  always_comb begin
    directory_snoop = '0;
    if (result_hit && (read_unique || (read_shared && old_state[1]))) begin
      directory_snoop = old_sharers & ~source_onehot;
    end
  end

  // the sharer update was chosen at the compare stage; a shared read that saw
  // bad parity may have lost holders with the bad way, so every stop is kept
  // and the line is left downgraded, as its downgrades are still on the ring
  always_comb begin
    new_sharers = ({STOPS{result_sharers_only}} & source_onehot)
                  | ({STOPS{result_sharers_join}} & (old_sharers | source_onehot))
                  | ({STOPS{result_sharers_drop}} & old_sharers & ~source_onehot)
                  | {STOPS{result_parity_error & read_shared}};
    if (read_shared) begin
      if (result_parity_error || (result_hit && old_state[1] && (old_state[0] || directory_snoop != '0))) begin
        new_state = STATE_DOWNGRADED;
      end else begin
        new_state = STATE_SHARED;
      end
    end else if (read_unique) begin
      new_state = STATE_EXCLUSIVE;
    end else if ((old_sharers & ~source_onehot) == '0) begin
      new_state = STATE_INVALID;
    end else begin
      new_state = old_state;
    end
  end

  assign new_word = {new_sharers, new_state, line[TAG_LSB +: TAG_W]};

  // every hit writes its row back, changed or not, to keep the write
  // enable off the next-state logic
  assign write_set = line[SET_LSB +: SET_W];
  assign row_write = result_valid && (result_allocate || result_hit);
  assign row_select = result_merge ? result_merge_select : first_free;
  assign row_macro = result_way[2:1];
  assign row_data = result_way[0] ? {new_word, result_partner_word} : {result_partner_word, new_word};

  // the row may merge into an entry freed last cycle, which is still in the free vector
  assign record_write = result_valid && result_record;
  assign record_select = !result_merge ? second_free : (first_free == result_merge_select ? second_free : first_free);
  assign record_data = {old_sharers, line[BANK_LSB +: BANK_W], result_old_word[TAG_W-1:0]};

  logic [2:0][STOPS-1:0] region;

  assign region[0] = cw_region;
  assign region[1] = ~cw_region & ~own_onehot;
  assign region[2] = own_onehot;

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      record_owed[port] = (old_sharers & region[port]) != '0;
    end
  end

  // result message
  logic [STOPS-1:0]    snoop;
  logic [STOPS-1:0]    destination;
  logic [5:0]          snoop_count;
  logic [2:0]          result_code;
  logic [1:0]          grant;
  logic [OPCODE_W-1:0] retry_opcode;
  logic                result_send;

  always_comb begin
    if (!(read_shared || read_unique) || result_retry) begin
      snoop = '0;
    end else if (result_parity_error) begin
      snoop = ~source_onehot;
    end else begin
      snoop = (directory_snoop | result_record_sharers) & ~source_onehot;
    end
  end

  always_comb begin
    snoop_count = '0;
    for (int stop = 0; stop < STOPS; stop++) begin
      snoop_count = snoop_count + 6'(snoop[stop]);
    end
  end

  always_comb begin
    if (result_retry) begin
      result_code = OP_RETRY[2:0];
      grant = 2'd0;
    end else if (read_shared) begin
      result_code = OP_RESULT_SHARED[2:0];
      grant = GRANT_SHARED;
    end else if (read_unique) begin
      result_code = OP_RESULT_UNIQUE[2:0];
      grant = GRANT_EXCLUSIVE;
    end else begin
      result_code = OP_RESULT_EVICT[2:0];
      grant = 2'd0;
    end
  end

  assign destination = snoop | source_onehot;
  assign retry_opcode = result_retry ? opcode : 4'd0;
  assign result_send = result_valid && result_reads;

  // lookup numbers; acknowledgements send nothing and take none
  logic [SEQUENCE_W-1:0] sequence_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else begin
      sequence_number <= sequence_number + SEQUENCE_W'(result_send);
    end
  end

  assign record_number = sequence_number;

  // back-invalidation staging
  logic [LINE_W-1:0]     staging_line;
  logic [STOPS-1:0]      staging_sharers;
  logic [SEQUENCE_W-1:0] staging_number;
  logic [2:0]            uses;
  logic [2:0]            binv_send;
  logic [2:0]            binv_done;
  logic [1:0]            credit [3];
  logic [2:0]            credit_available [3];
  logic                  urgent;

  // a credit returned by the top counts in the cycle its input register holds it
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      credit_available[port] = 3'(credit[port]) + 3'(credit_return[port]);
    end
  end

  // a back-invalidation leaves only on a credit that a lookup issued in the
  // same cycle cannot also take, so the send does not wait on the issue
  // decision; once urgent, issue leaves it the last credit instead
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      uses[port] = result_send && (destination & region[port]) != '0;
      binv_send[port] = staging_owed[port] && !uses[port] && (staging_sharers & region[port]) != '0
                        && (urgent ? credit_available[port] != 3'd0 : credit_available[port] >= 3'd2);
      binv_done[port] = binv_send[port] || (staging_sharers & region[port]) == '0;
    end
  end

  assign staging_empty = staging_owed == 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_owed <= 3'b000;
    end else if (read_record) begin
      staging_owed <= read_owed;
    end else begin
      staging_owed <= staging_owed & ~binv_done;
    end
  end

  // wait of the staged record; a record is loaded only into an empty
  // staging register, so the count starts from zero
  localparam int WAIT_W = $clog2(URGENT_WAIT);

  logic [WAIT_W-1:0] staging_wait;

  always_ff @(posedge clk) begin
    if (!rst_n || staging_empty) begin
      staging_wait <= '0;
      urgent <= 1'b0;
    end else if (!urgent) begin
      staging_wait <= staging_wait + 1'b1;
      urgent <= staging_wait == WAIT_W'(URGENT_WAIT - 1);
    end
  end

  logic staging_clock;

  clock_gate u_staging_gate (
    .clk(clk),
    .enable(read_record),
    .scan_en(scan_en),
    .gated_clk(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging_sharers <= read_data[SHARERS_LSB +: STOPS];
    staging_line <= {read_data[TAG_W-1:0], read_set, read_data[TAG_W +: BANK_W], own_stop};
    staging_number <= read_number;
  end

  // result credits
  always_ff @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      if (!rst_n) begin
        credit[port] <= 2'(RESULT_BUFFER_DEPTH);
      end else begin
        credit[port] <= credit[port] + 2'(credit_return[port]) - 2'(reserve) - 2'(binv_send[port])
                        + 2'(result_send && !uses[port]);
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      if (urgent && staging_owed[port]) begin
        credit_ok[port] = credit_available[port] >= 3'd2;
      end else begin
        credit_ok[port] = credit_available[port] != 3'd0;
      end
    end
  end

  // result port registers; opcode bit 3 (set for every bank message) and
  // snoop count bit 5 never change and are not registered
  localparam int HEADER_W = 3 + STOP_W + 1 + TXN_W + LINE_W;
  localparam int FIELDS_W = HEADER_W + SEQUENCE_W + 4 + 5 + 2;

  logic [FIELDS_W-1:0] result_fields;
  logic [FIELDS_W-1:0] binv_fields;

  assign result_fields = {result_code, source, result_request[REQ_SRC_CORE_BIT], result_request[REQ_TXN_LSB +: TXN_W],
                          line, sequence_number, retry_opcode, snoop_count[4:0], grant};
  assign binv_fields = {OP_BACK_INV[2:0], own_stop, 1'b0, 8'd0, staging_line, staging_number, 4'd0, 5'd0, 2'd0};

  for (genvar port = 0; port < 3; port++) begin : g_port
    logic                port_clock;
    logic [STOPS-1:0]    mask;
    logic [FIELDS_W-1:0] fields;

    clock_gate u_gate (
      .clk(clk),
      .enable(uses[port] || binv_send[port]),
      .scan_en(scan_en),
      .gated_clk(port_clock)
    );

    always_ff @(posedge port_clock) begin
      if (uses[port]) begin
        fields <= result_fields;
      end else begin
        fields <= binv_fields;
      end
    end

    // the top rebuilds the local port's mask from its own stop number, so
    // only the ring ports register one
    if (port < 2) begin : g_mask
      always_ff @(posedge port_clock) begin
        if (uses[port]) begin
          mask <= destination & region[port];
        end else begin
          mask <= staging_sharers & region[port];
        end
      end
    end else begin : g_local
      assign mask = '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid[port] <= 1'b0;
      end else begin
        port_valid[port] <= uses[port] || binv_send[port];
      end
    end

    assign port_flit[port] = {mask, 1'b1, fields[FIELDS_W-1 -: HEADER_W + SEQUENCE_W + 4], 1'b0, fields[6:0]};
  end

  // checks
  for (genvar port = 0; port < 3; port++) begin : g_check
    logic signed [3:0] credit_next;

    assign credit_next = 4'(credit[port]) + 4'(credit_return[port]) - 4'(reserve) - 4'(binv_send[port])
                         + 4'(result_send && !uses[port]);

    // each check looks three cycles into its attempt, so a power-up state from
    // before the reset reached this module is never judged
    credit_in_range: assert property (@(posedge clk) disable iff (!rst_n) ##3
      (credit_next >= 0 && credit_next <= 4'(RESULT_BUFFER_DEPTH)));

    // a result leaves on the edge that counts its lookup, and a
    // back-invalidation carries the number of an earlier lookup, less than
    // half the number range back so that agents can still order it
    logic [SEQUENCE_W-1:0] flit_number;
    logic [SEQUENCE_W-1:0] number_distance;
    logic                  flit_number_holds;

    assign flit_number = port_flit[port][SEQUENCE_LSB +: SEQUENCE_W];
    assign number_distance = sequence_number - flit_number;
    assign flit_number_holds = !port_valid[port]
                               || (port_flit[port][OPCODE_LSB +: OPCODE_W] == OP_BACK_INV
                                   ? number_distance != '0 && !number_distance[SEQUENCE_W-1]
                                   : number_distance == SEQUENCE_W'(1));
    flit_number_order: assert property (@(posedge clk) disable iff (!rst_n) ##3 flit_number_holds);

    // a staged back-invalidation leaves within URGENT_WAIT cycles, not
    // counting urgent cycles without an unreserved credit, and three more;
    // at most three results in a row can use one port, since each holds its
    // credit from issue until the top returns it
    logic [$clog2(URGENT_WAIT + 5)-1:0] binv_wait;

    always_ff @(posedge clk) begin
      if (!rst_n || read_record) begin
        binv_wait <= '0;
      end else if (staging_owed[port] && !binv_send[port] && (!urgent || credit_available[port] != 3'd0)) begin
        binv_wait <= binv_wait + 1'b1;
      end
    end

    binv_bounded: assert property (@(posedge clk) disable iff (!rst_n) ##3 (binv_wait <= URGENT_WAIT + 3));
  end

endmodule
