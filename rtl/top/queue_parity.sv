module queue_parity
  import skua_pkg::*;
(
  input  logic [FLIT_W-1:0]        flit,
  output logic [BYTE_PARITY_W-1:0] parity
);

  always_comb begin
    for (int index = 0; index < BYTE_PARITY_W; index++) begin
      parity[index] = ^flit[8*index +: 8];
    end
  end

endmodule
