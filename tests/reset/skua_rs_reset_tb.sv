`timescale 1ns / 1ps

module skua_rs_reset_tb;

  localparam int SETTLE_CYCLES = 8;
  localparam int RING_CHECK_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  logic clk_ring = 1'b0;
  logic clk_agent = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    #0.137;
    forever begin
      clk_ring = 1'b1;
      #0.471;
      clk_ring = 1'b0;
      #0.472;
    end
  end

  initial begin
    #0.611;
    forever begin
      clk_agent = 1'b1;
      #0.416;
      clk_agent = 1'b0;
      #0.417;
    end
  end

  initial begin
    #3.29;
    forever begin
      clk_reg = 1'b1;
      #5;
      clk_reg = 1'b0;
      #5;
    end
  end

  // each reset is held for 4 cycles of the slowest clock it reaches: the ring
  // and register resets reach clk_reg, the agent reset only clk_agent
  logic rst_ring_n = 1'b0;
  logic rst_agent_n = 1'b0;
  logic rst_reg_n = 1'b0;
  realtime released;

  initial begin
    #(4 * 0.833 + 0.1);
    rst_agent_n = 1'b1;
  end

  initial begin
    #(4 * 10.0 + 0.1);
    rst_ring_n = 1'b1;
    rst_reg_n = 1'b1;
    released = $realtime;
  end

  // idle inputs; data that no valid or reserved bit qualifies is left unknown
  logic         ring_cw_out_valid;
  logic         ring_cw_out_reserved;
  logic [4:0]   ring_cw_out_owner;
  logic [111:0] ring_cw_out_flit;
  logic         ring_ccw_out_valid;
  logic         ring_ccw_out_reserved;
  logic [4:0]   ring_ccw_out_owner;
  logic [111:0] ring_ccw_out_flit;
  logic         agent_in_ready;
  logic         agent_out_valid;
  logic [111:0] agent_out_flit;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [5:0]   scan_out;

  skua_rs u_dut (
    .clk_ring(clk_ring),
    .clk_agent(clk_agent),
    .clk_reg(clk_reg),
    .rst_ring_n(rst_ring_n),
    .rst_agent_n(rst_agent_n),
    .rst_reg_n(rst_reg_n),
    .ring_stop_id(5'd9),
    .ring_cw_in_valid(1'b0),
    .ring_cw_in_reserved(1'b0),
    .ring_cw_in_owner(5'bx),
    .ring_cw_in_flit(112'bx),
    .ring_ccw_out_valid(ring_ccw_out_valid),
    .ring_ccw_out_reserved(ring_ccw_out_reserved),
    .ring_ccw_out_owner(ring_ccw_out_owner),
    .ring_ccw_out_flit(ring_ccw_out_flit),
    .ring_ccw_in_valid(1'b0),
    .ring_ccw_in_reserved(1'b0),
    .ring_ccw_in_owner(5'bx),
    .ring_ccw_in_flit(112'bx),
    .ring_cw_out_valid(ring_cw_out_valid),
    .ring_cw_out_reserved(ring_cw_out_reserved),
    .ring_cw_out_owner(ring_cw_out_owner),
    .ring_cw_out_flit(ring_cw_out_flit),
    .agent_in_valid(1'b0),
    .agent_in_ready(agent_in_ready),
    .agent_in_flit(112'bx),
    .agent_out_valid(agent_out_valid),
    .agent_out_ready(1'b1),
    .agent_out_flit(agent_out_flit),
    .reg_req(1'b0),
    .reg_write(1'bx),
    .reg_addr(16'bx),
    .reg_wdata(32'bx),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(6'b0),
    .scan_out(scan_out)
  );

  // the outputs are unknown before the first clock edge when the run
  // really starts from X
  initial begin
    #0.1;
    $display("RESET start unknown=%0d", $isunknown({ring_cw_out_valid, agent_out_valid}));
  end

  int violations = 0;
  int checks = 0;
  bit done = 1'b0;

  task automatic report(string port);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("RESET unknown %s at %0.3f ns", port, $realtime);
    end
  endtask

  task automatic control(string port, logic value);
    checks++;
    if ($isunknown(value)) begin
      report(port);
    end
  endtask

  task automatic data(string port, logic valid, logic [111:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      report(port);
    end
  endtask

  // each domain is checked on its own falling edges, from 8 of its cycles
  // after the last reset release
  initial begin
    wait (rst_ring_n && rst_reg_n);
    repeat (SETTLE_CYCLES) @(posedge clk_ring);
    while (!done) begin
      @(negedge clk_ring);
      control("ring_cw_out_valid", ring_cw_out_valid);
      control("ring_cw_out_reserved", ring_cw_out_reserved);
      control("ring_ccw_out_valid", ring_ccw_out_valid);
      control("ring_ccw_out_reserved", ring_ccw_out_reserved);
      data("ring_cw_out_owner", ring_cw_out_reserved, 112'(ring_cw_out_owner));
      data("ring_ccw_out_owner", ring_ccw_out_reserved, 112'(ring_ccw_out_owner));
      data("ring_cw_out_flit", ring_cw_out_valid, ring_cw_out_flit);
      data("ring_ccw_out_flit", ring_ccw_out_valid, ring_ccw_out_flit);
    end
  end

  initial begin
    wait (rst_ring_n && rst_reg_n);
    repeat (SETTLE_CYCLES) @(posedge clk_agent);
    while (!done) begin
      @(negedge clk_agent);
      control("agent_in_ready", agent_in_ready);
      control("agent_out_valid", agent_out_valid);
      data("agent_out_flit", agent_out_valid, agent_out_flit);
    end
  end

  initial begin
    wait (rst_ring_n && rst_reg_n);
    repeat (SETTLE_CYCLES) @(posedge clk_reg);
    while (!done) begin
      @(negedge clk_reg);
      control("reg_ack", reg_ack);
      data("reg_rdata", reg_ack, 112'(reg_rdata));
    end
  end

  initial begin
    wait (rst_ring_n && rst_reg_n);
    repeat (RING_CHECK_CYCLES) @(posedge clk_ring);
    done = 1'b1;
    #1;
    $display("RESET summary level=skua_rs cycles=%0d checks=%0d violations=%0d released_ns=%0.3f",
             RING_CHECK_CYCLES, checks, violations, released);
    if (violations != 0) begin
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
