module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // asynchronous assert, synchronous release; these two flops are the only
  // ones with an asynchronous clear and stay out of the scan chains
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign sync_rst_n = stage2;

endmodule
