module bank_way_parity
  import skua_pkg::*;
(
  input  logic [WORD_W-1:0] word,
  output logic [PARITY_W-1:0]       parity
);

  always_comb begin
    parity = '0;
    for (int bit_index = 0; bit_index < WORD_W; bit_index++) begin
      parity[bit_index % PARITY_W] = parity[bit_index % PARITY_W] ^ word[bit_index];
    end
  end

endmodule
