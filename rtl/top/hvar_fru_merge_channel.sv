// Egress pin registers of one bank

module hvar_fru_merge_channel import fru_pkg::*; #(
  parameter int BEAT_W = 636
) (
  input  logic              clk,
  input  logic              scan_en,

  input  logic              dgram_ready,
  input  logic              dgram_valid,
  input  logic [BEAT_W-1:0] dgram_beat,

  output logic              advertised,
  output logic              arrived,
  output logic [BEAT_W-1:0] beat
);

  // Register the single-bit pins
  // They carry no reset: the bank holds its outputs low in reset for longer
  // than the top does, so the copies are clean when the top leaves reset.
  always_ff @(posedge clk) begin
    advertised <= dgram_ready;
    arrived <= dgram_valid;
  end

  // Beat pin register
  // Its clock gate is enabled straight from the valid pin, because no logic may
  // sit between a partition pin and its register. The register has no reset,
  // so the gate need not be forced open during reset.
  logic pin_clk;

  fru_clock_gate u_pin_gate (
    .clk(clk),
    .enable(dgram_valid),
    .scan_en(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    beat <= dgram_beat;
  end

endmodule
