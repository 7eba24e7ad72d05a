module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  // ports alone, since the lane proof looks only at the lookup input
  // registers, which no clock gate or macro reaches

endmodule

module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);
endmodule
