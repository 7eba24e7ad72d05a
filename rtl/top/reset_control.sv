module reset_control (
  input  logic clk_ring,
  input  logic clk_agent,
  input  logic clk_reg,
  input  logic rst_ring_n,
  input  logic rst_agent_n,
  input  logic rst_reg_n,
  output logic ring_rst_n,
  output logic agent_ring_rst_n,
  output logic agent_rst_n,
  output logic reg_rst_n,
  output logic reg_ring_rst_n,
  output logic ring_reg_rst_n
);

  // ring reset
  reset_sync u_ring (
    .clk(clk_ring),
    .async_rst_n(rst_ring_n),
    .sync_rst_n(ring_rst_n)
  );

  reset_sync u_agent_ring (
    .clk(clk_agent),
    .async_rst_n(rst_ring_n),
    .sync_rst_n(agent_ring_rst_n)
  );

  reset_sync u_reg_ring (
    .clk(clk_reg),
    .async_rst_n(rst_ring_n),
    .sync_rst_n(reg_ring_rst_n)
  );

  // agent reset
  reset_sync u_agent (
    .clk(clk_agent),
    .async_rst_n(rst_agent_n),
    .sync_rst_n(agent_rst_n)
  );

  // register reset
  reset_sync u_reg (
    .clk(clk_reg),
    .async_rst_n(rst_reg_n),
    .sync_rst_n(reg_rst_n)
  );

  reset_sync u_ring_reg (
    .clk(clk_ring),
    .async_rst_n(rst_reg_n),
    .sync_rst_n(ring_reg_rst_n)
  );

endmodule
