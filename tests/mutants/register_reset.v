module register_reset_miter (
  input        clk_ring,
  input        clk_agent,
  input        clk_reg,
  input        rst_ring_n,
  input        rst_agent_n,
  input        rst_reg_n,
  input        reg_req,
  input        reg_write,
  input [15:0] reg_addr,
  input [31:0] reg_wdata,
  // the register block's answers, free and shared by both ports
  input        access_done,
  input [31:0] access_rdata
);

  wire gold_ring_rst_n;
  wire gold_reg_rst_n;
  wire gold_reg_ring_rst_n;
  wire gold_ring_reg_rst_n;
  wire gate_ring_rst_n;
  wire gate_reg_rst_n;
  wire gate_reg_ring_rst_n;
  wire gate_ring_reg_rst_n;

  wire        gold_ack;
  wire [31:0] gold_rdata;
  wire        gold_access_valid;
  wire        gold_access_write;
  wire [15:0] gold_access_address;
  wire [31:0] gold_access_wdata;
  wire        gate_ack;
  wire [31:0] gate_rdata;
  wire        gate_access_valid;
  wire        gate_access_write;
  wire [15:0] gate_access_address;
  wire [31:0] gate_access_wdata;

  // gold as designed, gate with the ring-side synchronizer of the register
  // reset changed
  reset_control u_gold_resets (
    .clk_ring(clk_ring), .clk_agent(clk_agent), .clk_reg(clk_reg),
    .rst_ring_n(rst_ring_n), .rst_agent_n(rst_agent_n), .rst_reg_n(rst_reg_n),
    .ring_rst_n(gold_ring_rst_n), .reg_rst_n(gold_reg_rst_n),
    .reg_ring_rst_n(gold_reg_ring_rst_n), .ring_reg_rst_n(gold_ring_reg_rst_n)
  );

  register_port u_gold_port (
    .clk_reg(clk_reg), .reg_rst_n(gold_reg_rst_n), .reg_ring_rst_n(gold_reg_ring_rst_n),
    .clk_ring(clk_ring), .ring_rst_n(gold_ring_rst_n), .ring_reg_rst_n(gold_ring_reg_rst_n),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(gold_ack), .reg_rdata(gold_rdata),
    .access_valid(gold_access_valid), .access_write(gold_access_write),
    .access_address(gold_access_address), .access_wdata(gold_access_wdata),
    .access_done(access_done), .access_rdata(access_rdata)
  );

  reset_control_changed u_gate_resets (
    .clk_ring(clk_ring), .clk_agent(clk_agent), .clk_reg(clk_reg),
    .rst_ring_n(rst_ring_n), .rst_agent_n(rst_agent_n), .rst_reg_n(rst_reg_n),
    .ring_rst_n(gate_ring_rst_n), .reg_rst_n(gate_reg_rst_n),
    .reg_ring_rst_n(gate_reg_ring_rst_n), .ring_reg_rst_n(gate_ring_reg_rst_n)
  );

  register_port u_gate_port (
    .clk_reg(clk_reg), .reg_rst_n(gate_reg_rst_n), .reg_ring_rst_n(gate_reg_ring_rst_n),
    .clk_ring(clk_ring), .ring_rst_n(gate_ring_rst_n), .ring_reg_rst_n(gate_ring_reg_rst_n),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(gate_ack), .reg_rdata(gate_rdata),
    .access_valid(gate_access_valid), .access_write(gate_access_write),
    .access_address(gate_access_address), .access_wdata(gate_access_wdata),
    .access_done(access_done), .access_rdata(access_rdata)
  );

  // clk_ring rises at least twice between two rises of clk_reg, as it does at
  // any stated period (10 ns against 3.77 ns at the slowest ring clock)
  reg       ring_last = 1'b0;
  reg       reg_last = 1'b0;
  reg [1:0] ring_rises = 2'd0;
  wire      ring_rise = clk_ring && !ring_last;
  wire      reg_rise = clk_reg && !reg_last;

  always @($global_clock) begin
    ring_last <= clk_ring;
    reg_last <= clk_reg;
    if (reg_rise) ring_rises <= 2'd0;
    else if (ring_rise && ring_rises != 2'd3) ring_rises <= ring_rises + 2'd1;
  end

  // a register reset spans two rises of clk_reg, half its stated minimum of
  // four clk_reg cycles
  reg       reset_last = 1'b0;
  reg [1:0] reset_edges = 2'd0;

  always @($global_clock) begin
    reset_last <= rst_reg_n;
    if (rst_reg_n) reset_edges <= 2'd0;
    else if (reg_rise && reset_edges != 2'd3) reset_edges <= reset_edges + 2'd1;
  end

  always @* begin
    if (reg_rise) assume (ring_rises >= 2'd2);
    if (rst_reg_n && !reset_last) assume (reset_edges >= 2'd2);
    assert ({gold_ack, gold_rdata} == {gate_ack, gate_rdata});
    assert ({gold_access_valid, gold_access_write, gold_access_address, gold_access_wdata}
            == {gate_access_valid, gate_access_write, gate_access_address, gate_access_wdata});
  end

endmodule
