// Pool write buffer

module fru_bank_write_buffer #(
  parameter int HALVES = 19
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // Low half of a quarter (a pending granule pushed out)
  input  logic           low_valid,
  input  logic           low_commit,
  input  logic [1:0]     low_quarter,
  input  logic [7:0]     low_page,
  input  logic [63:0]    low_data,
  input  logic           low_partner_stored,

  // High half of a quarter (the first granule of a beat)
  input  logic           high_valid,
  input  logic           high_commit,
  input  logic [1:0]     high_quarter,
  input  logic [7:0]     high_page,
  input  logic [63:0]    high_data,
  input  logic           high_partner_stored,

  output logic           insert_ready,

  // Pages that a reader waits for
  input  logic [2:0]     force_valid,
  input  logic [7:0]     force_page0,
  input  logic [7:0]     force_page1,
  input  logic [7:0]     force_page2,
  output logic [2:0]     force_busy,
  output logic           urgent,

  // Pages returned to the free list
  input  logic           drop_valid,
  input  logic [7:0]     drop_page,

  // Macro access in a cycle that the pool leaves free
  input  logic [3:0]     macro_free,
  output logic           access_valid,
  output logic           access_write,
  output logic [1:0]     access_quarter,
  output logic [7:0]     access_page,
  output logic [127:0]   access_data,
  input  logic [511:0]   macro_rdata
);

  // Stage each insertion in a register
  // The pool stage's geometry and the search of the waiting halves then sit in
  // different cycles. A half in the stage register counts as waiting for a
  // reader and takes a place of its side, so a side accepts a new half only
  // with two places free while its stage register is full.
  logic        stage_low;
  logic [1:0]  stage_low_quarter;
  logic [7:0]  stage_low_page;
  logic [63:0] stage_low_data;
  logic        stage_low_partner;
  logic        stage_high;
  logic [1:0]  stage_high_quarter;
  logic [7:0]  stage_high_page;
  logic [63:0] stage_high_data;
  logic        stage_high_partner;

  // Low and high halves wait apart; a low half points at its high partner
  logic [HALVES-1:0]  low_busy;
  logic [HALVES-1:0]  low_stored;
  logic [HALVES-1:0]  low_linked;
  logic [HALVES-1:0]  low_reading;
  logic [1:0]         low_quarter_q [HALVES];
  logic [7:0]         low_page_q [HALVES];
  logic [HALVES-1:0]  low_link [HALVES];
  logic [63:0]        low_data_q [HALVES];

  logic [HALVES-1:0]  high_busy;
  logic [HALVES-1:0]  high_stored;
  logic [HALVES-1:0]  high_linked;
  logic [HALVES-1:0]  high_reading;
  logic [1:0]         high_quarter_q [HALVES];
  logic [7:0]         high_page_q [HALVES];
  logic [63:0]        high_data_q [HALVES];

  // Find the partner of each insertion
  logic [HALVES-1:0]  low_match;
  logic [HALVES-1:0]  high_match;
  logic [HALVES-1:0]  low_partner;

  always_comb begin
    low_partner = '0;
    for (int i = 0; i < HALVES; i++) begin
      low_match[i] = high_busy[i] && high_quarter_q[i] == stage_low_quarter && high_page_q[i] == stage_low_page;
      high_match[i] = low_busy[i] && low_quarter_q[i] == stage_high_quarter && low_page_q[i] == stage_high_page;
      if (low_match[i]) begin
        low_partner = '0;
        low_partner[i] = 1'b1;
      end
    end
  end

  // Halves of freed pages leave
  logic [HALVES-1:0] low_drop;
  logic [HALVES-1:0] high_drop;

  always_comb begin
    for (int i = 0; i < HALVES; i++) begin
      low_drop[i] = drop_valid && low_busy[i] && low_page_q[i] == drop_page;
      high_drop[i] = drop_valid && high_busy[i] && high_page_q[i] == drop_page;
    end
  end

  // Halves written from the stage registers
  logic [HALVES-1:0] low_new;
  logic [HALVES-1:0] high_new;

  // Lowest free place on each side, and whether a second one is left
  logic               low_free;
  logic               high_free;
  logic               low_spare;
  logic               high_spare;
  logic [HALVES-1:0]  low_place;
  logic [HALVES-1:0]  high_place;
  logic [HALVES-1:0]  low_empty;
  logic [HALVES-1:0]  high_empty;

  always_comb begin
    low_empty = ~low_busy;
    high_empty = ~high_busy;
    low_free = |low_empty;
    high_free = |high_empty;
    low_place = low_empty & ~(low_empty - 1'b1);
    high_place = high_empty & ~(high_empty - 1'b1);
    low_spare = |(low_empty & (low_empty - 1'b1));
    high_spare = |(high_empty & (high_empty - 1'b1));
    insert_ready = (!low_valid || (stage_low ? low_spare : low_free)) && (!high_valid || (stage_high ? high_spare : high_free));
  end

  logic low_write;
  logic high_write;

  assign low_write = stage_low;
  assign high_write = stage_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_low <= 1'b0;
      stage_high <= 1'b0;
    end else begin
      stage_low <= low_commit && insert_ready;
      stage_high <= high_commit && insert_ready;
    end
  end

  // Fields of each stage register, clocked with the insertion
  logic stage_low_clock;
  logic stage_high_clock;

  fru_clock_gate u_stage_low_gate (
    .clk(clk),
    .enable((low_commit && insert_ready) || reset),
    .scan_en(scan_en),
    .gated_clk(stage_low_clock)
  );

  fru_clock_gate u_stage_high_gate (
    .clk(clk),
    .enable((high_commit && insert_ready) || reset),
    .scan_en(scan_en),
    .gated_clk(stage_high_clock)
  );

  always_ff @(posedge stage_low_clock) begin
    stage_low_quarter <= low_quarter;
    stage_low_page <= low_page;
    stage_low_data <= low_data;
    stage_low_partner <= low_partner_stored;
  end

  always_ff @(posedge stage_high_clock) begin
    stage_high_quarter <= high_quarter;
    stage_high_page <= high_page;
    stage_high_data <= high_data;
    stage_high_partner <= high_partner_stored;
  end

  assert property (@(posedge stage_low_clock) disable iff (scan_en || $time == 0) !$isunknown(reset)
                   |-> (low_commit && insert_ready) || reset);

  assert property (@(posedge stage_high_clock) disable iff (scan_en || $time == 0) !$isunknown(reset)
                   |-> (high_commit && insert_ready) || reset);

  // Pages that readers wait for
  logic [HALVES-1:0] low_hit [3];
  logic [HALVES-1:0] high_hit [3];

  always_comb begin
    for (int i = 0; i < HALVES; i++) begin
      low_hit[0][i] = low_busy[i] && low_page_q[i] == force_page0;
      low_hit[1][i] = low_busy[i] && low_page_q[i] == force_page1;
      low_hit[2][i] = low_busy[i] && low_page_q[i] == force_page2;
      high_hit[0][i] = high_busy[i] && high_page_q[i] == force_page0;
      high_hit[1][i] = high_busy[i] && high_page_q[i] == force_page1;
      high_hit[2][i] = high_busy[i] && high_page_q[i] == force_page2;
    end
    force_busy[0] = (|low_hit[0]) || (|high_hit[0]) || (stage_low && stage_low_page == force_page0) || (stage_high && stage_high_page == force_page0);
    force_busy[1] = (|low_hit[1]) || (|high_hit[1]) || (stage_low && stage_low_page == force_page1) || (stage_high && stage_high_page == force_page1);
    force_busy[2] = (|low_hit[2]) || (|high_hit[2]) || (stage_low && stage_low_page == force_page2) || (stage_high && stage_high_page == force_page2);
  end

  // Quarter chosen for the next macro access
  logic               drain_valid;
  logic               drain_write;
  logic [HALVES-1:0]  drain_low;
  logic [HALVES-1:0]  drain_high;
  logic [1:0]         drain_quarter;
  logic [7:0]         drain_page;
  logic               drain_merge_low;
  logic               drain_merge_high;
  logic [63:0]        drain_low_data;
  logic [63:0]        drain_high_data;

  // One read-merge-write in flight: the stored half waits here
  logic               merge_busy;
  logic               merge_waiting;
  logic               merge_arriving;
  logic               merge_valid;
  logic               merge_high;
  logic [HALVES-1:0]  merge_owner;
  logic [63:0]        merge_data;

  // Classify waiting quarters from the registered state; a linked pair goes by its low half
  logic              pressure;
  logic              low_pressure;
  logic              high_pressure;
  logic [HALVES-1:0] low_forced;
  logic [HALVES-1:0] high_forced;
  logic [HALVES-1:0] low_complete;
  logic [HALVES-1:0] high_complete;
  logic [HALVES-1:0] low_ready;
  logic [HALVES-1:0] high_ready;

  assign pressure = !low_spare || !high_spare;
  assign low_pressure = !low_spare;
  assign high_pressure = !high_spare;

  // Only one read-merge-write at a time, counting one that waits in the drain register
  logic read_blocked;

  assign read_blocked = merge_busy || (drain_valid && !drain_write);
  assign urgent = pressure || (|low_forced) || (|high_forced);

  // Drain the pages that readers asked for in the previous cycle
  // The page compare is made in the cycle of the request and kept per half. A
  // half written in that cycle takes the compare of its stage register, and one
  // that leaves is masked by its busy bit, so the set equals a compare of the
  // registered request against the halves of the next cycle.
  logic              stage_low_wanted;
  logic              stage_high_wanted;
  logic [HALVES-1:0] low_wanted;
  logic [HALVES-1:0] high_wanted;
  logic [HALVES-1:0] low_wanted_q;
  logic [HALVES-1:0] high_wanted_q;

  always_comb begin
    stage_low_wanted = (force_valid[0] && stage_low_page == force_page0) || (force_valid[1] && stage_low_page == force_page1)
                       || (force_valid[2] && stage_low_page == force_page2);
    stage_high_wanted = (force_valid[0] && stage_high_page == force_page0) || (force_valid[1] && stage_high_page == force_page1)
                        || (force_valid[2] && stage_high_page == force_page2);
    for (int i = 0; i < HALVES; i++) begin
      low_wanted[i] = low_new[i] ? stage_low_wanted
                      : (force_valid[0] && low_hit[0][i]) || (force_valid[1] && low_hit[1][i]) || (force_valid[2] && low_hit[2][i]);
      high_wanted[i] = high_new[i] ? stage_high_wanted
                       : (force_valid[0] && high_hit[0][i]) || (force_valid[1] && high_hit[1][i]) || (force_valid[2] && high_hit[2][i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      low_wanted_q <= '0;
      high_wanted_q <= '0;
    end else begin
      low_wanted_q <= low_wanted;
      high_wanted_q <= high_wanted;
    end
  end

  always_comb begin
    low_forced = low_wanted_q & low_busy;
    high_forced = high_wanted_q & high_busy;
    for (int i = 0; i < HALVES; i++) begin
      low_complete[i] = low_linked[i] || (merge_valid && !merge_high && merge_owner[i]);
      high_complete[i] = merge_valid && merge_high && merge_owner[i];
      low_ready[i] = low_busy[i] && !low_reading[i] && !(drain_valid && drain_low[i]) && !(low_stored[i] && !low_complete[i] && read_blocked);
      high_ready[i] = high_busy[i] && !high_linked[i] && !high_reading[i] && !(drain_valid && drain_high[i])
                      && !(high_stored[i] && !high_complete[i] && read_blocked);
    end
  end

  // Pick: forced quarters, then complete ones, then reads, then lone halves of a nearly full side
  // Each class finds its own lowest quarter, page and macro, and the class
  // order only selects among them, so that the drain register's page does
  // not wait for the class test ahead of the search. A side without pressure
  // has no open halves, so the last class needs no test of its own.
  localparam int CLASSES = 4;

  logic [2 * HALVES-1:0] class_halves [CLASSES];
  logic [CLASSES-1:0]    class_any;
  logic [2 * HALVES-1:0] class_pick [CLASSES];
  logic [1:0]            class_quarter [CLASSES];
  logic [7:0]            class_page [CLASSES];
  logic [2 * HALVES-1:0] pick;
  logic                  pick_valid;
  logic [1:0]            pick_quarter;
  logic [7:0]            pick_page;

  always_comb begin
    class_halves[0] = {high_forced & high_ready, low_forced & low_ready};
    class_halves[1] = {high_complete & high_ready, low_complete & low_ready};
    class_halves[2] = {high_stored & ~high_complete & high_ready, low_stored & ~low_complete & low_ready};
    class_halves[3] = {~high_stored & ~high_complete & high_ready & {HALVES{high_pressure}},
                       ~low_stored & ~low_complete & low_ready & {HALVES{low_pressure}}};
    for (int c = 0; c < CLASSES; c++) begin
      class_any[c] = |class_halves[c];
      class_pick[c] = class_halves[c] & ~(class_halves[c] - 1'b1);
      class_quarter[c] = 2'd0;
      class_page[c] = 8'd0;
      for (int i = 0; i < HALVES; i++) begin
        if (class_pick[c][i]) begin
          class_quarter[c] = class_quarter[c] | low_quarter_q[i];
          class_page[c] = class_page[c] | low_page_q[i];
        end
        if (class_pick[c][HALVES + i]) begin
          class_quarter[c] = class_quarter[c] | high_quarter_q[i];
          class_page[c] = class_page[c] | high_page_q[i];
        end
      end
    end
    if (class_any[0]) begin
      pick = class_pick[0];
      pick_quarter = class_quarter[0];
      pick_page = class_page[0];
    end else if (class_any[1]) begin
      pick = class_pick[1];
      pick_quarter = class_quarter[1];
      pick_page = class_page[1];
    end else if (class_any[2]) begin
      pick = class_pick[2];
      pick_quarter = class_quarter[2];
      pick_page = class_page[2];
    end else begin
      pick = class_pick[3];
      pick_quarter = class_quarter[3];
      pick_page = class_page[3];
    end
    pick_valid = |class_any;
  end

  // Gather the picked quarter: its low half, its high half, or both
  // The data of the halves is selected behind the drain register: a waiting
  // half keeps its data until it retires or its page is freed, and either one
  // also empties the drain register.
  logic [HALVES-1:0] pick_low;
  logic [HALVES-1:0] pick_own_high;
  logic [HALVES-1:0] pick_high;
  logic [HALVES-1:0] low_partner_live [HALVES];
  logic              pick_is_high;
  logic              pick_pair;
  logic              pick_read;
  logic              pick_merge;
  logic              pick_lone_merge;
  logic [HALVES-1:0] merge_low_owner;
  logic [HALVES-1:0] merge_high_owner;

  always_comb begin
    pick_low = pick[HALVES-1:0];
    pick_own_high = pick[2 * HALVES-1:HALVES];
    pick_is_high = |pick_own_high;
    pick_pair = |(pick_low & low_linked);
    pick_high = pick_own_high;
    for (int i = 0; i < HALVES; i++) begin
      low_partner_live[i] = low_linked[i] ? low_link[i] : '0;
      if (pick_low[i]) begin
        pick_high = pick_high | low_partner_live[i];
      end
    end
    merge_low_owner = (merge_valid && !merge_high) ? merge_owner : '0;
    merge_high_owner = (merge_valid && merge_high) ? merge_owner : '0;
    pick_merge = |(pick_low & merge_low_owner) || |(pick_high & merge_high_owner);
    pick_lone_merge = |(pick_low & merge_low_owner) || |(pick_own_high & merge_high_owner);
    pick_read = !pick_pair && !pick_lone_merge && (|(pick_low & low_stored) || |(pick_own_high & high_stored));
  end

  // Issue the drain register when its macro is free
  logic issue;
  logic load;
  logic drain_stale;

  assign issue = drain_valid && macro_free[drain_quarter];
  assign access_valid = issue;
  assign access_write = drain_write;
  assign access_quarter = drain_quarter;
  assign access_page = drain_page;
  assign access_data = {drain_high_data, drain_low_data};

  always_comb begin
    drain_low_data = '0;
    drain_high_data = '0;
    for (int i = 0; i < HALVES; i++) begin
      drain_low_data = drain_low_data | (drain_low[i] ? low_data_q[i] : '0);
      drain_high_data = drain_high_data | (drain_high[i] ? high_data_q[i] : '0);
    end
    if (drain_merge_low) begin
      drain_low_data = merge_data;
    end
    if (drain_merge_high) begin
      drain_high_data = merge_data;
    end
  end

  // A new partner or a freed page makes the drain register stale
  assign drain_stale = (low_write && |(low_match & drain_high)) || (high_write && |(high_match & drain_low))
                       || (drop_valid && drain_page == drop_page);
  assign load = pick_valid && (!drain_valid || issue || drain_stale);

  // A quarter that gains its partner or loses its page while it is picked is picked again later
  logic load_stale;

  assign load_stale = (high_write && |(high_match & pick_low)) || (low_write && |(low_match & pick_high))
                      || |(low_drop & pick_low) || |(high_drop & pick_own_high);

  // A partner written to the pool in this very cycle is no partner any more: the half then merges by a read
  // Both outcomes are formed before the late macro grant selects one.
  logic low_joins;
  logic high_joins;
  logic low_joins_issued;
  logic high_joins_issued;

  assign low_joins_issued = |(low_match & ~(drain_write ? drain_high : '0));
  assign high_joins_issued = |(high_match & ~(drain_write ? drain_low : '0));
  assign low_joins = issue ? low_joins_issued : |low_match;
  assign high_joins = issue ? high_joins_issued : |high_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else if (load) begin
      drain_valid <= !load_stale;
    end else if (issue || drain_stale) begin
      drain_valid <= 1'b0;
    end
  end

  logic drain_clock;

  fru_clock_gate u_drain_gate (
    .clk(clk),
    .enable(load || reset),
    .scan_en(scan_en),
    .gated_clk(drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_write <= !pick_read;
    drain_low <= pick_low;
    drain_high <= pick_high;
    drain_quarter <= pick_quarter;
    drain_page <= pick_page;
    drain_merge_low <= pick_merge && pick_is_high;
    drain_merge_high <= pick_merge && !pick_is_high;
  end

  assert property (@(posedge drain_clock) disable iff (scan_en || $time == 0) !$isunknown(reset) |-> load || reset);

  // Next state of the halves
  logic [HALVES-1:0] low_retire;
  logic [HALVES-1:0] high_retire;
  logic              start_read;
  logic [HALVES-1:0] low_busy_next;
  logic [HALVES-1:0] high_busy_next;
  logic [HALVES-1:0] low_linked_next;
  logic [HALVES-1:0] high_linked_next;
  logic [HALVES-1:0] low_reading_next;
  logic [HALVES-1:0] high_reading_next;

  always_comb begin
    for (int i = 0; i < HALVES; i++) begin
      low_new[i] = low_write && low_place[i];
      high_new[i] = high_write && high_place[i];
    end
    low_retire = (issue && drain_write) ? drain_low : '0;
    high_retire = (issue && drain_write) ? drain_high : '0;
    start_read = issue && !drain_write;
    low_busy_next = (low_busy & ~low_retire & ~low_drop) | low_new;
    high_busy_next = (high_busy & ~high_retire & ~high_drop) | high_new;
    low_linked_next = ((low_linked | ((high_write && high_joins) ? high_match : '0)) & ~low_retire & ~low_drop & ~low_new)
                      | (low_joins ? low_new : '0);
    high_linked_next = ((high_linked | ((low_write && low_joins) ? low_match : '0)) & ~high_retire & ~high_drop & ~high_new)
                       | (high_joins ? high_new : '0);
    low_reading_next = (low_reading | (start_read ? drain_low : '0)) & ~((merge_arriving && !merge_high) ? merge_owner : '0) & ~low_new;
    high_reading_next = (high_reading | (start_read ? drain_high : '0)) & ~((merge_arriving && merge_high) ? merge_owner : '0) & ~high_new;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      low_busy <= '0;
      low_linked <= '0;
      low_reading <= '0;
      high_busy <= '0;
      high_linked <= '0;
      high_reading <= '0;
      merge_busy <= 1'b0;
      merge_waiting <= 1'b0;
      merge_arriving <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      low_busy <= low_busy_next;
      high_busy <= high_busy_next;
      low_linked <= low_linked_next;
      high_linked <= high_linked_next;
      low_reading <= low_reading_next;
      high_reading <= high_reading_next;

      // One read-merge-write at a time
      if (start_read) begin
        merge_busy <= 1'b1;
      end
      if (issue && drain_write && merge_valid && (|(merge_owner & (merge_high ? drain_high : drain_low)))) begin
        merge_busy <= 1'b0;
        merge_valid <= 1'b0;
      end
      merge_waiting <= start_read;
      merge_arriving <= merge_waiting;
      if (merge_arriving) begin
        merge_valid <= 1'b1;
      end
      if ((merge_busy || merge_valid) && (|(merge_owner & (merge_high ? high_drop : low_drop)))) begin
        merge_busy <= 1'b0;
        merge_waiting <= 1'b0;
        merge_arriving <= 1'b0;
        merge_valid <= 1'b0;
      end
    end
  end

  // Half whose read-merge-write is under way
  logic owner_clock;

  fru_clock_gate u_owner_gate (
    .clk(clk),
    .enable(start_read || reset),
    .scan_en(scan_en),
    .gated_clk(owner_clock)
  );

  always_ff @(posedge owner_clock) begin
    merge_high <= |drain_high;
    merge_owner <= (|drain_high) ? drain_high : drain_low;
  end

  assert property (@(posedge owner_clock) disable iff (scan_en || $time == 0) !$isunknown(reset) |-> start_read || reset);

  // Partner link of each low half, clocked when the half is written or its partner arrives
  for (genvar i = 0; i < HALVES; i++) begin : g_link
    logic              link_clock;
    logic [HALVES-1:0] link_q;

    fru_clock_gate u_link_gate (
      .clk(clk),
      .enable(low_new[i] || (high_write && high_joins && high_match[i]) || reset),
      .scan_en(scan_en),
      .gated_clk(link_clock)
    );

    always_ff @(posedge link_clock) begin
      link_q <= low_new[i] ? low_partner : high_place;
    end

    assign low_link[i] = link_q;

    assert property (@(posedge link_clock) disable iff (scan_en || $time == 0) !$isunknown(reset)
                     |-> low_new[i] || (high_write && high_joins && high_match[i]) || reset);
  end

  // Merge register takes the stored half of the quarter
  logic [1:0] owner_quarter;

  always_comb begin
    owner_quarter = 2'd0;
    for (int i = 0; i < HALVES; i++) begin
      if (merge_owner[i]) begin
        owner_quarter = owner_quarter | (merge_high ? high_quarter_q[i] : low_quarter_q[i]);
      end
    end
  end

  logic merge_clock;

  fru_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_arriving || reset),
    .scan_en(scan_en),
    .gated_clk(merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_data <= merge_high ? macro_rdata[128 * owner_quarter +: 64] : macro_rdata[128 * owner_quarter + 64 +: 64];
  end

  assert property (@(posedge merge_clock) disable iff (scan_en || $time == 0) !$isunknown(reset) |-> merge_arriving || reset);

  // Gate the fields of each half
  for (genvar i = 0; i < HALVES; i++) begin : g_half
    logic        low_clock;
    logic        high_clock;
    logic [1:0]  low_quarter_field;
    logic [7:0]  low_page_field;
    logic        low_partner_field;
    logic [63:0] low_q;
    logic [1:0]  high_quarter_field;
    logic [7:0]  high_page_field;
    logic        high_partner_field;
    logic [63:0] high_q;

    fru_clock_gate u_low_gate (
      .clk(clk),
      .enable(low_new[i] || reset),
      .scan_en(scan_en),
      .gated_clk(low_clock)
    );

    fru_clock_gate u_high_gate (
      .clk(clk),
      .enable(high_new[i] || reset),
      .scan_en(scan_en),
      .gated_clk(high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_quarter_field <= stage_low_quarter;
      low_page_field <= stage_low_page;
      low_partner_field <= stage_low_partner;
      low_q <= stage_low_data;
    end

    always_ff @(posedge high_clock) begin
      high_quarter_field <= stage_high_quarter;
      high_page_field <= stage_high_page;
      high_partner_field <= stage_high_partner;
      high_q <= stage_high_data;
    end

    assign low_quarter_q[i] = low_quarter_field;
    assign low_page_q[i] = low_page_field;
    assign low_stored[i] = low_partner_field;
    assign low_data_q[i] = low_q;
    assign high_quarter_q[i] = high_quarter_field;
    assign high_page_q[i] = high_page_field;
    assign high_stored[i] = high_partner_field;
    assign high_data_q[i] = high_q;

    assert property (@(posedge low_clock) disable iff (scan_en || $time == 0) !$isunknown(reset) |-> low_new[i] || reset);

    assert property (@(posedge high_clock) disable iff (scan_en || $time == 0) !$isunknown(reset) |-> high_new[i] || reset);
  end

endmodule
