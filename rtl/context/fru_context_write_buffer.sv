// Context RAM write buffer

module fru_context_write_buffer
  import fru_pkg::*;
#(
  parameter int ENTRIES = 3
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        write_valid,
  input  logic [SET_W-1:0]            write_set,
  input  logic                        write_half,
  input  logic [255:0]                write_data,
  input  logic [1:0]                  drain_go,
  output logic [1:0]                  drain_valid,
  output logic [1:0][SET_W-1:0]       drain_set,
  output logic [1:0][255:0]           drain_data,
  output logic [$clog2(ENTRIES+1)-1:0] occupancy,
  input  logic [SET_W-1:0]            merge_set,
  input  logic [1:0][255:0]           ram_data,
  output logic [1:0][255:0]           merged_data
);

  localparam int COUNT_W = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]   entry_valid;
  logic [SET_W-1:0]     entry_set [ENTRIES];
  logic                 entry_half [ENTRIES];
  logic [255:0]         entry_data [ENTRIES];

  // Choose the entry for a write
  // A set and half has at most one entry, so a later write replaces it.
  logic [ENTRIES-1:0]   same_entry;
  logic [ENTRIES-1:0]   target;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++)
      same_entry[entry] = entry_valid[entry] && entry_set[entry] == write_set && entry_half[entry] == write_half;
    target = '0;
    if (same_entry != '0) begin
      target = same_entry;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (!entry_valid[entry] && !found) begin
          target[entry] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  // Pick the first entry of each RAM for draining
  logic [1:0][ENTRIES-1:0] drain_pick;
  logic [ENTRIES-1:0]      drained;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic found;
      found = 1'b0;
      drain_pick[half] = '0;
      drain_set[half] = '0;
      drain_data[half] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_valid[entry] && entry_half[entry] == half[0] && !found) begin
          drain_pick[half][entry] = 1'b1;
          drain_set[half] = entry_set[entry];
          drain_data[half] = entry_data[entry];
          found = 1'b1;
        end
      end
      drain_valid[half] = found;
    end
  end

  assign drained = (drain_go[0] ? drain_pick[0] : '0) | (drain_go[1] ? drain_pick[1] : '0);

  // Track entry valid bits
  // An entry drained in the cycle it is rewritten stays valid with the new data.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (reset)
        entry_valid[entry] <= 1'b0;
      else if (write_valid && target[entry])
        entry_valid[entry] <= 1'b1;
      else if (drained[entry])
        entry_valid[entry] <= 1'b0;
    end
  end

  // Store entries behind clock gates
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             entry_clock;
    logic [SET_W-1:0] stored_set;
    logic             stored_half;
    logic [255:0]     stored_data;

    fru_clock_gate u_gate (
      .clk(clk),
      .enable((write_valid && target[entry]) || reset),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_set <= write_set;
      stored_half <= write_half;
      stored_data <= write_data;
    end

    assign entry_set[entry] = stored_set;
    assign entry_half[entry] = stored_half;
    assign entry_data[entry] = stored_data;
  end

  // Count entries for the issue check
  always_comb begin
    occupancy = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      occupancy = occupancy + COUNT_W'(entry_valid[entry]);
  end

  // Forward buffered words over the RAM data of the set in the read stage
  // No RAM write happens at a read edge, so an entry still buffered during
  // the read stage is exactly what the read missed.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic         hit;
      logic [255:0] buffered;
      hit = 1'b0;
      buffered = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_valid[entry] && entry_half[entry] == half[0] && entry_set[entry] == merge_set) begin
          hit = 1'b1;
          buffered = buffered | entry_data[entry];
        end
      end
      merged_data[half] = hit ? buffered : ram_data[half];
    end
  end

endmodule
