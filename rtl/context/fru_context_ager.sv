// Context ager

module fru_context_ager
  import fru_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0]        tick_shift,
  input  logic [15:0]       timeout,
  input  logic              scan_busy,
  input  logic              scan_issue,
  output logic [15:0]       now,
  output logic [15:0]       window_low,
  output logic              window_wraps,
  output logic              scan_want,
  output logic              scan_force,
  output logic [SET_W-1:0]  scan_set
);

  localparam int WAIT_W = 6;

  // Tick every 2^tick_shift cycles
  logic [14:0] cycle;
  logic [14:0] tick_mask;
  logic        tick;
  logic [15:0] ticks;

  assign tick_mask = 15'((16'd1 << tick_shift) - 16'd1);
  assign tick = (cycle & tick_mask) == tick_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= '0;
      ticks <= '0;
    end else begin
      cycle <= cycle + 1'b1;
      if (tick)
        ticks <= ticks + 1'b1;
    end
  end

  // Register the time and the window of fresh stamps
  // A way is fresh while its stamp lies in the cyclic range from now minus
  // the timeout to now, so the read stage compares the stamp with both ends
  // at once instead of subtracting first. The subtraction is split at bit 8
  // over two cycles, and now is the tick count of the same two cycles ago, so
  // that no stamp is ever newer than the window. The range wraps when the
  // subtraction borrows.
  logic [8:0]  low_part;
  logic [15:0] ticks_delayed;
  logic [7:0]  timeout_high;
  logic [8:0]  high_part;

  always_ff @(posedge clk) begin
    low_part <= {1'b0, ticks[7:0]} - {1'b0, timeout[7:0]};
    ticks_delayed <= ticks;
    timeout_high <= timeout[15:8];
  end

  assign high_part = {1'b0, ticks_delayed[15:8]} - {1'b0, timeout_high} - 9'(low_part[8]);

  always_ff @(posedge clk) begin
    window_low <= {high_part[7:0], low_part[7:0]};
    now <= ticks_delayed;
    window_wraps <= high_part[8];
  end

  // Walk the sets once per tick
  // Sets without an allocated way are passed over without a RAM read. The
  // way table answers for the set under the pointer one cycle later, so each
  // set is looked at for at least two cycles. A tick that comes during a pass
  // starts the next pass as soon as this one ends.
  logic pass_active;
  logic tick_pending;
  logic settled;
  logic advance;
  logic pass_end;

  assign scan_want = pass_active && settled && scan_busy;
  assign advance = pass_active && settled && (!scan_busy || scan_issue);
  assign pass_end = advance && scan_set == '1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_active <= 1'b0;
      tick_pending <= 1'b0;
      settled <= 1'b0;
      scan_set <= '0;
    end else begin
      if (advance)
        scan_set <= scan_set + 1'b1;
      settled <= pass_active && !advance;
      if (pass_active)
        pass_active <= !pass_end || tick_pending || tick;
      else
        pass_active <= tick;
      tick_pending <= pass_active && !pass_end && (tick_pending || tick);
    end
  end

  // Claim a slot after a long wait
  // Lookups at full rate leave no free cycle, so a scan that has waited
  // 63 cycles takes the next one.
  logic [WAIT_W-1:0] wait_cycles;

  assign scan_force = wait_cycles == '1;

  always_ff @(posedge clk) begin
    if (reset || !scan_want || scan_issue)
      wait_cycles <= '0;
    else if (!scan_force)
      wait_cycles <= wait_cycles + 1'b1;
  end

endmodule
