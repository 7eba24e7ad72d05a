module gated_port (
  input  logic        clk,
  input  logic        rst_ring_n,
  input  logic        rst_agent_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic [63:0] held_data,
  output logic [63:0] stored_data,
  output logic [6:0]  count
);

  logic ring_rst_n;
  logic agent_rst_n;
  logic local_rst_n;

  reset_sync u_ring (
    .clk(clk),
    .async_rst_n(rst_ring_n),
    .sync_rst_n(ring_rst_n)
  );

  reset_sync u_agent (
    .clk(clk),
    .async_rst_n(rst_agent_n),
    .sync_rst_n(agent_rst_n)
  );

  always_ff @(posedge clk) begin
    local_rst_n <= ring_rst_n;
  end

  // the port closes at once on the agent reset, which clears nothing behind it
  logic write;

  assign in_ready = (count != 7'd64) & agent_rst_n;
  assign write = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      count <= '0;
    end else begin
      count <= count + 7'(write);
    end
  end

  fakeregfile_64x64 u_store (
    .wclk(clk),
    .wen_in(write),
    .waddr_in(count[5:0]),
    .wdata_in(in_data),
    .wmask_in({64{1'b1}}),
    .rclk(clk),
    .ren_in(1'b0),
    .raddr_in(6'd0),
    .rdata_out(stored_data)
  );

  logic held_clk;

  ICGx2_ASAP7_75t_L u_gate (
    .CLK(clk),
    .ENA(write),
    .SE(1'b0),
    .GCLK(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= in_data;
  end

endmodule
