// hvar-fru top level

module hvar_fru import fru_pkg::*; #(
  parameter logic [7:0] RING_NODE_ID = 8'h00
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_sop,
  input  logic [DATA_W-1:0]      in_data,
  input  logic [KEY_W-1:0]       in_key,
  input  logic [12:0]            in_offset,
  input  logic [15:0]            in_length,
  input  logic                   in_more,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [1:0]             out_channel,
  output logic [DATA_W-1:0]      out_data,
  output logic [KEY_W-1:0]       out_key,
  output logic [15:0]            out_offset,
  output logic [6:0]             out_bytes,
  output logic                   out_sop,
  output logic                   out_eop,
  output logic                   out_more,
  output logic                   out_slow,
  output logic                   out_evasion,

  output logic                   alert_valid,
  input  logic                   alert_ready,
  output logic [63:0]            alert_data,

  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data
);

  localparam int LINE_W = 1 + 16 + 1 + 1 + 13 + 4 + DATA_W;
  localparam int LINE_STAGES = 5;
  localparam int COUNTERS = 14;
  localparam int ITEMS = COUNTERS + 1 + BANKS;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Synchronize both resets
  logic core_reset_n;
  logic ring_reset_n;

  fru_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n(core_reset_n)
  );

  fru_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .rst_n(ring_reset_n)
  );

  // Register the core reset for the top and for each partition
  logic             top_rst_n;
  logic             context_rst_n;
  logic [BANKS-1:0] bank_rst_n;

  always_ff @(posedge clk) begin
    top_rst_n <= core_reset_n;
    context_rst_n <= core_reset_n;
    bank_rst_n <= {BANKS{core_reset_n}};
  end

  // Tell each domain whether the other is in reset
  logic core_reset_ring;
  logic ring_reset_core;

  fru_sync #(.WIDTH(1)) u_core_reset_to_ring (
    .clk(ring_clk),
    .d(top_rst_n),
    .q(core_reset_ring)
  );

  fru_sync #(.WIDTH(1)) u_ring_reset_to_core (
    .clk(clk),
    .d(ring_reset_n),
    .q(ring_reset_core)
  );

  // Start the credit pulses in the cycle after the top leaves reset
  // The partitions leave reset one cycle after the top, so the first pulse
  // reaches their pin registers when they already run.
  logic credit_start;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      credit_start <= 1'b0;
    end else begin
      credit_start <= 1'b1;
    end
  end

  // Context partition ports
  logic                 lookup_valid;
  logic [KEY_W-1:0]     lookup_key;
  logic [12:0]          lookup_offset;
  logic [15:0]          lookup_length;
  logic                 lookup_more;
  logic                 lookup_credit;
  logic                 lookup_credit_q;
  logic                 result_valid;
  logic [1:0]           result_kind;
  logic [CONTEXT_W-1:0] result_context;
  logic                 result_generation;
  logic                 result_new;
  logic                 result_slow;
  logic [2:0]           result_policy;
  logic                 result_total_known;
  logic [11:0]          result_total_length;
  logic [KEY_W-1:0]     result_key;
  logic [3:0]           result_alert;
  logic                 result_credit;
  logic                 event_valid;
  logic [CONTEXT_W-1:0] event_context;
  logic [BANKS-1:0]     event_room;
  logic                 cfg_valid;
  logic [15:0]          cfg_timeout;
  logic [3:0]           cfg_tick_shift;
  logic                 cfg_policy_valid;
  logic                 cfg_policy_write;
  logic [8:0]           cfg_policy_addr;
  logic [63:0]          cfg_policy_wdata;
  logic                 cfg_policy_done;
  logic [63:0]          cfg_policy_rdata;
  logic                 stat_timeouts;
  logic                 stat_set_full;
  // The oversize counter counts the banks' oversize records, which also
  // cover the contexts that a bank turns slow for stored granules past the
  // total; the context's own pulse is left unread.
  logic                 stat_oversize;

  // Bank partition ports
  logic [BANKS-1:0]     cmd_valid;
  logic [1:0]           cmd_kind;
  logic [SET_W-1:0]     cmd_set;
  logic                 cmd_generation;
  logic                 cmd_new;
  logic                 cmd_slow;
  logic [2:0]           cmd_policy;
  logic [12:0]          cmd_frag_offset;
  logic [15:0]          cmd_frag_length;
  logic                 cmd_more;
  logic                 cmd_total_known;
  logic [11:0]          cmd_total_length;
  logic [12:0]          cmd_beat_granule;
  logic                 cmd_first;
  logic                 cmd_last;
  logic [7:0]           cmd_mask;
  logic [DATA_W-1:0]    cmd_data;
  logic [KEY_W-1:0]     cmd_key;
  logic [3:0]           cmd_alert;
  logic [BANKS-1:0]     cmd_credit;
  logic [BANKS-1:0]     dgram_ready;
  logic [BANKS-1:0]     dgram_grant;
  logic [BANKS-1:0]     dgram_valid;
  logic [DATA_W-1:0]    dgram_data [BANKS];
  logic [KEY_W-1:0]     dgram_key [BANKS];
  logic [15:0]          dgram_offset [BANKS];
  logic [6:0]           dgram_bytes [BANKS];
  logic [BANKS-1:0]     dgram_sop;
  logic [BANKS-1:0]     dgram_eop;
  logic [BANKS-1:0]     dgram_more;
  logic [BANKS-1:0]     dgram_slow;
  logic [BANKS-1:0]     dgram_evasion;
  logic [BANKS-1:0]     verdict_valid;
  logic [BANKS-1:0]     verdict_overlap;
  logic [BANKS-1:0]     verdict_alert_valid;
  logic [63:0]          verdict_alert_data [BANKS];
  logic [BANKS-1:0]     bank_event_valid;
  logic [SET_W-1:0]     bank_event_set [BANKS];
  logic [BANKS-1:0]     bank_event_credit;
  logic [8:0]           stat_free_pages [BANKS];
  logic [3:0]           stat_latency_max [BANKS];
  logic [BANKS-1:0]     stat_stale;
  logic [BANKS-1:0]     stat_completed;
  logic [BANKS-1:0]     stat_slow;

  // Configuration copies in the core
  logic        have_config;
  logic        ingress_enable;
  logic [15:0] room_low;
  logic [15:0] alert_mask;
  logic        clear_counters;

  // Ingress and aligner
  logic              line_write_valid;
  logic [LINE_W-1:0] line_write_entry;
  logic              line_write_ready;
  logic              line_head_valid;
  logic [LINE_W-1:0] line_head_entry;
  logic              line_head_take;
  logic              cut_valid;
  logic [63:0]       cut_record;
  logic              beat_taken;

  always_ff @(posedge clk) begin
    lookup_credit_q <= lookup_credit;
  end

  hvar_fru_ingress #(.LINE_W(LINE_W)) u_ingress (
    .clk(clk),
    .rst_n(top_rst_n),
    .reset_early_n(core_reset_n),
    .scan_en(scan_en),
    .have_config(have_config),
    .enable(ingress_enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_sop(in_sop),
    .in_data(in_data),
    .in_key(in_key),
    .in_offset(in_offset),
    .in_length(in_length),
    .in_more(in_more),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .lookup_offset(lookup_offset),
    .lookup_length(lookup_length),
    .lookup_more(lookup_more),
    .lookup_credit(lookup_credit_q),
    .line_valid(line_write_valid),
    .line_entry(line_write_entry),
    .line_ready(line_write_ready),
    .cut_valid(cut_valid),
    .cut_record(cut_record),
    .beat_taken(beat_taken)
  );

  // Delay line for the lookup
  hvar_fru_delay_line #(.STAGES(LINE_STAGES), .WIDTH(LINE_W)) u_delay_line (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .write_valid(line_write_valid),
    .write_data(line_write_entry),
    .write_ready(line_write_ready),
    .head_valid(line_head_valid),
    .head_data(line_head_entry),
    .head_take(line_head_take)
  );

  // Steer onto the bank bus
  hvar_fru_steer #(.LINE_W(LINE_W)) u_steer (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .credit_start(credit_start),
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
    .result_credit(result_credit),
    .head_valid(line_head_valid),
    .head_entry(line_head_entry),
    .head_take(line_head_take),
    .cmd_credit(cmd_credit),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_set(cmd_set),
    .cmd_generation(cmd_generation),
    .cmd_new(cmd_new),
    .cmd_slow(cmd_slow),
    .cmd_policy(cmd_policy),
    .cmd_frag_offset(cmd_frag_offset),
    .cmd_frag_length(cmd_frag_length),
    .cmd_more(cmd_more),
    .cmd_total_known(cmd_total_known),
    .cmd_total_length(cmd_total_length),
    .cmd_beat_granule(cmd_beat_granule),
    .cmd_first(cmd_first),
    .cmd_last(cmd_last),
    .cmd_mask(cmd_mask),
    .cmd_data(cmd_data),
    .cmd_key(cmd_key),
    .cmd_alert(cmd_alert)
  );

  // Relay the command bus to the far banks
  // The bus from the steer at the west end cannot reach the pins of u_bank2
  // and u_bank3 within their port budget, so it takes one more register on
  // the way. Commands to those banks arrive a cycle later.
  localparam int FIELDS_W = 2 + SET_W + 1 + 1 + 1 + 3 + 13 + 16 + 1 + 1 + 12 + 13 + 1 + 1 + 8 + 4;

  logic [1:0]          far_valid;
  logic [1:0]          far_kind;
  logic [SET_W-1:0]    far_set;
  logic                far_generation;
  logic                far_new;
  logic                far_slow;
  logic [2:0]          far_policy;
  logic [12:0]         far_frag_offset;
  logic [15:0]         far_frag_length;
  logic                far_more;
  logic                far_total_known;
  logic [11:0]         far_total_length;
  logic [12:0]         far_beat_granule;
  logic                far_first;
  logic                far_last;
  logic [7:0]          far_mask;
  logic [3:0]          far_alert;
  logic [DATA_W-1:0]   far_data;
  logic [KEY_W-1:0]    far_key;
  logic [FIELDS_W-1:0] far_fields;

  hvar_fru_command_relay #(.BANKS_FAR(2), .FIELDS_W(FIELDS_W)) u_command_relay (
    .clk(clk),
    .rst_n(top_rst_n),
    .valid_in(cmd_valid[3:2]),
    .fields_in({cmd_kind, cmd_set, cmd_generation, cmd_new, cmd_slow, cmd_policy, cmd_frag_offset, cmd_frag_length, cmd_more, cmd_total_known, cmd_total_length, cmd_beat_granule, cmd_first, cmd_last, cmd_mask, cmd_alert}),
    .data_in(cmd_data),
    .key_in(cmd_key),
    .valid_out(far_valid),
    .fields_out(far_fields),
    .data_out(far_data),
    .key_out(far_key)
  );

  assign {far_kind, far_set, far_generation, far_new, far_slow, far_policy, far_frag_offset, far_frag_length, far_more, far_total_known, far_total_length, far_beat_granule, far_first, far_last, far_mask, far_alert} = far_fields;

  // Egress merge
  logic egress_beat;
  logic egress_evasion;

  hvar_fru_merge u_merge (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .dgram_ready(dgram_ready),
    .dgram_grant(dgram_grant),
    .dgram_valid(dgram_valid),
    .dgram_data(dgram_data),
    .dgram_key(dgram_key),
    .dgram_offset(dgram_offset),
    .dgram_bytes(dgram_bytes),
    .dgram_sop(dgram_sop),
    .dgram_eop(dgram_eop),
    .dgram_more(dgram_more),
    .dgram_slow(dgram_slow),
    .dgram_evasion(dgram_evasion),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_channel(out_channel),
    .out_data(out_data),
    .out_key(out_key),
    .out_offset(out_offset),
    .out_bytes(out_bytes),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_more(out_more),
    .out_slow(out_slow),
    .out_evasion(out_evasion),
    .egress_beat(egress_beat),
    .egress_evasion(egress_evasion)
  );

  // Release events and room levels
  logic [8:0] free_pages_q [BANKS];

  hvar_fru_events u_events (
    .clk(clk),
    .rst_n(top_rst_n),
    .credit_start(credit_start),
    .bank_event_valid(bank_event_valid),
    .bank_event_set(bank_event_set),
    .bank_event_credit(bank_event_credit),
    .event_valid(event_valid),
    .event_context(event_context),
    .free_pages(stat_free_pages),
    .room_low(room_low),
    .event_room(event_room),
    .free_pages_q(free_pages_q)
  );

  // Alert queue
  logic       alert_sent;
  logic [2:0] alerts_dropped;
  logic [2:0] no_room_alerts;
  logic [2:0] oversize_alerts;

  hvar_fru_alerts u_alerts (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .alert_mask(alert_mask),
    .cut_valid(cut_valid),
    .cut_record(cut_record),
    .bank_alert_valid(verdict_alert_valid),
    .bank_alert_data(verdict_alert_data),
    .alert_valid(alert_valid),
    .alert_ready(alert_ready),
    .alert_data(alert_data),
    .alert_sent(alert_sent),
    .alerts_dropped(alerts_dropped),
    .no_room_alerts(no_room_alerts),
    .oversize_alerts(oversize_alerts)
  );

  // Register the partitions' statistics
  logic [BANKS-1:0] verdict_valid_q;
  logic [BANKS-1:0] verdict_overlap_beats;
  logic [BANKS-1:0] overlap_beats;
  logic [BANKS-1:0] stale_q;
  logic [BANKS-1:0] completed_q;
  logic [BANKS-1:0] slow_q;
  logic [3:0]       latency_q [BANKS];
  logic [3:0]       latency_max;
  logic [3:0]       latency_max_next;
  logic             timeouts_q;
  logic             set_full_q;

  always_ff @(posedge clk) begin
    verdict_valid_q <= verdict_valid;
    verdict_overlap_beats <= verdict_overlap;
    stale_q <= stat_stale;
    completed_q <= stat_completed;
    slow_q <= stat_slow;
    timeouts_q <= stat_timeouts;
    set_full_q <= stat_set_full;
    for (int b = 0; b < BANKS; b++) begin
      latency_q[b] <= stat_latency_max[b];
    end
  end

  assign overlap_beats = verdict_valid_q & verdict_overlap_beats;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      latency_max <= '0;
    end else begin
      latency_max <= latency_max_next;
    end
  end

  // Take the worst latency over the banks
  always_comb begin
    latency_max_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (latency_q[b] > latency_max_next) begin
        latency_max_next = latency_q[b];
      end
    end
  end

  // Core counters
  logic [2:0]  increment [COUNTERS];
  logic [31:0] counter [COUNTERS];
  logic        counter_carry [COUNTERS];

  function automatic logic [2:0] ones(input logic [BANKS-1:0] pulses);
    ones = '0;
    for (int b = 0; b < BANKS; b++) begin
      ones = ones + 3'(pulses[b]);
    end
  endfunction

  always_comb begin
    increment[0] = 3'(beat_taken);
    increment[1] = 3'(egress_beat);
    increment[2] = ones(completed_q);
    increment[3] = ones(slow_q);
    increment[4] = 3'(alert_sent);
    increment[5] = alerts_dropped;
    increment[6] = 3'(egress_evasion);
    increment[7] = 3'(timeouts_q);
    increment[8] = 3'(set_full_q);
    increment[9] = no_room_alerts;
    // Oversize records as the banks raise them
    increment[10] = oversize_alerts;
    increment[11] = ones(stale_q);
    increment[12] = 3'(cut_valid);
    increment[13] = ones(overlap_beats);
  end

  hvar_fru_counters #(.COUNTERS(COUNTERS)) u_counters (
    .clk(clk),
    .rst_n(top_rst_n),
    .clear(clear_counters),
    .increment(increment),
    .value(counter),
    .carry(counter_carry)
  );

  // Handshakes between the ring node and the core
  logic        cfg_seq;
  logic [53:0] cfg_snapshot;
  logic        cfg_ack;
  logic        policy_seq;
  logic [1:0]  policy_op;
  logic [8:0]  policy_addr;
  logic [63:0] policy_wdata;
  logic        policy_ack;
  logic [63:0] policy_rdata;
  logic        count_seq;
  logic [4:0]  count_index;
  logic [31:0] count_value;
  logic        count_ack;

  hvar_fru_config_core #(.COUNTERS(COUNTERS), .ITEMS(ITEMS)) u_config_core (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(top_rst_n),
    .ring_in_reset(~ring_reset_core),
    .cfg_seq(cfg_seq),
    .cfg_snapshot(cfg_snapshot),
    .cfg_ack(cfg_ack),
    .have_config(have_config),
    .cfg_valid(cfg_valid),
    .enable(ingress_enable),
    .timeout(cfg_timeout),
    .tick_shift(cfg_tick_shift),
    .room_low(room_low),
    .alert_mask(alert_mask),
    .clear_counters(clear_counters),
    .policy_seq(policy_seq),
    .policy_op(policy_op),
    .policy_addr(policy_addr),
    .policy_wdata(policy_wdata),
    .policy_ack(policy_ack),
    .policy_rdata(policy_rdata),
    .cfg_policy_valid(cfg_policy_valid),
    .cfg_policy_write(cfg_policy_write),
    .cfg_policy_addr(cfg_policy_addr),
    .cfg_policy_wdata(cfg_policy_wdata),
    .cfg_policy_done(cfg_policy_done),
    .cfg_policy_rdata(cfg_policy_rdata),
    .counter(counter),
    .counter_carry(counter_carry),
    .latency_max(latency_max),
    .free_pages(free_pages_q),
    .count_seq(count_seq),
    .count_index(count_index),
    .count_value(count_value),
    .count_ack(count_ack)
  );

  // Ring node
  hvar_fru_ring_node #(.NODE_ID(RING_NODE_ID), .COUNTERS(COUNTERS)) u_ring_node (
    .ring_clk(ring_clk),
    .rst_n(ring_reset_n),
    .core_in_reset(~core_reset_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .cfg_seq(cfg_seq),
    .cfg_snapshot(cfg_snapshot),
    .cfg_ack(cfg_ack),
    .have_config(have_config),
    .policy_seq(policy_seq),
    .policy_op(policy_op),
    .policy_addr(policy_addr),
    .policy_wdata(policy_wdata),
    .policy_ack(policy_ack),
    .policy_rdata(policy_rdata),
    .count_seq(count_seq),
    .count_index(count_index),
    .count_value(count_value),
    .count_ack(count_ack)
  );

  // Partition outputs left open are scan outputs, stitched by the flow, and figures
  // that the top does not count
  /* verilator lint_off PINCONNECTEMPTY */

  // Context partition
  fru_context u_context (
    .clk(clk),
    .rst_n(context_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .lookup_offset(lookup_offset),
    .lookup_length(lookup_length),
    .lookup_more(lookup_more),
    .lookup_credit(lookup_credit),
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
    .result_credit(result_credit),
    .event_valid(event_valid),
    .event_context(event_context),
    .event_room(event_room),
    .cfg_valid(cfg_valid),
    .cfg_timeout(cfg_timeout),
    .cfg_tick_shift(cfg_tick_shift),
    .cfg_policy_valid(cfg_policy_valid),
    .cfg_policy_write(cfg_policy_write),
    .cfg_policy_addr(cfg_policy_addr),
    .cfg_policy_wdata(cfg_policy_wdata),
    .cfg_policy_done(cfg_policy_done),
    .cfg_policy_rdata(cfg_policy_rdata),
    .stat_lookups(),
    .stat_allocations(),
    .stat_timeouts(stat_timeouts),
    .stat_set_full(stat_set_full),
    .stat_oversize(stat_oversize)
  );

  // Bank partitions
  fru_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(),
    .cmd_valid(cmd_valid[0]),
    .cmd_kind(cmd_kind),
    .cmd_set(cmd_set),
    .cmd_generation(cmd_generation),
    .cmd_new(cmd_new),
    .cmd_slow(cmd_slow),
    .cmd_policy(cmd_policy),
    .cmd_frag_offset(cmd_frag_offset),
    .cmd_frag_length(cmd_frag_length),
    .cmd_more(cmd_more),
    .cmd_total_known(cmd_total_known),
    .cmd_total_length(cmd_total_length),
    .cmd_beat_granule(cmd_beat_granule),
    .cmd_first(cmd_first),
    .cmd_last(cmd_last),
    .cmd_mask(cmd_mask),
    .cmd_data(cmd_data),
    .cmd_key(cmd_key),
    .cmd_alert(cmd_alert),
    .cmd_credit(cmd_credit[0]),
    .dgram_ready(dgram_ready[0]),
    .dgram_grant(dgram_grant[0]),
    .dgram_valid(dgram_valid[0]),
    .dgram_data(dgram_data[0]),
    .dgram_key(dgram_key[0]),
    .dgram_offset(dgram_offset[0]),
    .dgram_bytes(dgram_bytes[0]),
    .dgram_sop(dgram_sop[0]),
    .dgram_eop(dgram_eop[0]),
    .dgram_more(dgram_more[0]),
    .dgram_slow(dgram_slow[0]),
    .dgram_evasion(dgram_evasion[0]),
    .verdict_valid(verdict_valid[0]),
    .verdict_overlap(verdict_overlap[0]),
    .verdict_keep_new(),
    .verdict_alert_valid(verdict_alert_valid[0]),
    .verdict_alert_data(verdict_alert_data[0]),
    .event_valid(bank_event_valid[0]),
    .event_set(bank_event_set[0]),
    .event_credit(bank_event_credit[0]),
    .stat_free_pages(stat_free_pages[0]),
    .stat_verdict_latency_max(stat_latency_max[0]),
    .stat_overlap(),
    .stat_stale(stat_stale[0]),
    .stat_completed(stat_completed[0]),
    .stat_slow(stat_slow[0])
  );

  fru_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(),
    .cmd_valid(cmd_valid[1]),
    .cmd_kind(cmd_kind),
    .cmd_set(cmd_set),
    .cmd_generation(cmd_generation),
    .cmd_new(cmd_new),
    .cmd_slow(cmd_slow),
    .cmd_policy(cmd_policy),
    .cmd_frag_offset(cmd_frag_offset),
    .cmd_frag_length(cmd_frag_length),
    .cmd_more(cmd_more),
    .cmd_total_known(cmd_total_known),
    .cmd_total_length(cmd_total_length),
    .cmd_beat_granule(cmd_beat_granule),
    .cmd_first(cmd_first),
    .cmd_last(cmd_last),
    .cmd_mask(cmd_mask),
    .cmd_data(cmd_data),
    .cmd_key(cmd_key),
    .cmd_alert(cmd_alert),
    .cmd_credit(cmd_credit[1]),
    .dgram_ready(dgram_ready[1]),
    .dgram_grant(dgram_grant[1]),
    .dgram_valid(dgram_valid[1]),
    .dgram_data(dgram_data[1]),
    .dgram_key(dgram_key[1]),
    .dgram_offset(dgram_offset[1]),
    .dgram_bytes(dgram_bytes[1]),
    .dgram_sop(dgram_sop[1]),
    .dgram_eop(dgram_eop[1]),
    .dgram_more(dgram_more[1]),
    .dgram_slow(dgram_slow[1]),
    .dgram_evasion(dgram_evasion[1]),
    .verdict_valid(verdict_valid[1]),
    .verdict_overlap(verdict_overlap[1]),
    .verdict_keep_new(),
    .verdict_alert_valid(verdict_alert_valid[1]),
    .verdict_alert_data(verdict_alert_data[1]),
    .event_valid(bank_event_valid[1]),
    .event_set(bank_event_set[1]),
    .event_credit(bank_event_credit[1]),
    .stat_free_pages(stat_free_pages[1]),
    .stat_verdict_latency_max(stat_latency_max[1]),
    .stat_overlap(),
    .stat_stale(stat_stale[1]),
    .stat_completed(stat_completed[1]),
    .stat_slow(stat_slow[1])
  );

  fru_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(),
    .cmd_valid(far_valid[0]),
    .cmd_kind(far_kind),
    .cmd_set(far_set),
    .cmd_generation(far_generation),
    .cmd_new(far_new),
    .cmd_slow(far_slow),
    .cmd_policy(far_policy),
    .cmd_frag_offset(far_frag_offset),
    .cmd_frag_length(far_frag_length),
    .cmd_more(far_more),
    .cmd_total_known(far_total_known),
    .cmd_total_length(far_total_length),
    .cmd_beat_granule(far_beat_granule),
    .cmd_first(far_first),
    .cmd_last(far_last),
    .cmd_mask(far_mask),
    .cmd_data(far_data),
    .cmd_key(far_key),
    .cmd_alert(far_alert),
    .cmd_credit(cmd_credit[2]),
    .dgram_ready(dgram_ready[2]),
    .dgram_grant(dgram_grant[2]),
    .dgram_valid(dgram_valid[2]),
    .dgram_data(dgram_data[2]),
    .dgram_key(dgram_key[2]),
    .dgram_offset(dgram_offset[2]),
    .dgram_bytes(dgram_bytes[2]),
    .dgram_sop(dgram_sop[2]),
    .dgram_eop(dgram_eop[2]),
    .dgram_more(dgram_more[2]),
    .dgram_slow(dgram_slow[2]),
    .dgram_evasion(dgram_evasion[2]),
    .verdict_valid(verdict_valid[2]),
    .verdict_overlap(verdict_overlap[2]),
    .verdict_keep_new(),
    .verdict_alert_valid(verdict_alert_valid[2]),
    .verdict_alert_data(verdict_alert_data[2]),
    .event_valid(bank_event_valid[2]),
    .event_set(bank_event_set[2]),
    .event_credit(bank_event_credit[2]),
    .stat_free_pages(stat_free_pages[2]),
    .stat_verdict_latency_max(stat_latency_max[2]),
    .stat_overlap(),
    .stat_stale(stat_stale[2]),
    .stat_completed(stat_completed[2]),
    .stat_slow(stat_slow[2])
  );

  fru_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(),
    .cmd_valid(far_valid[1]),
    .cmd_kind(far_kind),
    .cmd_set(far_set),
    .cmd_generation(far_generation),
    .cmd_new(far_new),
    .cmd_slow(far_slow),
    .cmd_policy(far_policy),
    .cmd_frag_offset(far_frag_offset),
    .cmd_frag_length(far_frag_length),
    .cmd_more(far_more),
    .cmd_total_known(far_total_known),
    .cmd_total_length(far_total_length),
    .cmd_beat_granule(far_beat_granule),
    .cmd_first(far_first),
    .cmd_last(far_last),
    .cmd_mask(far_mask),
    .cmd_data(far_data),
    .cmd_key(far_key),
    .cmd_alert(far_alert),
    .cmd_credit(cmd_credit[3]),
    .dgram_ready(dgram_ready[3]),
    .dgram_grant(dgram_grant[3]),
    .dgram_valid(dgram_valid[3]),
    .dgram_data(dgram_data[3]),
    .dgram_key(dgram_key[3]),
    .dgram_offset(dgram_offset[3]),
    .dgram_bytes(dgram_bytes[3]),
    .dgram_sop(dgram_sop[3]),
    .dgram_eop(dgram_eop[3]),
    .dgram_more(dgram_more[3]),
    .dgram_slow(dgram_slow[3]),
    .dgram_evasion(dgram_evasion[3]),
    .verdict_valid(verdict_valid[3]),
    .verdict_overlap(verdict_overlap[3]),
    .verdict_keep_new(),
    .verdict_alert_valid(verdict_alert_valid[3]),
    .verdict_alert_data(verdict_alert_data[3]),
    .event_valid(bank_event_valid[3]),
    .event_set(bank_event_set[3]),
    .event_credit(bank_event_credit[3]),
    .stat_free_pages(stat_free_pages[3]),
    .stat_verdict_latency_max(stat_latency_max[3]),
    .stat_overlap(),
    .stat_stale(stat_stale[3]),
    .stat_completed(stat_completed[3]),
    .stat_slow(stat_slow[3])
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
