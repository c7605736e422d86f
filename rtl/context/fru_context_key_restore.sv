// Stored key restore

module fru_context_key_restore
  import fru_pkg::*;
(
  input  logic [SET_W-1:0]       set,
  input  logic [KEY_W-1:SET_W]   stored_key,
  output logic [KEY_W-1:0]       key
);

  // Rebuild the six low bits from the set
  // The set is the fold of all sixteen six-bit chunks, so the lowest chunk
  // is the set folded with the fifteen chunks that the entry stores.
  logic [SET_W-1:0] low;

  always_comb begin
    low = set;
    for (int chunk = 1; chunk < KEY_W / SET_W; chunk++)
      low = low ^ stored_key[chunk*SET_W +: SET_W];
  end

  assign key = {stored_key, low};

endmodule
