module home_dispatch
  import skua_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cw_valid,
  input  logic [REQ_W-1:0]      cw_request,
  output logic                  cw_taken,
  input  logic                  ccw_valid,
  input  logic [REQ_W-1:0]      ccw_request,
  output logic                  ccw_taken,
  input  logic                  local_valid,
  input  logic [REQ_W-1:0]      local_request,
  output logic                  local_taken,

  input  logic [3:0]            lookup_credit,
  output logic [3:0][1:0]       lookup_valid,
  output logic [3:0][REQ_W-1:0] lookup_request0,
  output logic [3:0][REQ_W-1:0] lookup_request1,
  output logic [3:0]            clear_done
);

  localparam int CREDIT_W = $clog2(LOOKUP_QUEUE_DEPTH + 1);

  // credit count with its two flags kept as registers
  logic [3:0][CREDIT_W-1:0] credit_count;
  logic [3:0]               has_one;
  logic [3:0]               has_two;

  // bank of each request
  logic [BANK_W-1:0] cw_bank;
  logic [BANK_W-1:0] ccw_bank;
  logic [BANK_W-1:0] local_bank;
  logic [3:0]        cw_to;
  logic [3:0]        ccw_to;
  logic [3:0]        local_to;

  assign cw_bank = cw_request[REQ_LINE_LSB + BANK_LSB +: BANK_W];
  assign ccw_bank = ccw_request[REQ_LINE_LSB + BANK_LSB +: BANK_W];
  assign local_bank = local_request[REQ_LINE_LSB + BANK_LSB +: BANK_W];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      cw_to[bank] = cw_valid & (cw_bank == BANK_W'(bank));
      ccw_to[bank] = ccw_valid & (ccw_bank == BANK_W'(bank));
      local_to[bank] = local_valid & (local_bank == BANK_W'(bank));
    end
  end

  // ring requests first, cw ahead of ccw
  logic       same_bank;
  logic [1:0] ring_requests;

  assign same_bank = cw_bank == ccw_bank;
  assign cw_taken = cw_valid & has_one[cw_bank];
  assign ccw_taken = ccw_valid & ((cw_taken & same_bank) ? has_two[ccw_bank] : has_one[ccw_bank]);

  // the local request counts the ring requests to its bank whether taken or
  // not, which keeps the ring take off its path and is exact because a
  // refused ring request leaves no credit for it either
  assign ring_requests = {1'b0, cw_to[local_bank]} + {1'b0, ccw_to[local_bank]};

  always_comb begin
    case (ring_requests)
      2'd0: local_taken = local_valid & has_one[local_bank];
      2'd1: local_taken = local_valid & has_two[local_bank];
      default: local_taken = 1'b0;
    endcase
  end

  logic [3:0][1:0] taken_count;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      taken_count[bank] = {1'b0, cw_to[bank] & cw_taken} + {1'b0, ccw_to[bank] & ccw_taken} + {1'b0, local_to[bank] & local_taken};
    end
  end

  // the three possible next counts come from registers, so the late take
  // decision only selects one
  logic [3:0][CREDIT_W-1:0] credit_base;
  logic [3:0][CREDIT_W-1:0] credit_less_one;
  logic [3:0][CREDIT_W-1:0] credit_less_two;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      credit_base[bank] = credit_count[bank] + CREDIT_W'(lookup_credit[bank]);
      credit_less_one[bank] = credit_base[bank] - 1'b1;
      credit_less_two[bank] = credit_base[bank] - CREDIT_W'(2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
      has_one <= '0;
      has_two <= '0;
      clear_done <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        case (taken_count[bank])
          2'd0: begin
            credit_count[bank] <= credit_base[bank];
            has_one[bank] <= |credit_base[bank];
            has_two[bank] <= |credit_base[bank][CREDIT_W-1:1];
          end
          2'd1: begin
            credit_count[bank] <= credit_less_one[bank];
            has_one[bank] <= |credit_less_one[bank];
            has_two[bank] <= |credit_less_one[bank][CREDIT_W-1:1];
          end
          default: begin
            credit_count[bank] <= credit_less_two[bank];
            has_one[bank] <= |credit_less_two[bank];
            has_two[bank] <= |credit_less_two[bank][CREDIT_W-1:1];
          end
        endcase
        clear_done[bank] <= clear_done[bank] | lookup_credit[bank];
      end
    end
  end

  // dispatch register, lane 0 filled first
  // the lane selects look at the requests alone, since after a refused ring
  // request no later request to that bank can be taken in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        lookup_valid[bank][0] <= |taken_count[bank];
        lookup_valid[bank][1] <= taken_count[bank][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (cw_to[bank]) begin
        lookup_request0[bank] <= cw_request;
      end else if (ccw_to[bank]) begin
        lookup_request0[bank] <= ccw_request;
      end else begin
        lookup_request0[bank] <= local_request;
      end
      if (cw_to[bank] & ccw_to[bank]) begin
        lookup_request1[bank] <= ccw_request;
      end else begin
        lookup_request1[bank] <= local_request;
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_credit_check
    // each check looks three cycles into its attempt, so a power-up state from
    // before the reset reached this module is never judged
    assert property (@(posedge clk) disable iff (!rst_n) ##3 (credit_count[bank] <= CREDIT_W'(LOOKUP_QUEUE_DEPTH)));
  end

endmodule
