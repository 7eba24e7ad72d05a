module local_result_arbiter
  import skua_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            result_valid,
  input  logic [3:0][FLIT_W-1:0] result_flit,
  output logic [3:0]            result_sent,

  output logic                  local_valid,
  output logic [FLIT_W-1:0]     local_flit,
  input  logic                  local_taken
);

  logic [1:0] turn;
  logic [1:0] select;

  // first valid bank at or after the turn
  always_comb begin
    select = turn;
    for (int offset = 3; offset >= 0; offset--) begin
      if (result_valid[turn + 2'(offset)]) begin
        select = turn + 2'(offset);
      end
    end
  end

  assign local_valid = |result_valid;
  assign local_flit = result_flit[select];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      result_sent[bank] = local_taken & (select == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (local_taken) begin
      turn <= select + 1'b1;
    end
  end

endmodule
