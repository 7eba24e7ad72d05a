module queue_pointer #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  output logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] gray_increment,
  output logic [WIDTH-2:0] address
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_increment;

  // both outcomes are offered because advance arrives late from a port handshake
  assign binary_increment = binary + 1'b1;
  assign gray_increment = binary_increment ^ (binary_increment >> 1);
  assign address = binary[WIDTH-2:0];

  // registered gray copy, one flop per synchronizer bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binary <= '0;
      gray <= '0;
    end else if (advance) begin
      binary <= binary_increment;
      gray <= gray_increment;
    end
  end

endmodule
