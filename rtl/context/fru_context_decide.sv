// Hit, allocate and release decision

module fru_context_decide
  import fru_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   decide_valid,
  input  logic                   decide_lookup,
  input  logic                   decide_release,
  input  logic [WAY_W-1:0]       decide_way,
  input  logic                   decide_cancel,
  input  logic [SET_W-1:0]       decide_set,
  input  logic [KEY_W-1:0]       decide_key,
  input  logic                   decide_oversize,
  input  logic                   decide_total_valid,
  input  logic [11:0]            decide_total,
  input  logic [4*128-1:0]       decide_data,
  input  logic [BANKS-1:0]       decide_match,
  input  logic [BANKS-1:0]       decide_expired,
  input  logic [BANKS-1:0]       decide_conflict,
  input  logic [4:0]             decide_policy,
  input  logic [2*BANKS-1:0]     way_state,
  input  logic [BANKS-1:0]       way_generation,
  input  logic [5:0]             way_order,
  input  logic [BANKS-1:0]       room,
  input  logic [15:0]            now,
  input  logic                   release_full,
  output logic                   release_push,
  output logic                   update_valid,
  output logic [WAY_W-1:0]       update_way,
  output logic [1:0]             update_state,
  output logic                   allocate,
  output logic                   learn_total,
  output logic                   write_valid,
  output logic [WAY_W-1:0]       write_way,
  output logic                   write_half,
  output logic [255:0]           write_data,
  output logic                   refund,
  output logic                   result_valid,
  output logic [1:0]             result_kind,
  output logic [CONTEXT_W-1:0]   result_context,
  output logic                   result_generation,
  output logic                   result_new,
  output logic                   result_slow,
  output logic [2:0]             result_policy,
  output logic                   result_total_known,
  output logic [11:0]            result_total_length,
  output logic [KEY_W-1:0]       result_key,
  output logic [3:0]             result_alert,
  output logic                   stat_lookups,
  output logic                   stat_allocations,
  output logic                   stat_timeouts,
  output logic                   stat_set_full,
  output logic                   stat_oversize
);

  localparam logic [1:0] WAY_FREE = 2'd0;
  localparam logic [1:0] WAY_NORMAL = 2'd1;
  localparam logic [1:0] WAY_SLOW = 2'd2;
  localparam logic [1:0] WAY_RELEASING = 2'd3;

  // Context RAM entry of one way
  localparam int STORED_KEY_W = KEY_W - SET_W;
  localparam int TOTAL_LSB = STORED_KEY_W;
  localparam int KNOWN_BIT = TOTAL_LSB + 12;
  localparam int STAMP_LSB = KNOWN_BIT + 1;
  localparam int POLICY_LSB = STAMP_LSB + 16;
  localparam int QUIET_BIT = POLICY_LSB + 3;
  localparam int SPARE_W = 128 - QUIET_BIT - 1;

  // Unpack the ways of the set
  logic [1:0]               state [BANKS];
  logic [127:0]             entry [BANKS];
  logic [STORED_KEY_W-1:0]  stored_key [BANKS];
  logic [11:0]              stored_total [BANKS];
  logic                     stored_known [BANKS];
  logic [2:0]               stored_policy [BANKS];
  logic [BANKS-1:0]         free;
  logic [BANKS-1:0]         busy;
  logic [BANKS-1:0]         live;
  logic [BANKS-1:0]         hit;
  logic [BANKS-1:0]         expired;

  always_comb begin
    for (int way = 0; way < BANKS; way++) begin
      state[way] = way_state[2*way +: 2];
      entry[way] = decide_data[128*way +: 128];
      stored_key[way] = entry[way][STORED_KEY_W-1:0];
      stored_total[way] = entry[way][TOTAL_LSB +: 12];
      stored_known[way] = entry[way][KNOWN_BIT];
      stored_policy[way] = entry[way][POLICY_LSB +: 3];
      free[way] = state[way] == WAY_FREE;
      busy[way] = state[way] == WAY_NORMAL || state[way] == WAY_SLOW;
      live[way] = !free[way];
      hit[way] = decide_match[way] && live[way];
      expired[way] = busy[way] && decide_expired[way];
    end
  end

  // Sort out the case
  // A full set queues the release of its oldest busy way and passes the
  // fragment; with no busy way, or no room in the release queue, it only
  // passes the fragment.
  logic lookup;
  logic release_op;
  logic scan;
  logic case_hit;
  logic case_allocate;
  logic case_evict;
  logic case_pass;
  logic case_release;
  logic case_timeout;

  assign lookup = decide_valid && decide_lookup;
  assign release_op = decide_valid && decide_release;
  assign scan = decide_valid && !decide_lookup && !decide_release;
  assign case_hit = lookup && hit != '0;
  assign case_allocate = lookup && hit == '0 && free != '0;
  assign case_evict = lookup && hit == '0 && free == '0 && busy != '0 && !release_full;
  assign case_pass = lookup && hit == '0 && free == '0 && (busy == '0 || release_full);
  assign case_release = release_op && !decide_cancel;
  assign case_timeout = scan && expired != '0;

  // Encode the hit way
  logic [WAY_W-1:0] hit_way;

  always_comb begin
    hit_way = '0;
    for (int way = BANKS - 1; way >= 0; way--)
      if (hit[way])
        hit_way = WAY_W'(way);
  end

  // Pick a free way, banks with room first
  // The search starts one past the last way allocated, to spread new
  // datagrams over the banks.
  logic [WAY_W-1:0] start_way;
  logic [BANKS-1:0] candidates;
  logic [WAY_W-1:0] free_way;

  assign candidates = (free & room) != '0 ? (free & room) : free;

  always_comb begin
    logic found;
    found = 1'b0;
    free_way = '0;
    for (int step = 0; step < BANKS; step++) begin
      logic [WAY_W-1:0] way;
      way = start_way + WAY_W'(step);
      if (candidates[way] && !found) begin
        free_way = way;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      start_way <= '0;
    else if (case_allocate)
      start_way <= free_way + 1'b1;
  end

  // Find the oldest way of a mask
  // Bit p of the order says that the lower way of pair p is the older.
  logic [BANKS-1:0] victim_mask;
  logic [BANKS-1:0] oldest;
  logic [WAY_W-1:0] victim_way;

  assign victim_mask = scan ? expired : ((busy != '0 && !release_full) ? busy : live);

  always_comb begin
    logic [BANKS-1:0][BANKS-1:0] older_than;
    int pair;
    pair = 0;
    older_than = '0;
    for (int lower = 0; lower < BANKS; lower++) begin
      for (int upper = lower + 1; upper < BANKS; upper++) begin
        older_than[lower][upper] = way_order[pair];
        older_than[upper][lower] = !way_order[pair];
        pair++;
      end
    end
    for (int way = 0; way < BANKS; way++) begin
      oldest[way] = victim_mask[way];
      for (int other = 0; other < BANKS; other++)
        if (other != way && victim_mask[other] && !older_than[way][other])
          oldest[way] = 1'b0;
    end
    victim_way = '0;
    for (int way = BANKS - 1; way >= 0; way--)
      if (oldest[way])
        victim_way = WAY_W'(way);
  end

  // Clear the total of a fragment that brings none
  logic [11:0] fragment_total;

  assign fragment_total = decide_total_valid ? decide_total : 12'd0;

  // Build the entry for a hit
  // A hit refreshes the stamp once per tick and learns the total length from
  // the last fragment. A way being released only learns the total length,
  // which its later slow fragments still report. A fragment whose end
  // conflicts with the known total turns the way slow like an oversize one.
  logic [127:0] hit_entry;
  logic [1:0]   hit_state;
  logic         learn;
  logic         hit_write;
  logic         hit_conflict;
  logic         turn_slow;
  logic [127:0] refreshed_entry;

  assign hit_entry = entry[hit_way];
  assign hit_state = state[hit_way];
  assign learn = decide_total_valid && !hit_entry[KNOWN_BIT];
  assign hit_write = learn || (hit_state != WAY_RELEASING && hit_entry[STAMP_LSB +: 16] != now);
  assign hit_conflict = (hit & decide_conflict) != '0;
  assign turn_slow = hit_state == WAY_NORMAL && (decide_oversize || hit_conflict);

  always_comb begin
    refreshed_entry = hit_entry;
    refreshed_entry[STAMP_LSB +: 16] = now;
    if (learn) begin
      refreshed_entry[KNOWN_BIT] = 1'b1;
      refreshed_entry[TOTAL_LSB +: 12] = decide_total;
    end
  end

  // Build the entry for an allocation
  logic [127:0] allocated_entry;
  logic         allocate_slow;

  assign allocated_entry = {SPARE_W'(0), decide_policy[4], decide_policy[2:0], now, decide_total_valid,
                            fragment_total, decide_key[KEY_W-1:SET_W]};
  assign allocate_slow = decide_policy[3] || decide_oversize;

  // Write the RAM word of the changed way
  logic [127:0]     write_entry;

  assign write_way = case_hit ? hit_way : free_way;
  assign write_entry = case_hit ? refreshed_entry : allocated_entry;
  assign write_valid = case_allocate || (case_hit && hit_write);
  assign write_half = write_way[1];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [WAY_W-1:0] way;
      way = {write_half, slot[0]};
      write_data[128*slot +: 128] = way == write_way ? write_entry : entry[way];
    end
  end

  // Update way state
  always_comb begin
    update_valid = 1'b0;
    update_way = victim_way;
    update_state = WAY_RELEASING;
    if (case_allocate) begin
      update_valid = 1'b1;
      update_way = free_way;
      update_state = allocate_slow ? WAY_SLOW : WAY_NORMAL;
    end else if (case_hit) begin
      update_valid = turn_slow;
      update_way = hit_way;
      update_state = WAY_SLOW;
    end else if (case_evict || case_timeout) begin
      update_valid = 1'b1;
    end
  end

  assign allocate = case_allocate;

  // Tell the compare stage which way takes this lookup's total
  assign learn_total = case_allocate || (case_hit && learn);

  assign release_push = case_evict;

  // Give back the credit of a scan or release that sends nothing
  assign refund = (scan && !case_timeout) || (release_op && decide_cancel);

  // Restore the key of a released way
  logic [WAY_W-1:0] released_way;
  logic [KEY_W-1:0] released_key;

  assign released_way = release_op ? decide_way : victim_way;

  fru_context_key_restore u_key_restore (
    .set(decide_set),
    .stored_key(stored_key[released_way]),
    .key(released_key)
  );

  // Form the result
  logic                 next_valid;
  logic [1:0]           next_kind;
  logic [WAY_W-1:0]     next_way;
  logic                 next_generation;
  logic                 next_new;
  logic                 next_slow;
  logic [2:0]           next_policy;
  logic                 next_known;
  logic [11:0]          next_total;
  logic [KEY_W-1:0]     next_key;
  logic [3:0]           next_alert;

  always_comb begin
    next_valid = 1'b1;
    next_kind = RESULT_PASS;
    next_way = victim_way;
    next_generation = 1'b0;
    next_new = 1'b0;
    next_slow = 1'b1;
    next_policy = decide_policy[2:0];
    next_known = decide_total_valid;
    next_total = fragment_total;
    next_key = decide_key;
    next_alert = ALERT_SET_FULL;
    if (case_hit) begin
      next_kind = RESULT_FRAGMENT;
      next_way = hit_way;
      next_generation = way_generation[hit_way];
      next_slow = hit_state != WAY_NORMAL || decide_oversize || hit_conflict;
      next_policy = stored_policy[hit_way];
      next_known = hit_entry[KNOWN_BIT] || decide_total_valid;
      next_total = hit_entry[KNOWN_BIT] ? stored_total[hit_way] : fragment_total;
      next_alert = turn_slow ? ALERT_OVERSIZE : 4'd0;
    end else if (case_allocate) begin
      next_kind = RESULT_FRAGMENT;
      next_way = free_way;
      next_generation = !way_generation[free_way];
      next_new = 1'b1;
      next_slow = allocate_slow;
      next_alert = decide_oversize ? ALERT_OVERSIZE : 4'd0;
    end else if (case_release || case_timeout) begin
      next_kind = RESULT_RELEASE;
      next_way = released_way;
      next_generation = way_generation[released_way];
      next_policy = stored_policy[released_way];
      next_known = stored_known[released_way];
      next_total = stored_total[released_way];
      next_key = released_key;
      next_alert = case_timeout ? ALERT_TIMEOUT : ALERT_SET_FULL;
    end else if (!case_evict && !case_pass) begin
      next_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= next_valid;
  end

  logic result_clock;

  fru_clock_gate u_result_gate (
    .clk(clk),
    .enable(next_valid || reset),
    .scan_en(scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_kind <= next_kind;
    result_context <= {next_way, decide_set};
    result_generation <= next_generation;
    result_new <= next_new;
    result_slow <= next_slow;
    result_policy <= next_policy;
    result_total_known <= next_known;
    result_total_length <= next_total;
    result_key <= next_key;
    result_alert <= next_alert;
  end

  // Count events
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_lookups <= 1'b0;
      stat_allocations <= 1'b0;
      stat_timeouts <= 1'b0;
      stat_set_full <= 1'b0;
      stat_oversize <= 1'b0;
    end else begin
      stat_lookups <= lookup;
      stat_allocations <= case_allocate;
      stat_timeouts <= case_timeout;
      stat_set_full <= case_evict || case_pass;
      stat_oversize <= (case_hit && turn_slow) || (case_allocate && decide_oversize);
    end
  end

`ifndef SYNTHESIS
  // Arm the checks once reset has been held for 4 cycles
  // From a random start the reset registers can hold a short low run of their
  // own before the real reset arrives, while the other partitions are still
  // out of reset. A core reset lasts at least 4 cycles at the pin, and so at
  // every register it reaches.
  bit [2:0] reset_cycles = '0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 3'd4)
        reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles == 3'd3)
        checks_armed <= 1'b1;
    end else begin
      reset_cycles <= '0;
    end
  end

  // A queued release still finds its way releasing
  always_ff @(posedge clk)
    if (!reset && checks_armed)
      assert (!case_release || state[decide_way] == WAY_RELEASING);
`endif

endmodule
