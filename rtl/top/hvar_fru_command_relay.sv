// Command relay for the far banks

module hvar_fru_command_relay import fru_pkg::*; #(
  parameter int BANKS_FAR = 2,
  parameter int FIELDS_W = 84
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [BANKS_FAR-1:0] valid_in,
  input  logic [FIELDS_W-1:0]  fields_in,
  input  logic [DATA_W-1:0]    data_in,
  input  logic [KEY_W-1:0]     key_in,

  output logic [BANKS_FAR-1:0] valid_out,
  output logic [FIELDS_W-1:0]  fields_out,
  output logic [DATA_W-1:0]    data_out,
  output logic [KEY_W-1:0]     key_out
);

  // Copy the bus only for a command to a far bank
  // A bank samples the fields only with its valid, so the copy may hold the
  // last far command in other cycles. The gate's enable comes from the
  // steer's bank selects over the same long wire that the relay cuts, and
  // it must meet the gate's setup at the gate's early clock.
  // The fields are held as the complement, because the steer's registers
  // drive them through an inverter. Data and key are held as they are,
  // because the steer already stores them inverted.
  logic                relay_clk;
  logic [FIELDS_W-1:0] fields_n;

  fru_clock_gate u_relay_gate (
    .clk(clk),
    .enable(|valid_in || !rst_n),
    .scan_en(scan_en),
    .gated_clk(relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    fields_n <= ~fields_in;
    data_out <= data_in;
    key_out <= key_in;
  end

  assert property (@(posedge clk) disable iff (scan_en) !(|valid_in || !rst_n)
                   |=> $stable({fields_n, data_out, key_out}));

  assign fields_out = ~fields_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule
