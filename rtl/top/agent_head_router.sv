module agent_head_router
  import skua_pkg::*;
(
  input  logic              head_valid,
  input  logic [FLIT_W-1:0] head_flit,
  output logic              head_pop,

  input  logic [STOPS-1:0]  own_mask,
  input  logic [STOPS-1:0]  clockwise_mask,

  output logic              cw_valid,
  input  logic              cw_sent,
  output logic              ccw_valid,
  input  logic              ccw_sent,
  output logic              home_valid,
  output logic [REQ_W-1:0]  home_request,
  input  logic              home_taken
);

  logic [STOPS-1:0]    dest;
  logic [OPCODE_W-1:0] opcode;
  logic                home_bound;
  logic                own_only;
  logic                clockwise;
  logic                discard;

  assign dest = head_flit[DEST_LSB +: STOPS];
  assign opcode = head_flit[OPCODE_LSB +: OPCODE_W];
  assign home_bound = (opcode == OP_READ_SHARED) | (opcode == OP_READ_UNIQUE) | (opcode == OP_EVICT) | (opcode == OP_BINV_ACK);
  assign own_only = dest == own_mask;
  assign clockwise = |(dest & clockwise_mask);

  // a flit for the own stop that the home does not take, or for no stop, is dropped
  assign discard = head_valid & ((own_only & ~home_bound) | (dest == '0));

  assign home_valid = head_valid & own_only & home_bound;
  assign home_request = head_flit[LINE_LSB +: REQ_W];
  assign cw_valid = head_valid & ~own_only & clockwise;
  assign ccw_valid = head_valid & ~own_only & ~clockwise & (dest != '0);

  assign head_pop = discard | cw_sent | ccw_sent | home_taken;

endmodule
