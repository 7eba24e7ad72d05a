module bank_lane_proof (
  input       clk_ring,
  input       rst_n,
  input [1:0] lookup_valid
);

  // exposed as partition ports by the proof script; the queue head comes from
  // lane 1 only when neither is set for lane 0
  wire [1:0] input_valid;
  wire       stored_valid;
  reg        reset_seen = 1'b0;

  filter_bank dut (
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .lookup_valid(lookup_valid),
    .input_valid(input_valid),
    .stored_valid(stored_valid)
  );

`ifndef WITHOUT_LANE_RULE
  always @* assume (!lookup_valid[1] || lookup_valid[0]);
`endif

  always @(posedge clk_ring) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always @(posedge clk_ring) begin
    if (reset_seen) assert (stored_valid || input_valid != 2'b10);
  end

endmodule
