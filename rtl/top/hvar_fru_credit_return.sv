// Credit return

module hvar_fru_credit_return #(
  parameter int CREDITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic entry_freed,
  output logic credit
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic [COUNT_W-1:0] pending;
  logic [COUNT_W-1:0] pending_next;
  logic               has_pending;
  logic               send;

  // Send one pulse a cycle, the initial credits first
  // A freed entry with no credit waiting ahead of it is sent in the cycle of
  // its pop, because the loops are sized for that. The pop passes only one
  // gate to the credit register, as the waiting flag is a register of its own.
  assign send = start & (has_pending | entry_freed);
  assign pending_next = pending + COUNT_W'(entry_freed) - COUNT_W'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= COUNT_W'(CREDITS);
      has_pending <= 1'b1;
      credit <= 1'b0;
    end else begin
      pending <= pending_next;
      has_pending <= (pending_next != '0);
      credit <= send;
    end
  end

endmodule
