// Read and compare stages

module fru_context_compare
  import fru_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 issue_lookup,
  input  logic                 issue_release,
  input  logic                 issue_scan,
  input  logic [WAY_W-1:0]     release_way,
  input  logic [KEY_W-1:0]     head_key,
  input  logic [SET_W-1:0]     head_set,
  input  logic [OFFSET_W-1:0]  head_offset,
  input  logic [LENGTH_W-1:0]  head_length,
  input  logic                 head_more,
  input  logic [SET_W-1:0]     maintenance_set,
  input  logic                 event_valid,
  input  logic [CONTEXT_W-1:0] event_context,
  output logic                 read_valid,
  output logic                 read_lookup,
  output logic [SET_W-1:0]     read_set,
  input  logic [1:0][255:0]    merged_data,
  input  logic [1:0][4:0]      policy_rdata,
  input  logic [15:0]          now,
  input  logic [15:0]          window_low,
  input  logic                 window_wraps,
  input  logic                 patch_write,
  input  logic                 patch_half,
  input  logic [255:0]         patch_data,
  input  logic                 patch_allocate,
  input  logic                 patch_total,
  input  logic [WAY_W-1:0]     patch_way,
  output logic                 decide_valid,
  output logic                 decide_lookup,
  output logic                 decide_release,
  output logic [WAY_W-1:0]     decide_way,
  output logic                 decide_cancel,
  output logic [SET_W-1:0]     decide_set,
  output logic [KEY_W-1:0]     decide_key,
  output logic                 decide_oversize,
  output logic                 decide_total_valid,
  output logic [11:0]          decide_total,
  output logic [4*128-1:0]     decide_data,
  output logic [BANKS-1:0]     decide_match,
  output logic [BANKS-1:0]     decide_expired,
  output logic [BANKS-1:0]     decide_conflict,
  output logic [4:0]           decide_policy
);

  localparam int STORED_KEY_W = KEY_W - SET_W;
  localparam int TOTAL_LSB = STORED_KEY_W;
  localparam int KNOWN_BIT = TOTAL_LSB + 12;
  localparam int STAMP_LSB = KNOWN_BIT + 1;

  // Read stage
  logic                  read_release;
  logic [WAY_W-1:0]      read_way;
  logic                  read_cancelled;
  logic [KEY_W-1:0]      read_key;
  logic [OFFSET_W-1:0]   read_offset;
  logic [LENGTH_W-1:0]   read_length;
  logic                  read_more;
  logic [11:0]           read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_lookup <= 1'b0;
      read_release <= 1'b0;
    end else begin
      read_valid <= issue_lookup || issue_release || issue_scan;
      read_lookup <= issue_lookup;
      read_release <= issue_release;
    end
  end

  always_ff @(posedge clk) begin
    read_set <= issue_lookup ? head_set : maintenance_set;
    read_way <= release_way;
    read_cancelled <= event_valid && event_context == {release_way, maintenance_set};
  end

  logic read_clock;

  fru_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue_lookup || reset),
    .scan_en(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_key <= head_key;
    read_offset <= head_offset;
    read_length <= head_length;
    read_more <= head_more;
    read_last <= {head_offset[8:0], 3'b000} + head_length[11:0] - 12'd1;
  end

  // Derive the fragment end and the total length
  // The last byte is summed in twelve bits a stage earlier, so that the
  // total compares below start from a register.
  logic [16:0] end_byte;
  logic        read_oversize;
  logic        read_total_valid;

  assign end_byte = {1'b0, read_offset, 3'b000} + {1'b0, read_length};
  assign read_oversize = end_byte > 17'd2048;
  assign read_total_valid = !read_more && !read_oversize && end_byte != 17'd0;

  // Compare the fragment's end with each way's known total
  // A last fragment must end at the total and any other must end within it.
  // An oversize fragment turns slow anyway, so twelve bits are enough.
  logic [BANKS-1:0] read_conflict;

  always_comb begin
    for (int way = 0; way < BANKS; way++) begin
      logic [11:0] total;
      logic        known;
      total = merged_data[way / 2][(way % 2) * 128 + TOTAL_LSB +: 12];
      known = merged_data[way / 2][(way % 2) * 128 + KNOWN_BIT];
      read_conflict[way] = known && (read_more ? read_last > total : read_last != total);
    end
  end

  // Compare the stored keys
  // Keys in one set share their fold, so the six low bits need no compare.
  logic [BANKS-1:0] read_match;
  logic             same_key;

  always_comb begin
    for (int way = 0; way < BANKS; way++)
      read_match[way] = merged_data[way / 2][(way % 2) * 128 +: STORED_KEY_W] == read_key[KEY_W-1:SET_W];
  end

  // Compare the stamps with the window of fresh stamps
  logic [BANKS-1:0] read_expired;

  always_comb begin
    for (int way = 0; way < BANKS; way++) begin
      logic [15:0] stamp;
      logic        above_low;
      logic        below_high;
      stamp = merged_data[way / 2][(way % 2) * 128 + STAMP_LSB +: 16];
      above_low = stamp >= window_low;
      below_high = stamp <= now;
      read_expired[way] = window_wraps ? !(above_low || below_high) : !(above_low && below_high);
    end
  end

  assign same_key = read_key[KEY_W-1:SET_W] == decide_key[KEY_W-1:SET_W];

  // Patch the decision made in this cycle on the same set
  // That decision reaches the write buffer one edge after this stage looked
  // at it, so its word and its new key are taken over here.
  logic              patch_set;
  logic [1:0][255:0] next_data;
  logic [BANKS-1:0]  next_match;
  logic [BANKS-1:0]  next_expired;
  logic [BANKS-1:0]  next_conflict;
  logic              fresh_conflict;

  assign patch_set = decide_set == read_set;

  // Compare with the total that the decision gives its way
  assign fresh_conflict = decide_total_valid && (read_more ? read_last > decide_total : read_last != decide_total);

  always_comb begin
    for (int half = 0; half < 2; half++)
      next_data[half] = (patch_write && patch_set && patch_half == half[0]) ? patch_data : merged_data[half];
    for (int way = 0; way < BANKS; way++) begin
      logic patched;
      patched = patch_set && patch_way == WAY_W'(way);
      next_match[way] = (patch_allocate && patched) ? same_key : read_match[way];
      next_expired[way] = !(patch_write && patched) && read_expired[way];
      next_conflict[way] = (patch_total && patched) ? fresh_conflict : read_conflict[way];
    end
  end

  // Cancel a release whose context its bank reports meanwhile
  // A report counts from the cycle the release leaves the queue.
  logic read_reported;
  logic decide_reported;
  logic decide_cancelled;

  assign read_reported = event_valid && event_context == {read_way, read_set};
  assign decide_reported = event_valid && event_context == {decide_way, decide_set};
  assign decide_cancel = decide_cancelled || decide_reported;

  // Decision stage registers
  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
      decide_lookup <= 1'b0;
      decide_release <= 1'b0;
    end else begin
      decide_valid <= read_valid;
      decide_lookup <= read_lookup;
      decide_release <= read_release;
    end
  end

  always_ff @(posedge clk) begin
    decide_way <= read_way;
    decide_cancelled <= read_cancelled || read_reported;
  end

  logic decide_clock;

  fru_clock_gate u_decide_gate (
    .clk(clk),
    .enable(read_valid || reset),
    .scan_en(scan_en),
    .gated_clk(decide_clock)
  );

  always_ff @(posedge decide_clock) begin
    decide_set <= read_set;
    decide_data <= next_data;
    decide_match <= next_match;
    decide_expired <= next_expired;
  end

  logic decide_key_clock;

  fru_clock_gate u_decide_key_gate (
    .clk(clk),
    .enable((read_valid && read_lookup) || reset),
    .scan_en(scan_en),
    .gated_clk(decide_key_clock)
  );

  always_ff @(posedge decide_key_clock) begin
    decide_key <= read_key;
    decide_oversize <= read_oversize;
    decide_total_valid <= read_total_valid;
    decide_total <= read_last;
    decide_conflict <= next_conflict;
    decide_policy <= policy_rdata[read_key[24]];
  end

endmodule
