// Set-full release queue

module fru_context_release_queue
  import fru_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [CONTEXT_W-1:0]  push_context,
  output logic                  full,
  output logic                  pending,
  output logic [CONTEXT_W-1:0]  pending_context,
  input  logic                  take,
  input  logic                  event_valid,
  input  logic [CONTEXT_W-1:0]  event_context
);

  logic [ENTRIES-1:0]    entry_valid;
  logic [CONTEXT_W-1:0]  entry_context [ENTRIES];

  assign full = entry_valid == '1;

  // Offer the first waiting entry
  logic [ENTRIES-1:0] first;

  always_comb begin
    logic found;
    found = 1'b0;
    first = '0;
    pending_context = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry] && !found) begin
        first[entry] = 1'b1;
        pending_context = entry_context[entry];
        found = 1'b1;
      end
    end
    pending = found;
  end

  // Fill the first free entry
  logic [ENTRIES-1:0] target;

  always_comb begin
    logic found;
    found = 1'b0;
    target = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!entry_valid[entry] && !found) begin
        target[entry] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // Drop an entry that is taken, or whose context its bank has reported
  // A victim reported in the cycle it is chosen is never queued, because the
  // report leaves the way free.
  logic stored;

  assign stored = push && !(event_valid && event_context == push_context);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (reset)
        entry_valid[entry] <= 1'b0;
      else if (stored && target[entry])
        entry_valid[entry] <= 1'b1;
      else if ((take && first[entry]) || (event_valid && entry_context[entry] == event_context))
        entry_valid[entry] <= 1'b0;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                 entry_clk;
    logic [CONTEXT_W-1:0] held;

    fru_clock_gate u_gate (
      .clk(clk),
      .enable((stored && target[entry]) || reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      held <= push_context;

    assert property (@(posedge clk) disable iff (scan_en || $time == 0)
                     !((stored && target[entry]) || reset) |=> $stable(entry_context[entry]));

    assign entry_context[entry] = held;
  end

endmodule
