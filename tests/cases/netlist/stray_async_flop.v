module stray_async_flop(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire one;
  wire qn;
  TIEHIx1_ASAP7_75t_L u_tie (
    .H(one)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_datapath.held$_DFF_PN0_  (
    .QN(qn),
    .CLK(clk),
    .D(d),
    .RESETN(rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_L u_out (
    .A(qn),
    .Y(q)
  );
endmodule
