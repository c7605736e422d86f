// Command relay for the far banks

module hvar_fru_command_relay import fru_pkg::*; #(
  parameter int BANKS_FAR = 2,
  parameter int FIELDS_W = 84
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [BANKS_FAR-1:0] valid_in,
  input  logic [FIELDS_W-1:0]  fields_in,
  input  logic [DATA_W-1:0]    data_in,
  input  logic [KEY_W-1:0]     key_in,

  output logic [BANKS_FAR-1:0] valid_out,
  output logic [FIELDS_W-1:0]  fields_out,
  output logic [DATA_W-1:0]    data_out,
  output logic [KEY_W-1:0]     key_out
);

  // Copy the bus every cycle
  // The relay has no clock gate. Its enable would come from the steer at the
  // west end and reach a gate that is clocked early in the tree, which is the
  // path that the relay is there to cut. A bank samples the fields only with
  // its valid, so a copy of an idle bus does no harm.
  // The fields are held as the complement, because the steer's registers
  // drive them through an inverter. Data and key are held as they are,
  // because the steer already stores them inverted.
  logic [FIELDS_W-1:0] fields_n;

  always_ff @(posedge clk) begin
    fields_n <= ~fields_in;
    data_out <= data_in;
    key_out <= key_in;
  end

  assign fields_out = ~fields_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule
