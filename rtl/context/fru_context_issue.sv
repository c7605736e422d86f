// Lookup, release and scan issue

module fru_context_issue
  import fru_pkg::*;
#(
  parameter int BUFFER_ENTRIES = 3
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               head_valid,
  input  logic                               head_policy_ram,
  input  logic                               read_valid,
  input  logic                               read_lookup,
  input  logic                               decide_valid,
  input  logic                               decide_lookup,
  input  logic [$clog2(BUFFER_ENTRIES+1)-1:0] buffer_occupancy,
  input  logic [1:0]                         buffer_drain_valid,
  input  logic                               release_pending,
  input  logic                               scan_want,
  input  logic                               scan_force,
  input  logic                               policy_pending,
  input  logic                               policy_pending_ram,
  input  logic                               policy_force,
  input  logic                               credit_in,
  input  logic                               refund,
  output logic                               issue_lookup,
  output logic                               issue_release,
  output logic                               issue_scan,
  output logic [1:0]                         drain_go
);

  localparam int ROOM_W = $clog2(RESULT_CREDITS + 1);

  // Count result credits not yet promised
  logic [ROOM_W-1:0] room;
  logic [ROOM_W:0]   available;
  logic              credit_ok;

  assign available = (ROOM_W+1)'(room) + (ROOM_W+1)'(credit_in);
  assign credit_ok = available != '0;

  // Check the write buffer for room
  // Every lookup in flight may still add one entry.
  logic [2:0] lookups_ahead;
  logic       buffer_room;

  assign lookups_ahead = 3'(read_valid && read_lookup) + 3'(decide_valid && decide_lookup);
  assign buffer_room = 4'(buffer_occupancy) + 4'(lookups_ahead) < 4'(BUFFER_ENTRIES);

  // Issue at most one operation a cycle
  // A release of a full set goes first, then a forced scan, then lookups;
  // a scan that is not forced waits for a cycle with nothing to drain.
  logic policy_block;

  assign policy_block = policy_force && policy_pending && policy_pending_ram == head_policy_ram;

  assign issue_release = release_pending && credit_ok;
  assign issue_lookup = head_valid && !release_pending && !scan_force && buffer_room && credit_ok && !policy_block;
  assign issue_scan = !release_pending && !issue_lookup && scan_want && credit_ok
                    && (scan_force || buffer_drain_valid == '0);

  // Drain the write buffer in cycles without a read
  assign drain_go = (issue_lookup || issue_release || issue_scan) ? 2'b00 : buffer_drain_valid;

  // Take one credit per operation
  always_ff @(posedge clk) begin
    if (reset)
      room <= '0;
    else
      room <= ROOM_W'(available - (ROOM_W+1)'(issue_lookup || issue_release || issue_scan) + (ROOM_W+1)'(refund));
  end

endmodule
