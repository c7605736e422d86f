// Context partition

module fru_context
  import fru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [PARTITION_CHAINS-1:0]   scan_in,
  output logic [PARTITION_CHAINS-1:0]   scan_out,

  input  logic                          lookup_valid,
  input  logic [KEY_W-1:0]              lookup_key,
  input  logic [OFFSET_W-1:0]           lookup_offset,
  input  logic [LENGTH_W-1:0]           lookup_length,
  input  logic                          lookup_more,
  output logic                          lookup_credit,

  output logic                          result_valid,
  output logic [1:0]                    result_kind,
  output logic [CONTEXT_W-1:0]          result_context,
  output logic                          result_generation,
  output logic                          result_new,
  output logic                          result_slow,
  output logic [2:0]                    result_policy,
  output logic                          result_total_known,
  output logic [11:0]                   result_total_length,
  output logic [KEY_W-1:0]              result_key,
  output logic [3:0]                    result_alert,
  input  logic                          result_credit,

  input  logic                          event_valid,
  input  logic [CONTEXT_W-1:0]          event_context,
  input  logic [BANKS-1:0]              event_room,

  input  logic                          cfg_valid,
  input  logic [15:0]                   cfg_timeout,
  input  logic [3:0]                    cfg_tick_shift,

  input  logic                          cfg_policy_valid,
  input  logic                          cfg_policy_write,
  input  logic [8:0]                    cfg_policy_addr,
  input  logic [63:0]                   cfg_policy_wdata,
  output logic                          cfg_policy_done,
  output logic [63:0]                   cfg_policy_rdata,

  output logic                          stat_lookups,
  output logic                          stat_allocations,
  output logic                          stat_timeouts,
  output logic                          stat_set_full,
  output logic                          stat_oversize
);

  localparam int BUFFER_ENTRIES = 3;
  localparam int OCCUPANCY_W = $clog2(BUFFER_ENTRIES + 1);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register every input at its pin
  logic                  rst_n_q;
  logic                  lookup_valid_q;
  logic [KEY_W-1:0]      lookup_key_q;
  logic [OFFSET_W-1:0]   lookup_offset_q;
  logic [LENGTH_W-1:0]   lookup_length_q;
  logic                  lookup_more_q;
  logic                  result_credit_q;
  logic                  event_valid_q;
  logic [CONTEXT_W-1:0]  event_context_q;
  logic [BANKS-1:0]      event_room_q;
  logic                  cfg_valid_q;
  logic [15:0]           cfg_timeout_q;
  logic [3:0]            cfg_tick_shift_q;
  logic                  cfg_policy_valid_q;
  logic                  cfg_policy_write_q;
  logic [8:0]            cfg_policy_addr_q;
  logic [63:0]           cfg_policy_wdata_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    lookup_valid_q <= lookup_valid;
    result_credit_q <= result_credit;
    event_valid_q <= event_valid;
    event_room_q <= event_room;
    cfg_valid_q <= cfg_valid;
    cfg_policy_valid_q <= cfg_policy_valid;
  end

  // Request fields, each group behind a clock gate
  // Each gate is enabled from pins alone, by the valid or by rst_n low, and
  // the data pins reach their registers directly. The gate stays open while
  // rst_n is low because the stages behind these registers load from them
  // during the registered reset.
  logic lookup_clk;
  logic event_clk;
  logic cfg_policy_clk;

  fru_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_key_q <= lookup_key;
    lookup_offset_q <= lookup_offset;
    lookup_length_q <= lookup_length;
    lookup_more_q <= lookup_more;
  end

  assert property (@(posedge clk) disable iff (scan_en || $time == 0) !(lookup_valid || !rst_n)
                   |=> $stable({lookup_key_q, lookup_offset_q, lookup_length_q, lookup_more_q}));

  fru_clock_gate u_event_gate (
    .clk(clk),
    .enable(event_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk)
    event_context_q <= event_context;

  assert property (@(posedge clk) disable iff (scan_en || $time == 0) !(event_valid || !rst_n) |=> $stable(event_context_q));

  // The settings' pin registers stay on the free clock: the top's
  // configuration registers that drive these pins are on the free tree, and
  // a gate here brings the pairs that face each other across the pins more
  // than 20 ps apart. The settings registers behind them are gated.
  always_ff @(posedge clk) begin
    cfg_timeout_q <= cfg_timeout;
    cfg_tick_shift_q <= cfg_tick_shift;
  end

  fru_clock_gate u_cfg_policy_gate (
    .clk(clk),
    .enable(cfg_policy_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(cfg_policy_clk)
  );

  always_ff @(posedge cfg_policy_clk) begin
    cfg_policy_write_q <= cfg_policy_write;
    cfg_policy_addr_q <= cfg_policy_addr;
    cfg_policy_wdata_q <= cfg_policy_wdata;
  end

  assert property (@(posedge clk) disable iff (scan_en || $time == 0) !(cfg_policy_valid || !rst_n)
                   |=> $stable({cfg_policy_write_q, cfg_policy_addr_q, cfg_policy_wdata_q}));

  // Drive the internal reset from the registered pin
  logic reset;

  assign reset = !rst_n_q;

  // Qualify pin registers with the reset
  logic lookup_push;
  logic credit_in;
  logic release_valid;
  logic request_valid;

  assign lookup_push = lookup_valid_q && !reset;
  assign credit_in = result_credit_q && !reset;
  assign release_valid = event_valid_q && !reset;
  assign request_valid = cfg_policy_valid_q && !reset;

  // Keep core copies of the ager settings
  logic [15:0] timeout;
  logic [3:0]  tick_shift;

  logic settings_clk;

  fru_clock_gate u_settings_gate (
    .clk(clk),
    .enable(cfg_valid_q || reset),
    .scan_en(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (reset) begin
      timeout <= 16'h0100;
      tick_shift <= 4'd10;
    end else begin
      timeout <= cfg_timeout_q;
      tick_shift <= cfg_tick_shift_q;
    end
  end

  assert property (@(posedge clk) disable iff (scan_en || $time == 0) !(cfg_valid_q || reset) |=> $stable({timeout, tick_shift}));

  // Lookup queue
  logic                 head_valid;
  logic [KEY_W-1:0]     head_key;
  logic [SET_W-1:0]     head_set;
  logic [OFFSET_W-1:0]  head_offset;
  logic [LENGTH_W-1:0]  head_length;
  logic                 head_more;
  logic                 issue_lookup;
  logic                 issue_release;
  logic                 issue_scan;

  fru_context_lookup_queue u_lookup_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(lookup_push),
    .push_key(lookup_key_q),
    .push_offset(lookup_offset_q),
    .push_length(lookup_length_q),
    .push_more(lookup_more_q),
    .pop(issue_lookup),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_set(head_set),
    .head_offset(head_offset),
    .head_length(head_length),
    .head_more(head_more),
    .lookup_credit(lookup_credit)
  );

  // Way table
  logic [SET_W-1:0]     read_set;
  logic [SET_W-1:0]     scan_set;
  logic                 scan_busy;
  logic [SET_W-1:0]     decide_set;
  logic [2*BANKS-1:0]   way_state;
  logic [BANKS-1:0]     way_generation;
  logic [5:0]           way_order;
  logic                 update_valid;
  logic [WAY_W-1:0]     update_way;
  logic [1:0]           update_state;
  logic                 allocate;
  logic                 learn_total;

  fru_context_way_table u_way_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .scan_set(scan_set),
    .scan_busy(scan_busy),
    .read_set(read_set),
    .decide_set(decide_set),
    .decide_state(way_state),
    .decide_generation(way_generation),
    .decide_order(way_order),
    .update_valid(update_valid),
    .update_way(update_way),
    .update_state(update_state),
    .allocate(allocate),
    .event_valid(release_valid),
    .event_context(event_context_q)
  );

  // Ager
  logic [15:0] now;
  logic [15:0] window_low;
  logic        window_wraps;
  logic        scan_want;
  logic        scan_force;

  fru_context_ager u_ager (
    .clk(clk),
    .reset(reset),
    .tick_shift(tick_shift),
    .timeout(timeout),
    .scan_busy(scan_busy),
    .scan_issue(issue_scan),
    .now(now),
    .window_low(window_low),
    .window_wraps(window_wraps),
    .scan_want(scan_want),
    .scan_force(scan_force),
    .scan_set(scan_set)
  );

  // Policy table port
  logic              policy_pending;
  logic              policy_pending_ram;
  logic              policy_force;
  logic [1:0]        policy_ce;
  logic [1:0]        policy_we;
  logic [1:0][7:0]   policy_addr;
  logic [63:0]       policy_wdata;
  logic [1:0][63:0]  policy_rdata;

  fru_context_policy_port u_policy_port (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_write(cfg_policy_write_q),
    .request_index(cfg_policy_addr_q),
    .request_wdata(cfg_policy_wdata_q),
    .lookup_read(issue_lookup),
    .lookup_index(head_key[24:16]),
    .pending(policy_pending),
    .pending_ram(policy_pending_ram),
    .force_access(policy_force),
    .ram_ce(policy_ce),
    .ram_we(policy_we),
    .ram_addr(policy_addr),
    .ram_wdata(policy_wdata),
    .ram_rdata(policy_rdata),
    .done(cfg_policy_done),
    .rdata(cfg_policy_rdata)
  );

  fru_sram_256x64 u_policy_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(policy_ce[0]),
    .we(policy_we[0]),
    .addr(policy_addr[0]),
    .wdata(policy_wdata),
    .rdata(policy_rdata[0])
  );

  fru_sram_256x64 u_policy_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(policy_ce[1]),
    .we(policy_we[1]),
    .addr(policy_addr[1]),
    .wdata(policy_wdata),
    .rdata(policy_rdata[1])
  );

  // Issue
  logic                    read_valid;
  logic                    read_lookup;
  logic                    decide_valid;
  logic                    decide_lookup;
  logic                    decide_release;
  logic [WAY_W-1:0]        decide_way;
  logic                    decide_cancel;
  logic [OCCUPANCY_W-1:0]  buffer_occupancy;
  logic [1:0]              drain_valid;
  logic [1:0]              drain_go;
  logic                    refund;
  logic                    release_pending;
  logic [CONTEXT_W-1:0]    release_context;
  logic                    release_full;
  logic                    release_push;
  logic [SET_W-1:0]        maintenance_set;

  // Release queue
  fru_context_release_queue u_release_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(release_push),
    .push_context({update_way, decide_set}),
    .full(release_full),
    .pending(release_pending),
    .pending_context(release_context),
    .take(issue_release),
    .event_valid(release_valid),
    .event_context(event_context_q)
  );

  // Read a queued release before a scan
  assign maintenance_set = release_pending ? release_context[SET_W-1:0] : scan_set;

  fru_context_issue #(
    .BUFFER_ENTRIES(BUFFER_ENTRIES)
  ) u_issue (
    .clk(clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_policy_ram(head_key[24]),
    .read_valid(read_valid),
    .read_lookup(read_lookup),
    .decide_valid(decide_valid),
    .decide_lookup(decide_lookup),
    .buffer_occupancy(buffer_occupancy),
    .buffer_drain_valid(drain_valid),
    .release_pending(release_pending),
    .scan_want(scan_want),
    .scan_force(scan_force),
    .policy_pending(policy_pending),
    .policy_pending_ram(policy_pending_ram),
    .policy_force(policy_force),
    .credit_in(credit_in),
    .refund(refund),
    .issue_lookup(issue_lookup),
    .issue_release(issue_release),
    .issue_scan(issue_scan),
    .drain_go(drain_go)
  );

  // Context RAMs
  // A read takes both RAMs at one set; in other cycles each RAM drains its
  // own write buffer entry.
  logic                  context_read;
  logic [SET_W-1:0]      read_address;
  logic [1:0][SET_W-1:0] drain_set;
  logic [1:0][255:0]     drain_data;
  logic [1:0][255:0]     context_rdata;

  assign context_read = issue_lookup || issue_release || issue_scan;
  assign read_address = issue_lookup ? head_set : maintenance_set;

  fru_sram_64x256 u_context_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(context_read || drain_go[0]),
    .we(drain_go[0]),
    .addr(context_read ? read_address : drain_set[0]),
    .wdata(drain_data[0]),
    .rdata(context_rdata[0])
  );

  fru_sram_64x256 u_context_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(context_read || drain_go[1]),
    .we(drain_go[1]),
    .addr(context_read ? read_address : drain_set[1]),
    .wdata(drain_data[1]),
    .rdata(context_rdata[1])
  );

  // Write buffer
  logic              write_valid;
  logic [WAY_W-1:0]  write_way;
  logic              write_half;
  logic [255:0]      write_data;
  logic [1:0][255:0] merged_data;

  fru_context_write_buffer #(
    .ENTRIES(BUFFER_ENTRIES)
  ) u_write_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_set(decide_set),
    .write_half(write_half),
    .write_data(write_data),
    .drain_go(drain_go),
    .drain_valid(drain_valid),
    .drain_set(drain_set),
    .drain_data(drain_data),
    .occupancy(buffer_occupancy),
    .merge_set(read_set),
    .ram_data(context_rdata),
    .merged_data(merged_data)
  );

  // Read and compare
  logic [KEY_W-1:0]  decide_key;
  logic              decide_oversize;
  logic              decide_total_valid;
  logic [11:0]       decide_total;
  logic [4*128-1:0]  decide_data;
  logic [BANKS-1:0]  decide_match;
  logic [BANKS-1:0]  decide_expired;
  logic [BANKS-1:0]  decide_conflict;
  logic [4:0]        decide_policy;

  fru_context_compare u_compare (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .issue_lookup(issue_lookup),
    .issue_release(issue_release),
    .issue_scan(issue_scan),
    .release_way(release_context[CONTEXT_W-1:SET_W]),
    .head_key(head_key),
    .head_set(head_set),
    .head_offset(head_offset),
    .head_length(head_length),
    .head_more(head_more),
    .maintenance_set(maintenance_set),
    .event_valid(release_valid),
    .event_context(event_context_q),
    .read_valid(read_valid),
    .read_lookup(read_lookup),
    .read_set(read_set),
    .merged_data(merged_data),
    .policy_rdata({policy_rdata[1][4:0], policy_rdata[0][4:0]}),
    .now(now),
    .window_low(window_low),
    .window_wraps(window_wraps),
    .patch_write(write_valid),
    .patch_half(write_half),
    .patch_data(write_data),
    .patch_allocate(allocate),
    .patch_total(learn_total),
    .patch_way(write_way),
    .decide_valid(decide_valid),
    .decide_lookup(decide_lookup),
    .decide_release(decide_release),
    .decide_way(decide_way),
    .decide_cancel(decide_cancel),
    .decide_set(decide_set),
    .decide_key(decide_key),
    .decide_oversize(decide_oversize),
    .decide_total_valid(decide_total_valid),
    .decide_total(decide_total),
    .decide_data(decide_data),
    .decide_match(decide_match),
    .decide_expired(decide_expired),
    .decide_conflict(decide_conflict),
    .decide_policy(decide_policy)
  );

  // Decide and send the result
  fru_context_decide u_decide (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .decide_valid(decide_valid),
    .decide_lookup(decide_lookup),
    .decide_release(decide_release),
    .decide_way(decide_way),
    .decide_cancel(decide_cancel),
    .decide_set(decide_set),
    .decide_key(decide_key),
    .decide_oversize(decide_oversize),
    .decide_total_valid(decide_total_valid),
    .decide_total(decide_total),
    .decide_data(decide_data),
    .decide_match(decide_match),
    .decide_expired(decide_expired),
    .decide_conflict(decide_conflict),
    .decide_policy(decide_policy),
    .way_state(way_state),
    .way_generation(way_generation),
    .way_order(way_order),
    .room(event_room_q),
    .now(now),
    .release_full(release_full),
    .release_push(release_push),
    .update_valid(update_valid),
    .update_way(update_way),
    .update_state(update_state),
    .allocate(allocate),
    .learn_total(learn_total),
    .write_valid(write_valid),
    .write_way(write_way),
    .write_half(write_half),
    .write_data(write_data),
    .refund(refund),
    .result_valid(result_valid),
    .result_kind(result_kind),
    .result_context(result_context),
    .result_generation(result_generation),
    .result_new(result_new),
    .result_slow(result_slow),
    .result_policy(result_policy),
    .result_total_known(result_total_known),
    .result_total_length(result_total_length),
    .result_key(result_key),
    .result_alert(result_alert),
    .stat_lookups(stat_lookups),
    .stat_allocations(stat_allocations),
    .stat_timeouts(stat_timeouts),
    .stat_set_full(stat_set_full),
    .stat_oversize(stat_oversize)
  );

endmodule
