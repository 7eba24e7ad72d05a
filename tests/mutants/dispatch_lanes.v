module dispatch_lane_proof (
  input clk,
  input rst_n
);

  wire [7:0] lookup_valid;
  wire [3:0] lane_one;
  wire [3:0] lane_zero;
  reg        reset_seen = 1'b0;

  home_dispatch dut (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_valid(lookup_valid)
  );

  assign lane_one = {lookup_valid[7], lookup_valid[5], lookup_valid[3], lookup_valid[1]};
  assign lane_zero = {lookup_valid[6], lookup_valid[4], lookup_valid[2], lookup_valid[0]};

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen) assert ((lane_one & ~lane_zero) == 4'b0000);
  end

endmodule
