// Egress channel queue of one bank

module hvar_fru_merge_channel import fru_pkg::*; #(
  parameter int BEAT_W = 636
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              credit_start,

  input  logic              dgram_valid,
  input  logic [BEAT_W-1:0] dgram_beat,
  output logic              dgram_credit,

  output logic              arrived,
  output logic [BEAT_W-1:0] head,
  input  logic              pop
);

  localparam int CREDITS = 2;

  // Pin register
  // Its clock gate is enabled straight from the valid pin, because no logic may
  // sit between a partition pin and its register. The register has no reset,
  // so the gate need not be forced open during reset.
  logic              pin_clk;
  logic [BEAT_W-1:0] pin_beat;

  fru_clock_gate u_pin_gate (
    .clk(clk),
    .enable(dgram_valid),
    .scan_en(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_beat <= dgram_beat;
  end

  always_ff @(posedge clk) begin
    arrived <= dgram_valid;
  end

  // Track the beats held in the pin and holding registers
  // The holding register keeps the older beat. Two credits bound the queue, so
  // the pin register is never overwritten while it still holds a beat.
  logic pin_kept;
  logic pin_full;
  logic hold_full;
  logic move;

  assign pin_full = arrived | pin_kept;
  assign move = pin_full & (hold_full ? pop : ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_kept <= 1'b0;
      hold_full <= 1'b0;
    end else begin
      pin_kept <= pin_full & hold_full & ~pop;
      hold_full <= move | (hold_full & ~pop);
    end
  end

  // Holding register
  logic              hold_clk;
  logic [BEAT_W-1:0] hold_beat;

  fru_clock_gate u_hold_gate (
    .clk(clk),
    .enable(move | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_beat <= pin_beat;
  end

  assign head = hold_full ? hold_beat : pin_beat;

  // Return one credit per beat that leaves
  hvar_fru_credit_return #(.CREDITS(CREDITS)) u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .start(credit_start),
    .entry_freed(pop),
    .credit(dgram_credit)
  );

  // Check that a new beat never lands on a beat still held in the pin register
  logic pin_leaves;

  assign pin_leaves = move | (~hold_full & pop);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(dgram_valid && pin_full && !pin_leaves));
    end
  end

endmodule
