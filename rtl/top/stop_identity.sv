module stop_identity
  import skua_pkg::*;
(
  input  logic              clk,
  input  logic [STOP_W-1:0] ring_stop_id,
  output logic [STOP_W-1:0] own_id,
  output logic [STOPS-1:0]  own_mask,
  output logic [STOPS-1:0]  clockwise_mask
);

  // stops at clockwise distance 1 to 16, rotated to the own position
  localparam logic [STOPS-1:0] CLOCKWISE_FROM_ZERO = 32'h0001_fffe;

  logic [2*STOPS-1:0] rotated;

  assign rotated = {CLOCKWISE_FROM_ZERO, CLOCKWISE_FROM_ZERO} << own_id;

  // The stop number is static, so these registers need no reset. The masks
  // decode from the registered number a cycle later, which keeps the decode
  // out of the port's input budget. Both stages settle while the ring reset
  // is held, so the masks are right from the first cycle after reset.
  always_ff @(posedge clk) begin
    own_id <= ring_stop_id;
    own_mask <= STOPS'(1) << own_id;
    clockwise_mask <= rotated[2*STOPS-1:STOPS];
  end

endmodule
