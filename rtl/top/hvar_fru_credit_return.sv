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
  logic send;

  // Send one pulse a cycle, the initial credits first
  assign send = start & (pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= COUNT_W'(CREDITS);
      credit <= 1'b0;
    end else begin
      pending <= pending + COUNT_W'(entry_freed) - COUNT_W'(send);
      credit <= send;
    end
  end

endmodule
