module unreadable (
  input  logic clk
  output logic flag
);

  assign flag = clk

endmodule
