// SRAM wrapper, 256x128

module fru_sram_256x128 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [127:0]   wdata,
  output logic [127:0]   rdata
);

  // Hold the macro idle during scan shift, so that shifting never writes it
  logic macro_ce;

  assign macro_ce = ce & ~scan_en;

  // Clock the macro only in a cycle that accesses it
  // The gate opens on the chip enable of the same cycle, so no access
  // moves. Shift opens it through the test enable, and the chip enable
  // held low above keeps the macro idle there. Its output keeps the last
  // read while the clock is stopped, as with the chip enable low.
  logic macro_clk;

  fru_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .scan_en(scan_en),
    .gated_clk(macro_clk)
  );

  assert property (@(posedge macro_clk) disable iff ($time == 0) $isunknown({ce, scan_en}) || ce || scan_en);

  fakeram_256x128 u_sram (
    .clk(macro_clk),
    .ce_in(macro_ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
