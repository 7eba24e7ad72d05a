module toy_top (clk_ring, ring_cw_in_valid, ring_cw_out_valid);
  input clk_ring;
  input ring_cw_in_valid;
  output ring_cw_out_valid;
  wire clock_root;
  wire ingress;
  wire from_bank;
  wire egress;
  BUFx2_ASAP7_75t_L u_clock_root (.A(clk_ring), .Y(clock_root));
  DFFHQNx1_ASAP7_75t_L u_ingress (.D(ring_cw_in_valid), .CLK(clock_root), .QN(ingress));
  toy_bank u_bank0 (.clk_ring(clock_root), .d(ingress), .q(from_bank));
  DFFHQNx1_ASAP7_75t_L u_egress (.D(from_bank), .CLK(clock_root), .QN(egress));
  BUFx2_ASAP7_75t_L u_output (.A(egress), .Y(ring_cw_out_valid));
endmodule
