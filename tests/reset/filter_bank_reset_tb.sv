`timescale 1ns / 1ps

module filter_bank_reset_tb;

  import skua_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  logic clk_ring = 1'b0;

  initial begin
    #0.137;
    forever begin
      clk_ring = 1'b1;
      #0.471;
      clk_ring = 1'b0;
      #0.472;
    end
  end

  // idle inputs; data that no valid qualifies is left unknown
  logic               rst_n = 1'b0;
  logic [1:0]         lookup_valid = '0;
  logic [REQ_W-1:0]   lookup_req0 = 'x;
  logic [REQ_W-1:0]   lookup_req1 = 'x;
  logic               csr_req = 1'b0;
  logic               csr_write = 1'bx;
  logic [3:0]         csr_addr = 'x;
  logic [31:0]        csr_wdata = 'x;

  logic               lookup_credit;
  logic               result_cw_valid;
  logic               result_ccw_valid;
  logic               result_local_valid;
  logic [FLIT_W-1:0]  result_cw_flit;
  logic [FLIT_W-1:0]  result_ccw_flit;
  logic [FLIT_W-1:0]  result_local_flit;
  logic               csr_ack;
  logic [31:0]        csr_rdata;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  filter_bank u_dut (
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .stop_id(5'd9),
    .lookup_valid(lookup_valid),
    .lookup_req0(lookup_req0),
    .lookup_req1(lookup_req1),
    .lookup_credit(lookup_credit),
    .result_cw_valid(result_cw_valid),
    .result_ccw_valid(result_ccw_valid),
    .result_local_valid(result_local_valid),
    .result_cw_flit(result_cw_flit),
    .result_ccw_flit(result_ccw_flit),
    .result_local_flit(result_local_flit),
    .result_cw_credit(1'b0),
    .result_ccw_credit(1'b0),
    .result_local_credit(1'b0),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // the outputs are unknown before the first clock edge when the run
  // really starts from X
  initial begin
    #0.1;
    $display("RESET start unknown=%0d", $isunknown({lookup_credit, result_cw_valid, csr_ack}));
  end

  int violations = 0;
  int credits = 0;

  task automatic report(string port);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("RESET unknown %s at %0.3f ns", port, $realtime);
    end
  endtask

  task automatic control(string port, logic value);
    if ($isunknown(value)) begin
      report(port);
    end
  endtask

  task automatic data(string port, logic valid, logic [FLIT_W-1:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      report(port);
    end
  endtask

  // rst_n is the top's synchronized ring reset, so it is released just
  // after a rising edge like any ring-domain flop output
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_ring);
    #0.05 rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_ring);
    repeat (CHECK_CYCLES) begin
      @(negedge clk_ring);
      control("lookup_credit", lookup_credit);
      control("result_cw_valid", result_cw_valid);
      control("result_ccw_valid", result_ccw_valid);
      control("result_local_valid", result_local_valid);
      control("csr_ack", csr_ack);
      data("result_cw_flit", result_cw_valid, result_cw_flit);
      data("result_ccw_flit", result_ccw_valid, result_ccw_flit);
      data("result_local_flit", result_local_valid, result_local_flit);
      data("csr_rdata", csr_ack, FLIT_W'(csr_rdata));
      if (lookup_credit === 1'b1) begin
        credits++;
      end
    end
    $display("RESET summary level=filter_bank cycles=%0d violations=%0d lookup_credits=%0d",
             CHECK_CYCLES, violations, credits);
    if (violations != 0) begin
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
