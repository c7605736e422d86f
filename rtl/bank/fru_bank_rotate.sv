// Granule rotator

module fru_bank_rotate (
  input  logic [511:0] data_in,
  input  logic [2:0]   amount,
  output logic [511:0] data_out
);

  // Move granule (j + amount) mod 8 to granule j
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      data_out[64 * j +: 64] = data_in[64 * 3'(3'(j) + amount) +: 64];
    end
  end

endmodule
