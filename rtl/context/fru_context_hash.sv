// Context set hash

module fru_context_hash
  import fru_pkg::*;
(
  input  logic [KEY_W-1:0] key,
  output logic [SET_W-1:0] set
);

  // Fold the key into six bits
  always_comb begin
    set = '0;
    for (int chunk = 0; chunk < KEY_W / SET_W; chunk++)
      set = set ^ key[chunk*SET_W +: SET_W];
  end

endmodule
