module toy_bank (clk_ring, d, q);
  input clk_ring;
  input d;
  output q;
  wire clock_leaf;
  wire captured;
  wire held;
  BUFx2_ASAP7_75t_L u_clock_buffer (.A(clk_ring), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_L u_capture (.D(d), .CLK(clock_leaf), .QN(captured));
  DFFHQNx1_ASAP7_75t_L u_launch (.D(captured), .CLK(clock_leaf), .QN(held));
  BUFx2_ASAP7_75t_L u_output_buffer (.A(held), .Y(q));
endmodule
