`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int SHIFTS = `SCAN_SHIFTS;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_dut u_dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode runs every clock at 10 ns
  always #5 clk = ~clk;

  logic [31:0] lfsr [CHAINS];
  string       sent [CHAINS];
  string       seen [CHAINS];

  // a new bit goes in on each falling edge and scan_out is read on the next
  // one, so bit n of seen is the output after n + 1 shifts; scan_in is left
  // unknown before the first bit, so that the edge at 5 ns shifts in nothing known
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1d872b41 ^ (32'h9e3779b9 * (k + 1));
      sent[k] = "";
      seen[k] = "";
    end
    @(negedge clk);
    for (int n = 0; n < SHIFTS; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = lfsr[k][0];
        sent[k] = {sent[k], lfsr[k][0] ? "1" : "0"};
        lfsr[k] = {1'b0, lfsr[k][31:1]} ^ (lfsr[k][0] ? 32'h80200003 : 32'h0);
      end
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        case (scan_out[k])
          1'b0: seen[k] = {seen[k], "0"};
          1'b1: seen[k] = {seen[k], "1"};
          1'bz: seen[k] = {seen[k], "z"};
          default: seen[k] = {seen[k], "x"};
        endcase
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d in %s", k, sent[k]);
      $display("SCAN chain %0d out %s", k, seen[k]);
    end
    $display("SCAN done %0d shifts", SHIFTS);
    $finish;
  end

endmodule
