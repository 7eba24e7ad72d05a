module queue_pointer #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  output logic [WIDTH-2:0] address,
  output logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] gray_next
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;

  assign binary_next = binary + WIDTH'(advance);
  assign gray_next = binary_next ^ (binary_next >> 1);
  assign address = binary[WIDTH-2:0];

  // the gray copy is a register of its own, so the synchronizer sees one flop per bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binary <= '0;
      gray <= '0;
    end else begin
      binary <= binary_next;
      gray <= gray_next;
    end
  end

endmodule
