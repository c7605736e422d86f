// Row cache and coverage stage

module fru_bank_rows
  import fru_pkg::*;
  import fru_bank_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // Command at the coverage pointer
  input  logic           entry_valid,
  input  logic [1:0]     entry_kind,
  input  logic [5:0]     entry_set,
  input  logic           entry_generation,
  input  logic           entry_new,
  input  logic           entry_slow,
  input  logic [2:0]     entry_policy,
  input  logic [12:0]    entry_frag_offset,
  input  logic [13:0]    entry_last_granule,
  input  logic           entry_continues,
  input  logic           entry_total_known,
  input  logic [8:0]     entry_total_last,
  input  logic [12:0]    entry_beat_granule,
  input  logic           entry_first,
  input  logic           entry_last,
  input  logic [7:0]     entry_mask,
  input  logic [3:0]     entry_alert,
  output logic           entry_taken,
  output side_t          entry_side,

  input  logic           entry_parked,

  // Head of the arrival order, taken at once or parked until its row is fetched
  input  logic           main_valid,
  input  logic [5:0]     main_set,
  output logic           main_park,

  // Head of the parked commands, whose row is fetched
  input  logic           miss_valid,
  input  logic [1:0]     miss_kind,
  input  logic [5:0]     miss_set,
  input  logic           miss_generation,
  input  logic           miss_new,
  input  logic           miss_slow,

  // Parked commands by queue entry
  input  logic [QUEUE_ENTRIES-1:0] parked_valid,
  input  logic [5:0]     parked_set [QUEUE_ENTRIES],

  // Verdict of a beat taken in this cycle
  output logic           verdict_fire,
  output logic           verdict_overlap,
  output logic           verdict_keep_new,
  output logic           verdict_cached,

  // Alerts raised by the coverage stage
  input  logic [2:0]     alert_room,
  output logic           alert_command_valid,
  output logic [3:0]     alert_command_type,
  output logic           alert_no_room_valid,

  // Free pages
  input  logic [7:0]     ready_page0,
  input  logic [7:0]     ready_page1,
  input  logic [2:0]     ready_count,
  input  logic [8:0]     free_count,
  output logic [1:0]     take_count,


  // A readout job reads its row back from the macros
  input  logic           job_ram_request,
  input  logic [5:0]     job_ram_set,
  output logic           job_ram_grant,
  input  logic           job_end,
  input  logic           job_end_release,
  input  logic [5:0]     job_end_set,

  // Evasion flags
  input  logic           evasion_valid,
  input  logic [5:0]     evasion_set,
  input  logic [5:0]     query_set0,
  output logic           query_evasion0,
  input  logic [5:0]     query_set1,
  output logic           query_evasion1,

  output logic           stat_overlap,
  output logic           stat_stale,

  // Coverage and page-table macros, one row per set
  output logic           ram_ce,
  output logic           ram_we,
  output logic [5:0]     ram_addr,
  output logic [255:0]   ram_coverage_wdata,
  output logic [255:0]   ram_pages_wdata,
  input  logic [255:0]   ram_coverage_rdata,
  input  logic [255:0]   ram_pages_rdata
);

  localparam int ROWS = BANK_CACHED_ROWS;

  // Granules at or above a bound, built from two 16-way decodes
  function automatic logic [255:0] at_least(input logic [8:0] bound);
    logic [15:0] high_above;
    logic [15:0] high_equal;
    logic [15:0] low_at_least;
    for (int k = 0; k < 16; k++) begin
      high_above[k] = !bound[8] && 4'(k) > bound[7:4];
      high_equal[k] = !bound[8] && 4'(k) == bound[7:4];
      low_at_least[k] = 4'(k) >= bound[3:0];
    end
    for (int i = 0; i < 256; i++) begin
      at_least[i] = high_above[i / 16] || (high_equal[i / 16] && low_at_least[i % 16]);
    end
  endfunction

  // Row cache
  logic [ROWS-1:0] row_valid;
  logic [ROWS-1:0] row_locked;
  logic [ROWS-1:0] row_retire;
  logic [5:0]      row_set [ROWS];
  logic [255:0]    row_coverage [ROWS];
  logic [255:0]    row_pages [ROWS];
  logic [ROWS-1:0] row_pending_valid;
  logic [ROWS-1:0] row_pending_partner;
  logic [7:0]      row_pending_granule [ROWS];
  logic [ROWS-1:0] row_push;
  logic [ROWS-1:0] row_push_partner;
  logic [5:0]      row_push_set [ROWS];
  logic [1:0]      row_age [ROWS];

  // Context state per set
  logic [63:0] set_live;
  logic [63:0] set_generation;
  logic [63:0] set_slow;
  logic [63:0] set_done;
  logic [63:0] set_evasion;
  logic [63:0] set_alive;
  logic [63:0] set_passing;

  // Refetch
  logic       fetch_busy;
  logic [SLOT_W-1:0] fetch_slot;
  logic [5:0] fetch_set;

  // A row that a refetch replaces in this cycle serves no command
  logic [ROWS-1:0] row_usable;

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      row_usable[k] = row_valid[k] && !(fetch_busy && fetch_slot == SLOT_W'(k));
    end
  end

  // Look the set up
  logic       hit;
  logic [SLOT_W-1:0] hit_slot;

  always_comb begin
    hit = 1'b0;
    hit_slot = '0;
    for (int k = 0; k < ROWS; k++) begin
      if (row_usable[k] && row_set[k] == entry_set) begin
        hit = 1'b1;
        hit_slot = SLOT_W'(k);
      end
    end
  end

  // Pending granule of the context's evicted row, still held for its slot
  // The row that a refetch replaces in this cycle counts too: its pending
  // granule is moved to row_push only at the end of the cycle, after a flush
  // at the stage has read the pool.
  logic              deferred;
  logic [SLOT_W-1:0] deferred_slot;
  logic              deferred_partner;

  always_comb begin
    deferred = 1'b0;
    deferred_slot = '0;
    deferred_partner = 1'b0;
    for (int k = 0; k < ROWS; k++) begin
      if (row_push[k] && row_push_set[k] == entry_set) begin
        deferred = 1'b1;
        deferred_slot = SLOT_W'(k);
        deferred_partner = row_push_partner[k];
      end else if (!row_push[k] && fetch_busy && fetch_slot == SLOT_W'(k) && row_valid[k]
                   && row_pending_valid[k] && row_set[k] == entry_set) begin
        deferred = 1'b1;
        deferred_slot = SLOT_W'(k);
        deferred_partner = row_pending_partner[k];
      end
    end
  end

  // Rows that the head of the arrival order or a parked command will use, and whether the
  // parked head's row is cached
  logic            miss_hit;
  logic            miss_needs_row;
  logic            behind;
  logic [ROWS-1:0] referenced;

  always_comb begin
    miss_hit = 1'b0;
    for (int k = 0; k < ROWS; k++) begin
      miss_hit = miss_hit || (row_usable[k] && row_set[k] == miss_set);
      referenced[k] = row_valid[k] && main_valid && row_set[k] == main_set;
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        referenced[k] = referenced[k] || (row_valid[k] && parked_valid[e] && row_set[k] == parked_set[e]);
      end
    end
    behind = 1'b0;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      behind = behind || (parked_valid[e] && parked_set[e] == entry_set);
    end
    miss_needs_row = set_live[miss_set] && !set_slow[miss_set] && !set_done[miss_set]
                     && set_generation[miss_set] == miss_generation
                     && miss_kind == CMD_BEAT && !miss_new && !miss_slow;
  end

  // Choose a victim: an empty row first, then one that no queued command uses, then the least recently used
  logic       victim_found;
  logic [SLOT_W-1:0] victim_slot;
  logic [3:0] victim_score;
  logic [3:0] score;

  always_comb begin
    victim_found = 1'b0;
    victim_slot = '0;
    victim_score = 4'd0;
    for (int k = 0; k < ROWS; k++) begin
      score = {!row_valid[k], !referenced[k], row_age[k]};
      if (!row_locked[k] && !(fetch_busy && fetch_slot == SLOT_W'(k))) begin
        if (!victim_found || score > victim_score) begin
          victim_found = 1'b1;
          victim_slot = SLOT_W'(k);
          victim_score = score;
        end
      end
    end
  end

  // The refetch takes its victim apart from the row of the command at the stage, so that it need
  // not wait for the stage's decision
  logic              fetch_victim_found;
  logic [SLOT_W-1:0] fetch_victim_slot;
  logic [3:0]        fetch_victim_score;
  logic [3:0]        fetch_score;

  always_comb begin
    fetch_victim_found = 1'b0;
    fetch_victim_slot = '0;
    fetch_victim_score = 4'd0;
    for (int k = 0; k < ROWS; k++) begin
      fetch_score = {!row_valid[k], !referenced[k], row_age[k]};
      if (!row_locked[k] && !(fetch_busy && fetch_slot == SLOT_W'(k)) && !(entry_valid && hit && hit_slot == SLOT_W'(k))) begin
        if (!fetch_victim_found || fetch_score > fetch_victim_score) begin
          fetch_victim_found = 1'b1;
          fetch_victim_slot = SLOT_W'(k);
          fetch_victim_score = fetch_score;
        end
      end
    end
  end

  // Classify the command
  logic is_beat;
  logic is_release;
  logic is_pass;
  logic live;
  logic stale;
  logic slow;
  logic done;

  assign is_beat = entry_kind == CMD_BEAT;
  assign is_release = entry_kind == CMD_RELEASE;
  assign is_pass = entry_kind == CMD_PASS;
  assign live = set_live[entry_set];
  assign stale = is_beat && !entry_new && set_generation[entry_set] != entry_generation;

  // A command of the current generation whose context was already reported released
  // A release of another generation belongs to a context that was already
  // reported and reused, so it is absorbed like one of the current generation.
  logic gone;
  logic release_old;

  assign release_old = is_release && set_generation[entry_set] != entry_generation;
  assign gone = (is_beat && !entry_new && !stale && !live) || (is_release && (!live || release_old));
  assign slow = entry_new ? entry_slow : (set_slow[entry_set] || (is_beat && entry_slow) || gone);
  assign done = set_done[entry_set];

  // Only a normal beat needs its row in the cache
  logic new_row;
  logic needs_row;
  logic row_ready;
  logic [SLOT_W-1:0] use_slot;

  assign new_row = is_beat && entry_new && !entry_slow;
  assign needs_row = !stale && !done && is_beat && !entry_new && !slow;
  assign row_ready = new_row ? ((hit && !row_locked[row_slot(hit_slot)]) || (!hit && victim_found)) : (!needs_row || hit);
  assign use_slot = (new_row && !hit) ? victim_slot : hit_slot;

  // Row as the command sees it
  logic [255:0] coverage;
  logic [255:0] pages;
  logic         own_pending_valid;
  logic [7:0]   own_pending_granule;

  always_comb begin
    coverage = new_row ? 256'd0 : row_coverage[row_slot(hit_slot)];
    pages = row_pages[row_slot(hit_slot)];
    own_pending_valid = !new_row && row_pending_valid[row_slot(hit_slot)];
    own_pending_granule = row_pending_granule[row_slot(hit_slot)];
  end

  // Beat window: slot s holds page low when s >= r, page high otherwise
  logic [7:0] granule;
  logic [2:0] rotation;
  logic [4:0] page_index_low;
  logic [4:0] page_index_high;
  logic [7:0] on_high;
  logic [7:0] in_range;
  logic [7:0] mask;

  always_comb begin
    granule = entry_beat_granule[7:0];
    rotation = entry_beat_granule[2:0];
    page_index_low = entry_beat_granule[7:3];
    page_index_high = page_index_low + 5'd1;
    for (int s = 0; s < 8; s++) begin
      on_high[s] = 3'(s) < rotation;
      in_range[s] = entry_beat_granule[12:8] == 5'd0 && (!on_high[s] || page_index_low != 5'd31);
    end
    mask = entry_mask & in_range;
  end

  logic [7:0] coverage_low;
  logic [7:0] coverage_high;
  logic [7:0] covered;
  logic [7:0] overlap;
  logic [7:0] below_total;

  always_comb begin
    coverage_low = coverage[{page_index_low, 3'b000} +: 8];
    coverage_high = coverage[{page_index_high, 3'b000} +: 8];
    for (int s = 0; s < 8; s++) begin
      covered[s] = on_high[s] ? coverage_high[s] : coverage_low[s];
    end
    overlap = mask & covered;
    for (int s = 0; s < 8; s++) begin
      below_total[s] = mask[s] && {1'b0, on_high[s] ? page_index_high : page_index_low, 3'(s)} <= entry_total_last
                       && !(on_high[s] && page_index_low == 5'd31);
    end
  end

  // Granule order: position j holds slot (j + r) mod 8
  logic [7:0] mask_order;
  logic [7:0] covered_order;
  logic [7:0] overlap_order;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      mask_order[j] = mask[3'(j) + rotation];
      covered_order[j] = covered[3'(j) + rotation];
      overlap_order[j] = overlap[3'(j) + rotation];
    end
  end

  // Fragment bounds in granules
  logic [13:0] last_granule;
  logic        covered_before;
  logic        covered_after;
  logic        continues;

  always_comb begin
    last_granule = entry_last_granule;
    continues = entry_continues;
    covered_before = entry_frag_offset != 13'd0 && entry_frag_offset <= 13'd256 && coverage[8'(entry_frag_offset - 13'd1)];
    covered_after = last_granule < 14'd255 && coverage[8'(last_granule + 14'd1)];
  end

  // Coverage from the next beat to the fragment end, as it stood before the fragment
  logic [8:0]   range_low;
  logic [8:0]   range_high;
  logic [255:0] range_mask;
  logic         range_covered;

  always_comb begin
    range_low = {1'b0, granule} + 9'd8;
    range_high = (last_granule > 14'd255) ? 9'd256 : 9'(last_granule) + 9'd1;
    range_mask = at_least(range_low) & ~at_least(range_high);
    range_covered = (&(coverage | ~range_mask)) && last_granule < 14'd256;
  end

  // Run relations of each overlapped granule
  logic       alive;
  logic       run;
  logic [7:0] prefix_covered;
  logic [7:0] suffix_covered;
  logic [7:0] in_first_run;
  logic [7:0] in_last_run;
  logic [7:0] start_before;
  logic [7:0] start_equal;
  logic [7:0] end_after;
  logic [7:0] end_equal;
  logic [7:0] new_wins;
  logic [7:0] keep_order;
  logic [7:0] keep;
  logic       alive_next;

  always_comb begin
    alive = entry_first || set_alive[entry_set];
    run = 1'b1;
    for (int j = 0; j < 8; j++) begin
      run = run && covered_order[j];
      prefix_covered[j] = run;
    end
    run = 1'b1;
    for (int j = 7; j >= 0; j--) begin
      run = run && (covered_order[j] || !mask_order[j]);
      suffix_covered[j] = run;
    end
    for (int j = 0; j < 8; j++) begin
      in_first_run[j] = alive && prefix_covered[j];
      in_last_run[j] = suffix_covered[j] && (!continues || range_covered);
      start_before[j] = !in_first_run[j];
      start_equal[j] = in_first_run[j] && !covered_before;
      end_after[j] = !in_last_run[j];
      end_equal[j] = in_last_run[j] && !covered_after;
      case (entry_policy)
        POLICY_LAST: new_wins[j] = 1'b1;
        POLICY_BSD: new_wins[j] = start_before[j];
        POLICY_BSD_RIGHT: new_wins[j] = start_before[j] || start_equal[j];
        POLICY_LINUX: new_wins[j] = start_before[j] || (start_equal[j] && end_after[j]);
        POLICY_WINDOWS: new_wins[j] = start_before[j] && (end_after[j] || end_equal[j]);
        POLICY_SOLARIS: new_wins[j] = start_before[j] && end_after[j];
        default: new_wins[j] = 1'b0;
      endcase
      keep_order[j] = overlap_order[j] && new_wins[j];
    end
    for (int s = 0; s < 8; s++) begin
      keep[s] = keep_order[3'(s) - rotation];
    end
    alive_next = alive && (&(covered_order | ~mask_order));
  end

  // Pages of the window, new ones from the free list
  logic       need_low;
  logic       need_high;
  logic       alloc_low;
  logic       alloc_high;
  logic [1:0] alloc_count;
  logic [7:0] page_low;
  logic [7:0] page_high;
  logic       no_room;
  logic       page_short;

  always_comb begin
    need_low = |(mask & ~on_high);
    need_high = |(mask & on_high);
    alloc_low = need_low && !(|coverage_low);
    alloc_high = need_high && !(|coverage_high);
    alloc_count = 2'(alloc_low) + 2'(alloc_high);
    page_low = alloc_low ? ready_page0 : pages[{page_index_low, 3'b000} +: 8];
    page_high = alloc_high ? (alloc_low ? ready_page1 : ready_page0) : pages[{page_index_high, 3'b000} +: 8];
    no_room = {7'd0, alloc_count} > free_count;
    page_short = !no_room && {1'b0, alloc_count} > ready_count;
  end

  // Coverage after the beat, and completion
  logic [255:0] coverage_next;
  logic [255:0] pages_next;
  logic         complete;

  // Write the window's pages through a decode over every page, so that no part-select on the left
  // has a variable position. Yosys reads such a write as a select at a negative offset, and the
  // netlist written back from that is simulated wrongly (a partly out-of-range part-select).
  always_comb begin
    coverage_next = coverage;
    pages_next = pages;
    for (int p = 0; p < 32; p++) begin
      if (5'(p) == page_index_low) begin
        coverage_next[8 * p +: 8] = coverage_low | (mask & ~on_high);
        if (alloc_low) begin
          pages_next[8 * p +: 8] = page_low;
        end
      end
      if (5'(p) == page_index_high) begin
        if (need_high) begin
          coverage_next[8 * p +: 8] = coverage_high | (mask & on_high);
        end
        if (alloc_high) begin
          pages_next[8 * p +: 8] = page_high;
        end
      end
    end
    complete = entry_total_known && (&(coverage_next | at_least(entry_total_last + 9'd1)));
  end

  // Stored granules past the known total
  // A last fragment that ends before granules stored earlier conflicts with
  // them. The total reaches the bank with the last fragment's beats, so the
  // first normal beat that carries it finds them.
  logic past_total;

  assign past_total = entry_total_known && (|(coverage & at_least(entry_total_last + 9'd1)));

  // Halves: the first granule of a beat when odd, the last when even
  logic       start_half;
  logic       start_partner;
  logic       start_merge;
  logic [2:0] last_order;
  logic [7:0] end_granule;
  logic       end_half;

  always_comb begin
    start_half = granule[0] && mask_order[0];
    start_partner = coverage_low[rotation - 3'd1];
    start_merge = start_half && own_pending_valid && own_pending_granule == granule - 8'd1;
    last_order = 3'd0;
    for (int j = 0; j < 8; j++) begin
      if (mask_order[j]) begin
        last_order = 3'(j);
      end
    end
    end_granule = granule + {5'd0, last_order};
    end_half = (|mask) && !end_granule[0];
  end

  // Decide the outcome of the command
  logic       take;
  logic       flush;
  logic       to_slow;
  logic       normal;
  logic       write_row;
  logic       lock_row;
  logic       slot_push;
  logic       slot_push_partner;
  logic       own_push;
  logic       own_push_partner;
  logic [2:0] alert_need;
  side_t      side;

  always_comb begin
    side = '0;
    side.slot = use_slot;
    side.page_low = page_low;
    side.page_high = page_high;
    side.pass_sop = entry_first || (is_beat && !set_passing[entry_set]);
    flush = 1'b0;
    to_slow = 1'b0;
    normal = 1'b0;
    write_row = 1'b0;
    lock_row = 1'b0;
    own_push = 1'b0;
    own_push_partner = row_pending_partner[row_slot(hit_slot)];
    verdict_overlap = 1'b0;
    verdict_keep_new = 1'b0;
    alert_command_valid = 1'b0;
    alert_command_type = entry_alert;
    alert_no_room_valid = 1'b0;

    // Push the pending granule of the context that left the row
    if (new_row && !hit && !row_push[row_slot(victim_slot)]) begin
      slot_push = row_valid[row_slot(victim_slot)] && row_pending_valid[row_slot(victim_slot)];
      slot_push_partner = row_pending_partner[row_slot(victim_slot)];
    end else begin
      slot_push = row_push[row_slot(use_slot)];
      slot_push_partner = row_push_partner[row_slot(use_slot)];
    end

    if (is_pass) begin
      side.op = OP_PASS;
      alert_command_valid = entry_first && entry_alert != 4'd0;
    end else if (stale) begin
      side.op = OP_NONE;
      alert_command_valid = 1'b1;
      alert_command_type = ALERT_STALE;
    end else if (is_release) begin
      if (done || gone) begin
        side.op = OP_NONE;
      end else begin
        side.op = OP_RELEASE;
        alert_command_valid = entry_alert != 4'd0;
        if (set_slow[entry_set]) begin
          side.job = JOB_EVENT;
        end else begin
          side.job = JOB_FLUSH;
          flush = 1'b1;
        end
      end
    end else if (is_beat) begin
      // A context that the bank already holds slow (no room, or stored
      // granules past the total) was not made slow by this fragment, so its
      // oversize alert is dropped
      alert_command_valid = entry_first && entry_alert != 4'd0
                            && !(entry_alert == ALERT_OVERSIZE && !entry_new && set_slow[entry_set]);
      // A complete datagram is compared even when the lookup already marks its way as releasing
      if (done && !entry_new) begin
        side.op = (|below_total) ? OP_COMPARE : OP_NONE;
        side.compare = below_total;
        verdict_overlap = |below_total;
      end else if (slow) begin
        side.op = OP_PASS;
        if (!entry_new && !set_slow[entry_set] && !gone) begin
          side.job = JOB_FLUSH;
          flush = 1'b1;
          to_slow = 1'b1;
        end
      end else if (past_total) begin
        // Turn slow as on no room, and flush the stored runs whole, past
        // the total
        side.op = OP_PASS;
        side.job = JOB_FLUSH;
        side.whole = 1'b1;
        flush = 1'b1;
        to_slow = 1'b1;
        alert_command_valid = 1'b1;
        alert_command_type = ALERT_OVERSIZE;
        side.pass_sop = 1'b1;
      end else if (no_room) begin
        side.op = OP_PASS;
        side.job = entry_new ? JOB_NONE : JOB_FLUSH;
        flush = !entry_new;
        to_slow = 1'b1;
        alert_no_room_valid = 1'b1;
        side.pass_sop = 1'b1;
      end else begin
        normal = 1'b1;
        write_row = 1'b1;
        side.compare = overlap;
        side.keep = keep;
        verdict_overlap = |overlap;
        verdict_keep_new = |keep;
        if (|overlap) begin
          side.op = OP_OVERLAP;
          own_push = own_pending_valid;
        end else begin
          side.op = OP_WRITE;
          own_push = own_pending_valid && !start_merge;
          side.start_merge = start_merge;
          side.start_buffer = start_half && !start_merge;
          side.start_partner = start_partner;
          side.end_pending = end_half && !complete;
          side.end_buffer = end_half && complete;
        end
        side.end_partner = coverage[end_granule + 8'd1];
        if (complete) begin
          side.job = JOB_READOUT;
          lock_row = 1'b1;
        end
      end
    end else begin
      side.op = OP_NONE;
    end
    side.cached = flush && hit;
    if (flush && hit) begin
      lock_row = 1'b1;
    end

    // A flush of a context that is not cached takes its own deferred granule along, so that the
    // granule is in the write buffer before the flush reads the context's pages
    if (flush && !hit && deferred) begin
      side.slot = deferred_slot;
      slot_push = 1'b1;
      slot_push_partner = deferred_partner;
    end
    side.push = ((write_row || flush) && slot_push) || own_push;
    side.push_partner = slot_push ? slot_push_partner : own_push_partner;
    alert_need = 3'(alert_command_valid) + 3'(alert_no_room_valid);
  end

  // Rows waiting to go back to the macros
  logic              retire_any;
  logic [SLOT_W-1:0] retire_slot;

  always_comb begin
    retire_any = 1'b0;
    retire_slot = '0;
    for (int k = ROWS - 1; k >= 0; k--) begin
      if (row_retire[k]) begin
        retire_any = 1'b1;
        retire_slot = SLOT_W'(k);
      end
    end
  end

  // The command leaves the coverage stage when its row, pages and alert room are there
  // The head of the arrival order parks when it needs a row that is not cached or a command of its
  // context is parked already
  assign main_park = entry_valid && !entry_parked && entry_kind != CMD_PASS && (behind || (needs_row && !hit));
  assign take = entry_valid && !main_park && !(new_row && !hit && row_valid[row_slot(victim_slot)] && fetch_busy)
                && row_ready && !(normal && page_short) && alert_need <= alert_room;
  assign entry_taken = take;
  assign take_count = (take && normal) ? alloc_count : 2'd0;
  assign entry_side = side;
  assign verdict_fire = take && is_beat;
  assign verdict_cached = !entry_parked;
  assign stat_overlap = take && verdict_overlap;
  assign stat_stale = take && stale;

  // Macro port order: refetch write-back, the coverage stage's write-back of a new row's victim,
  // a refetch for the parked head, a complete row, then a job's read
  logic new_writeback;
  logic fetch_start;
  logic retire_now;
  logic [SLOT_W-1:0] write_slot;

  assign new_writeback = take && write_row && new_row && !hit && row_valid[row_slot(victim_slot)];
  assign fetch_start = miss_valid && miss_needs_row && !miss_hit && !fetch_busy && fetch_victim_found
                       && !(entry_valid && new_row && !hit);
  assign retire_now = !fetch_busy && !fetch_start && !new_writeback && retire_any;
  assign job_ram_grant = job_ram_request && !fetch_busy && !fetch_start && !new_writeback && !retire_any;

  always_comb begin
    if (fetch_busy) begin
      write_slot = fetch_slot;
    end else if (new_writeback) begin
      write_slot = victim_slot;
    end else begin
      write_slot = retire_slot;
    end
    ram_ce = fetch_start || (fetch_busy && row_valid[row_slot(fetch_slot)]) || retire_now
             || job_ram_grant || new_writeback;
    ram_we = !(fetch_start || job_ram_grant);
    if (fetch_start) begin
      ram_addr = miss_set;
    end else if (job_ram_grant) begin
      ram_addr = job_ram_set;
    end else begin
      ram_addr = row_set[row_slot(write_slot)];
    end
    ram_coverage_wdata = row_coverage[row_slot(write_slot)];
    ram_pages_wdata = row_pages[row_slot(write_slot)];
  end

  // Row cache update
  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= '0;
      row_locked <= '0;
      row_retire <= '0;
      row_pending_valid <= '0;
      row_push <= '0;
      row_push_partner <= '0;
      fetch_busy <= 1'b0;
      fetch_slot <= '0;
      for (int k = 0; k < ROWS; k++) begin
        row_age[k] <= 2'd0;
      end
    end else begin
      // Refetch: read, then load while the victim is written back
      if (fetch_start) begin
        fetch_busy <= 1'b1;
        fetch_slot <= fetch_victim_slot;
        fetch_set <= miss_set;
      end
      // Keep a granule that still waits from an earlier refetch, which the loaded row has not written
      if (fetch_busy) begin
        fetch_busy <= 1'b0;
        row_valid[fetch_slot] <= 1'b1;
        row_set[fetch_slot] <= fetch_set;
        row_pending_valid[fetch_slot] <= 1'b0;
        if (!row_push[row_slot(fetch_slot)]) begin
          row_push[fetch_slot] <= row_valid[row_slot(fetch_slot)] && row_pending_valid[row_slot(fetch_slot)];
          row_push_partner[fetch_slot] <= row_pending_partner[row_slot(fetch_slot)];
          row_push_set[fetch_slot] <= row_set[row_slot(fetch_slot)];
        end
      end

      if (take) begin
        if ((write_row || flush) && slot_push) begin
          row_push[side.slot] <= 1'b0;
        end
        if (write_row || flush) begin
          for (int k = 0; k < ROWS; k++) begin
            if (SLOT_W'(k) == use_slot) begin
              row_age[k] <= 2'd0;
            end else if (row_age[k] != 2'd3) begin
              row_age[k] <= row_age[k] + 2'd1;
            end
          end
        end
        if (write_row && new_row) begin
          row_valid[use_slot] <= 1'b1;
          row_set[use_slot] <= entry_set;
        end
        if (write_row) begin
          if (side.op == OP_WRITE && end_half && !complete) begin
            row_pending_valid[use_slot] <= 1'b1;
            row_pending_partner[use_slot] <= side.end_partner;
            row_pending_granule[use_slot] <= end_granule;
          end else begin
            row_pending_valid[use_slot] <= 1'b0;
          end
        end
        if (lock_row) begin
          row_locked[use_slot] <= 1'b1;
          row_pending_valid[use_slot] <= 1'b0;
          row_retire[use_slot] <= 1'b1;
        end
      end

      // A complete row goes back to the macros and frees its place
      if (retire_now) begin
        row_retire[retire_slot] <= 1'b0;
        row_valid[retire_slot] <= 1'b0;
        row_locked[retire_slot] <= 1'b0;
      end

    end
  end

  // Row contents behind a clock gate: loaded by a refetch or written by the coverage stage
  for (genvar k = 0; k < ROWS; k++) begin : g_row
    logic         load;
    logic         update;
    logic         row_clock;
    logic [255:0] coverage_q;
    logic [255:0] pages_q;

    assign load = fetch_busy && fetch_slot == SLOT_W'(k);
    assign update = take && write_row && use_slot == SLOT_W'(k);

    fru_clock_gate u_row_gate (
      .clk(clk),
      .enable(load || update || reset),
      .scan_en(scan_en),
      .gated_clk(row_clock)
    );

    always_ff @(posedge row_clock) begin
      coverage_q <= load ? ram_coverage_rdata : coverage_next;
      pages_q <= load ? ram_pages_rdata : pages_next;
    end

    assign row_coverage[k] = coverage_q;
    assign row_pages[k] = pages_q;
  end

  // Context state update
  logic [63:0] set_live_next;
  logic [63:0] set_generation_next;
  logic [63:0] set_slow_next;
  logic [63:0] set_done_next;
  logic [63:0] set_evasion_next;
  logic [63:0] set_alive_next;
  logic [63:0] set_passing_next;

  always_comb begin
    set_live_next = set_live;
    set_generation_next = set_generation;
    set_slow_next = set_slow;
    set_done_next = set_done;
    set_evasion_next = set_evasion;
    set_alive_next = set_alive;
    set_passing_next = set_passing;
    if (take && is_beat && entry_new) begin
      set_live_next[entry_set] = 1'b1;
      set_generation_next[entry_set] = entry_generation;
      set_slow_next[entry_set] = entry_slow || to_slow;
      set_done_next[entry_set] = 1'b0;
      set_evasion_next[entry_set] = 1'b0;
    end
    if (take && to_slow) begin
      set_slow_next[entry_set] = 1'b1;
    end

    // Later commands of a released context are stale
    if (take && side.op == OP_RELEASE) begin
      set_live_next[entry_set] = 1'b0;
    end
    // Note whether the fragment passes, so that a beat that passes after a stored one opens a slow fragment
    if (take && is_beat) begin
      set_passing_next[entry_set] = side.op == OP_PASS && !entry_last;
    end
    if (take && normal) begin
      set_alive_next[entry_set] = alive_next;
      if (complete) begin
        set_done_next[entry_set] = 1'b1;
      end
    end
    if (evasion_valid) begin
      set_evasion_next[evasion_set] = 1'b1;
    end
    if (job_end) begin
      set_done_next[job_end_set] = 1'b0;
      if (job_end_release) begin
        set_live_next[job_end_set] = 1'b0;
      end
    end
  end

  // State of eight sets behind each gate
  for (genvar w = 0; w < 8; w++) begin : g_sets
    logic       sets_clock;
    logic [7:0] live_q;
    logic [7:0] generation_q;
    logic [7:0] slow_q;
    logic [7:0] done_q;
    logic [7:0] evasion_q;
    logic [7:0] alive_q;
    logic [7:0] passing_q;

    fru_clock_gate u_sets_gate (
      .clk(clk),
      .enable((take && entry_set[5:3] == 3'(w)) || (evasion_valid && evasion_set[5:3] == 3'(w))
              || (job_end && job_end_set[5:3] == 3'(w)) || reset),
      .scan_en(scan_en),
      .gated_clk(sets_clock)
    );

    always_ff @(posedge sets_clock) begin
      if (reset) begin
        live_q <= '0;
        slow_q <= '0;
        done_q <= '0;
        evasion_q <= '0;
        alive_q <= '0;
        passing_q <= '0;
        generation_q <= '0;
      end else begin
        live_q <= set_live_next[8 * w +: 8];
        generation_q <= set_generation_next[8 * w +: 8];
        slow_q <= set_slow_next[8 * w +: 8];
        done_q <= set_done_next[8 * w +: 8];
        evasion_q <= set_evasion_next[8 * w +: 8];
        alive_q <= set_alive_next[8 * w +: 8];
        passing_q <= set_passing_next[8 * w +: 8];
      end
    end

    assign set_live[8 * w +: 8] = live_q;
    assign set_generation[8 * w +: 8] = generation_q;
    assign set_slow[8 * w +: 8] = slow_q;
    assign set_done[8 * w +: 8] = done_q;
    assign set_evasion[8 * w +: 8] = evasion_q;
    assign set_alive[8 * w +: 8] = alive_q;
    assign set_passing[8 * w +: 8] = passing_q;

    assert property (@(posedge sets_clock) disable iff (scan_en || $time == 0) !$isunknown(reset)
                     |-> (take && entry_set[5:3] == 3'(w)) || (evasion_valid && evasion_set[5:3] == 3'(w))
                         || (job_end && job_end_set[5:3] == 3'(w)) || reset);
  end

  // Evasion flags read at the egress
  assign query_evasion0 = set_evasion[query_set0];
  assign query_evasion1 = set_evasion[query_set1];

endmodule
