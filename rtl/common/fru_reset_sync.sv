// Reset synchronizer

module fru_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  // Sample the reset through two flops. No scan flop in the kit has an
  // asynchronous clear, so assertion also waits two edges of a running clock.
  fru_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d(rst_n_async),
    .q(rst_n)
  );

endmodule
