// Pool stage, pool macro access and egress register

module fru_bank_pool
  import fru_pkg::*;
  import fru_bank_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // Command at the pool pointer
  input  logic           head_valid,
  input  logic [1:0]     head_kind,
  input  logic [5:0]     head_set,
  input  logic           head_generation,
  input  logic [2:0]     head_policy,
  input  logic [12:0]    head_frag_offset,
  input  logic [15:0]    head_frag_length,
  input  logic           head_more,
  input  logic           head_total_known,
  input  logic [11:0]    head_total_length,
  input  logic [12:0]    head_beat_granule,
  input  logic           head_last,
  input  logic [7:0]     head_mask,
  input  logic [2:0]     head_end_slot,
  input  logic [95:0]    head_key,
  input  logic [511:0]   head_data,
  input  side_t          head_side,
  output logic           head_taken,

  // Job control
  output logic           job_start,
  output logic [1:0]     job_start_kind,
  output logic           job_start_release,
  output logic           job_start_cached,
  input  logic           job_idle,
  input  logic           job_accept,
  input  logic           job_sends_egress,
  input  logic           job_holds_pages,
  input  logic           job_loading,
  input  logic [5:0]     job_set,
  input  logic [SLOT_W-1:0]     job_slot,
  input  logic [95:0]    job_key,
  input  logic [255:0]   job_coverage,
  input  logic [255:0]   job_pages,
  output logic           job_compare_active,
  input  logic           job_push_request,
  output logic           job_push_done,
  input  logic           job_read_request,
  input  logic [7:0]     job_read_page,
  output logic           job_read_grant,
  input  logic [15:0]    job_beat_offset,
  input  logic [6:0]     job_beat_bytes,
  input  logic           job_beat_sop,
  input  logic           job_beat_eop,
  input  logic           job_beat_more,
  input  logic           job_beat_slow,
  input  logic [2:0]     job_beat_rotation,
  input  logic           job_force_valid,
  input  logic [7:0]     job_force_page,
  output logic           job_force_busy,
  input  logic           job_drop_valid,
  input  logic [7:0]     job_drop_page,

  // Evasion flags
  output logic           evasion_valid,
  output logic [5:0]     evasion_set,
  output logic [5:0]     query_set,
  input  logic           query_evasion,
  output logic [5:0]     job_query_set,
  input  logic           job_query_evasion,

  // Evasion alerts
  input  logic           alert_room,
  output logic           alert_evasion_waiting,
  output logic [61:0]    alert_evasion_record,

  // Pool macros, quarter q of page p at macro q address p
  output logic [3:0]     pool_ce,
  output logic [3:0]     pool_we,
  output logic [31:0]    pool_addr,
  output logic [511:0]   pool_wdata,
  input  logic [511:0]   pool_rdata,

  // Egress
  input  logic           dgram_grant,
  output logic           dgram_ready,
  output logic           dgram_valid,
  output logic [511:0]   dgram_data,
  output logic [95:0]    dgram_key,
  output logic [15:0]    dgram_offset,
  output logic [6:0]     dgram_bytes,
  output logic           dgram_sop,
  output logic           dgram_eop,
  output logic           dgram_more,
  output logic           dgram_slow,
  output logic           dgram_evasion,
  output logic           stat_slow
);

  localparam int ROWS = BANK_CACHED_ROWS;

  typedef enum logic [3:0] {
    STEP_START,
    STEP_DRAIN,
    STEP_WAIT1,
    STEP_WRITE1,
    STEP_READ2,
    STEP_WAIT2,
    STEP_WRITE2,
    STEP_FINISH,
    STEP_WAIT
  } step_t;

  step_t step;
  logic  pushed;
  logic  difference;

  // Pending granule of each row
  logic [ROWS-1:0] pending_valid;
  logic [1:0]      pending_quarter [ROWS];
  logic [7:0]      pending_page [ROWS];
  logic [7:0]      pending_granule [ROWS];
  logic [63:0]     pending_data [ROWS];

  // Pages of the beat; a compared beat of a complete datagram finds them in the job's copy
  logic [7:0]  page_low;
  logic [7:0]  page_high;

  always_comb begin
    if (head_side.op == OP_COMPARE) begin
      page_low = job_pages[{head_beat_granule[7:3], 3'b000} +: 8];
      page_high = job_pages[{head_beat_granule[7:3] + 5'd1, 3'b000} +: 8];
    end else begin
      page_low = head_side.page_low;
      page_high = head_side.page_high;
    end
  end

  // Beat geometry
  logic [2:0]  rotation;
  logic [1:0]  split_quarter;
  logic        split;
  logic [7:0]  on_high;
  logic [7:0]  mask;
  logic [2:0]  last_order;
  logic [2:0]  end_slot;
  logic [16:0] end_byte;
  logic [15:0] beat_byte;
  logic [13:0] last_granule;
  logic [3:0]  last_bytes;

  always_comb begin
    rotation = head_beat_granule[2:0];
    split_quarter = rotation[2:1];
    split = rotation[0];
    for (int s = 0; s < 8; s++) begin
      on_high[s] = 3'(s) < rotation;
    end
    for (int s = 0; s < 8; s++) begin
      mask[s] = head_mask[s] && head_beat_granule[12:8] == 5'd0 && (!on_high[s] || head_beat_granule[7:3] != 5'd31);
    end
    last_order = 3'd0;
    for (int j = 0; j < 8; j++) begin
      if (mask[3'(j) + rotation]) begin
        last_order = 3'(j);
      end
    end
    end_slot = head_end_slot;
    end_byte = {1'b0, head_frag_offset, 3'b000} + {1'b0, head_frag_length};
    beat_byte = {head_beat_granule, 3'b000};
    last_granule = 14'((end_byte - 17'd1) >> 3);
    last_bytes = {1'b0, end_byte[2:0] - 3'd1} + 4'd1;
  end

  // Byte lanes that hold fragment bytes: only the fragment's last granule can be short
  logic [63:0] byte_valid;
  logic [13:0] last_offset;
  logic        last_here;
  logic [2:0]  last_slot;

  always_comb begin
    last_offset = last_granule - {1'b0, head_beat_granule};
    last_here = last_offset < 14'd8;
    last_slot = rotation + last_offset[2:0];
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 8; b++) begin
        byte_valid[8 * s + b] = !(last_here && last_slot == 3'(s)) || 4'(b) < last_bytes;
      end
    end
  end

  // Direct writes of a beat without overlap
  logic [3:0]   write_full;
  logic [3:0]   write_use;
  logic [7:0]   write_page [4];
  logic [127:0] write_data [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      write_full[q] = mask[2 * q] && mask[2 * q + 1] && !(split && 2'(q) == split_quarter);
      write_page[q] = on_high[2 * q] ? page_high : page_low;
      write_data[q] = head_data[128 * q +: 128];
      write_use[q] = write_full[q];
      if (split && 2'(q) == split_quarter && head_side.start_merge) begin
        write_use[q] = 1'b1;
        write_page[q] = page_low;
        write_data[q] = {head_data[64 * rotation +: 64], pending_data[row_slot(head_side.slot)]};
      end
    end
  end

  // Quarters read and written by an overlapping or compared beat
  logic [7:0]   touch;
  logic [3:0]   touch_quarter;
  logic [7:0]   first_page [4];
  logic [7:0]   in_first;
  logic [7:0]   in_second;
  logic         need_second;
  logic [1:0]   pages_used;

  always_comb begin
    touch = (head_side.op == OP_COMPARE) ? head_side.compare : mask;
    need_second = split && touch[2 * split_quarter] && touch[2 * split_quarter + 1];
    pages_used = {|(touch & on_high), |(touch & ~on_high)};
    for (int q = 0; q < 4; q++) begin
      touch_quarter[q] = touch[2 * q] || touch[2 * q + 1];
      if (split && 2'(q) == split_quarter) begin
        first_page[q] = touch[2 * q + 1] ? page_low : page_high;
      end else begin
        first_page[q] = on_high[2 * q] ? page_high : page_low;
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (split && 2'(s / 2) == split_quarter) begin
        in_first[s] = (s % 2 == 1) ? touch[s] : (touch[s] && !touch[s + 1]);
        in_second[s] = (s % 2 == 0) && need_second;
      end else begin
        in_first[s] = touch[s];
        in_second[s] = 1'b0;
      end
    end
  end

  // Merge stored and arriving granules
  logic [7:0]   part;
  logic [511:0] kept;
  logic         part_difference;

  always_comb begin
    part = (step == STEP_WRITE2) ? in_second : in_first;
    part_difference = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (part[s] && (!head_side.compare[s] || head_side.keep[s])) begin
        kept[64 * s +: 64] = head_data[64 * s +: 64];
      end else begin
        kept[64 * s +: 64] = pool_rdata[64 * s +: 64];
      end
      for (int b = 0; b < 8; b++) begin
        if (part[s] && head_side.compare[s] && byte_valid[8 * s + b]
            && head_data[64 * s + 8 * b +: 8] != pool_rdata[64 * s + 8 * b +: 8]) begin
          part_difference = 1'b1;
        end
      end
    end
  end

  // Write buffer
  logic        low_valid;
  logic [1:0]  low_quarter;
  logic [7:0]  low_page;
  logic [63:0] low_data;
  logic        low_partner;
  logic        low_commit;
  logic        high_valid;
  logic        high_commit;
  logic        insert_ready;
  logic [1:0]  force_valid;
  logic [2:0]  force_busy;
  logic [3:0]  buffer_macro_free;
  logic        buffer_access;
  logic        buffer_write;
  logic [1:0]  buffer_quarter;
  logic [7:0]  buffer_page;
  logic [127:0] buffer_data;
  logic        buffer_urgent;

  // Pool stage control
  logic       is_write;
  logic       is_check;
  logic       compare_allowed;
  logic       want_push;
  logic       job_push_now;
  logic       stage_push;
  logic       pass_ready;
  logic       take;
  logic [3:0] stage_use;
  logic [3:0] stage_we;
  logic [7:0] stage_page [4];
  logic [127:0] stage_data [4];
  logic       pass_fire;
  logic       finish;
  logic       finish_ready;
  logic       evasion_found;
  logic       report_valid;
  logic       stage_low;
  logic       stage_high;
  step_t      step_next;
  logic       difference_next;
  logic       pushed_next;

  logic       landing;
  logic       in_flight;
  logic       room;
  logic       pass_open;

  assign is_write = head_side.op == OP_WRITE;
  assign is_check = head_side.op == OP_OVERLAP || head_side.op == OP_COMPARE;
  assign compare_allowed = head_side.op == OP_OVERLAP || (job_holds_pages && job_set == head_set);
  assign want_push = head_side.push && !pushed;
  assign job_push_now = job_push_request;
  // A slow fragment starts only while no job is about to send, and then runs to its last beat:
  // the job's page reads wait for it meanwhile.
  assign pass_ready = room && !landing && !in_flight && (pass_open || !job_sends_egress);
  assign finish_ready = !report_valid && (head_side.job == JOB_NONE || job_accept);

  always_comb begin
    take = 1'b0;
    step_next = step;
    difference_next = difference;
    pushed_next = pushed;
    stage_push = 1'b0;
    stage_use = 4'b0000;
    stage_we = 4'b0000;
    stage_low = 1'b0;
    stage_high = 1'b0;
    pass_fire = 1'b0;
    job_start = 1'b0;
    evasion_found = 1'b0;
    finish = 1'b0;
    for (int q = 0; q < 4; q++) begin
      stage_page[q] = first_page[q];
      stage_data[q] = kept[128 * q +: 128];
    end
    force_valid = 2'b00;

    if (head_valid) begin
      case (step)
        STEP_START: begin
          if (!(job_push_now && want_push)) begin
            if (head_side.op == OP_COMPARE && job_loading && job_set == head_set) begin
              take = 1'b0;
            end else if (head_side.op == OP_NONE || (head_side.op == OP_COMPARE && !compare_allowed)) begin
              take = 1'b1;
            end else if (is_write && want_push && head_side.end_buffer) begin
              // Push the old pending granule first, the last granule of the datagram goes next
              stage_low = 1'b1;
              pushed_next = insert_ready;
            end else if (is_write) begin
              // Write full quarters now, halves through the pending granule and the buffer
              if (insert_ready && (head_side.job == JOB_NONE || job_accept)) begin
                stage_low = want_push || head_side.end_buffer;
                stage_high = head_side.start_buffer;
                stage_use = write_use;
                stage_we = write_use;
                for (int q = 0; q < 4; q++) begin
                  stage_page[q] = write_page[q];
                  stage_data[q] = write_data[q];
                end
                job_start = head_side.job != JOB_NONE;
                take = 1'b1;
              end
            end else if (want_push) begin
              stage_low = 1'b1;
              pushed_next = insert_ready;
            end else if (is_check) begin
              // Read the stored quarters at once unless the buffer still holds some of the pages
              difference_next = 1'b0;
              force_valid = pages_used;
              if (!(|(force_busy[1:0] & pages_used))) begin
                stage_use = touch_quarter;
                step_next = STEP_WAIT1;
              end else begin
                step_next = STEP_DRAIN;
              end
            end else if (head_side.job == JOB_FLUSH) begin
              if (job_idle) begin
                job_start = 1'b1;
                step_next = STEP_WAIT;
              end
            end else if (head_side.op == OP_RELEASE) begin
              if (job_idle) begin
                job_start = 1'b1;
                take = 1'b1;
              end
            end else if (pass_ready) begin
              pass_fire = 1'b1;
              take = 1'b1;
            end
          end
        end

        // Wait until the buffer holds no quarter of the beat's pages
        STEP_DRAIN: begin
          force_valid = pages_used;
          if (!(|(force_busy[1:0] & pages_used))) begin
            stage_use = touch_quarter;
            step_next = STEP_WAIT1;
          end
        end

        // Read data arrives two cycles after the request
        STEP_WAIT1: begin
          step_next = STEP_WRITE1;
        end

        STEP_WRITE1: begin
          stage_use = (head_side.op == OP_OVERLAP) ? touch_quarter : 4'b0000;
          stage_we = stage_use;
          difference_next = difference || part_difference;
          if (need_second) begin
            step_next = STEP_READ2;
          end else if (finish_ready) begin
            finish = 1'b1;
          end else begin
            step_next = STEP_FINISH;
          end
        end

        STEP_READ2: begin
          stage_use[split_quarter] = 1'b1;
          stage_page[split_quarter] = page_high;
          step_next = STEP_WAIT2;
        end

        STEP_WAIT2: begin
          step_next = STEP_WRITE2;
        end

        STEP_WRITE2: begin
          stage_use[split_quarter] = head_side.op == OP_OVERLAP;
          stage_we[split_quarter] = head_side.op == OP_OVERLAP;
          stage_page[split_quarter] = page_high;
          difference_next = difference || part_difference;
          if (finish_ready) begin
            finish = 1'b1;
          end else begin
            step_next = STEP_FINISH;
          end
        end

        STEP_FINISH: begin
          finish = finish_ready;
        end

        // Flush under way, then the beat itself
        default: begin
          if (job_idle) begin
            if (head_side.op == OP_RELEASE) begin
              take = 1'b1;
            end else if (pass_ready) begin
              pass_fire = 1'b1;
              take = 1'b1;
            end
          end
        end
      endcase
    end
    // Finish a compared beat: flag the context, start a readout when it completed the datagram
    if (finish) begin
      evasion_found = difference_next;
      job_start = head_side.job != JOB_NONE;
      take = 1'b1;
    end
    if (take) begin
      step_next = STEP_START;
      pushed_next = 1'b0;
    end
    stage_push = stage_low;
  end

  // Queue the alert of a compared beat that differed
  assign alert_evasion_waiting = report_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
    end else if (finish && difference_next) begin
      report_valid <= 1'b1;
    end else if (alert_room) begin
      report_valid <= 1'b0;
    end
  end

  logic record_clock;

  fru_clock_gate u_record_gate (
    .clk(clk),
    .enable((finish && difference_next) || reset),
    .scan_en(scan_en),
    .gated_clk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    alert_evasion_record <= {ALERT_EVASION, head_set, head_generation, head_policy, head_beat_granule, 3'b000, head_key[31:0]};
  end

  assert property (@(posedge record_clock) disable iff (scan_en || $time == 0) !$isunknown(reset)
                   |-> (finish && difference_next) || reset);

  assign head_taken = take;
  assign job_start_kind = head_side.job;
  assign job_start_cached = head_side.cached;
  assign job_start_release = head_side.op == OP_RELEASE || head_side.job == JOB_READOUT;
  assign job_compare_active = head_valid && is_check && step != STEP_START && head_side.op == OP_COMPARE && head_set == job_set;
  // Flag the context one cycle later; the flag is read only at the last beat of a later output
  always_ff @(posedge clk) begin
    if (reset) begin
      evasion_valid <= 1'b0;
    end else begin
      evasion_valid <= evasion_found;
    end
    evasion_set <= head_set;
  end
  assign query_set = head_set;
  assign job_query_set = job_set;

  // The job's pending push takes the low port ahead of the pool stage
  logic [SLOT_W-1:0] push_slot;

  logic low_from_end;

  always_comb begin
    push_slot = job_push_now ? job_slot : head_side.slot;
    low_from_end = !job_push_now && !want_push && head_side.end_buffer && is_write;
    low_quarter = pending_quarter[row_slot(push_slot)];
    low_page = pending_page[row_slot(push_slot)];
    low_data = pending_data[row_slot(push_slot)];
    low_partner = job_push_now ? job_coverage[pending_granule[row_slot(push_slot)] + 8'd1] : head_side.push_partner;
    if (low_from_end) begin
      low_quarter = end_slot[2:1];
      low_page = on_high[end_slot] ? page_high : page_low;
      low_data = head_data[64 * end_slot +: 64];
      low_partner = head_side.end_partner;
    end
    if (job_push_now) begin
      low_valid = pending_valid[row_slot(job_slot)];
    end else begin
      low_valid = head_valid && step == STEP_START && (low_from_end || (want_push && pending_valid[row_slot(head_side.slot)]));
    end
    high_valid = head_valid && step == STEP_START && !(job_push_now && want_push) && is_write && head_side.start_buffer;
    high_commit = stage_high;
  end

  assign low_commit = job_push_now ? pending_valid[row_slot(job_slot)] : (stage_push && (low_from_end || pending_valid[row_slot(head_side.slot)]));
  assign job_push_done = job_push_now && (!pending_valid[row_slot(job_slot)] || insert_ready);

  // Pending granule update
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= '0;
    end else begin
      if (job_push_done) begin
        pending_valid[job_slot] <= 1'b0;
      end
      if (stage_push && insert_ready && !job_push_now && !low_from_end) begin
        pending_valid[head_side.slot] <= 1'b0;
      end
      if (take && is_write) begin
        if (head_side.start_merge) begin
          pending_valid[head_side.slot] <= 1'b0;
        end
        if (head_side.end_pending) begin
          pending_valid[head_side.slot] <= 1'b1;
        end
      end
    end
  end

  // Fields of each row's pending granule, clocked when a beat leaves one
  for (genvar k = 0; k < ROWS; k++) begin : g_pending
    logic        pending_clock;
    logic [1:0]  quarter_q;
    logic [7:0]  page_q;
    logic [7:0]  granule_q;
    logic [63:0] data_q;

    fru_clock_gate u_pending_gate (
      .clk(clk),
      .enable((take && is_write && head_side.end_pending && head_side.slot == SLOT_W'(k)) || reset),
      .scan_en(scan_en),
      .gated_clk(pending_clock)
    );

    always_ff @(posedge pending_clock) begin
      quarter_q <= end_slot[2:1];
      page_q <= on_high[end_slot] ? page_high : page_low;
      granule_q <= head_beat_granule[7:0] + {5'd0, last_order};
      data_q <= head_data[64 * end_slot +: 64];
    end

    assign pending_quarter[k] = quarter_q;
    assign pending_page[k] = page_q;
    assign pending_granule[k] = granule_q;
    assign pending_data[k] = data_q;

    assert property (@(posedge pending_clock) disable iff (scan_en || $time == 0) !$isunknown(reset)
                     |-> (take && is_write && head_side.end_pending && head_side.slot == SLOT_W'(k)) || reset);
  end

  // Stage state
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_START;
      pushed <= 1'b0;
      difference <= 1'b0;
    end else begin
      step <= step_next;
      pushed <= pushed_next;
      difference <= difference_next;
    end
  end

  // Macro arbitration: pool stage, then the job's page reads, then the buffer
  logic job_grant;

  assign job_grant = job_read_request && stage_use == 4'b0000 && !buffer_urgent
                     && room && !pass_open && !pass_fire;
  assign job_read_grant = job_grant;
  assign buffer_macro_free = job_grant ? 4'b0000 : ~stage_use;

  fru_bank_write_buffer #(
    .HALVES(WRITE_BUFFER_HALVES)
  ) u_write_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .low_valid(low_valid),
    .low_quarter(low_quarter),
    .low_page(low_page),
    .low_data(low_data),
    .low_partner_stored(low_partner),
    .low_commit(low_commit),
    .high_valid(high_valid),
    .high_quarter(split_quarter),
    .high_page(page_low),
    .high_data(head_data[64 * rotation +: 64]),
    .high_partner_stored(head_side.start_partner),
    .high_commit(high_commit),
    .insert_ready(insert_ready),
    .force_valid({job_force_valid, force_valid[1:0]}),
    .force_page0(page_low),
    .force_page1(page_high),
    .force_page2(job_force_page),
    .force_busy(force_busy),
    .drop_valid(job_drop_valid),
    .drop_page(job_drop_page),
    .macro_free(buffer_macro_free),
    .access_valid(buffer_access),
    .access_write(buffer_write),
    .access_quarter(buffer_quarter),
    .access_page(buffer_page),
    .access_data(buffer_data),
    .urgent(buffer_urgent),
    .macro_rdata(pool_rdata)
  );

  assign job_force_busy = force_busy[2];

  // Register the macro inputs: a request made in one cycle is performed at the end of the next
  logic [3:0]   access_ce;
  logic [3:0]   access_we;
  logic [31:0]  access_addr;
  logic [511:0] access_wdata;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      access_ce[q] = stage_use[q] || job_grant;
      access_we[q] = stage_we[q];
      access_addr[8 * q +: 8] = job_grant ? job_read_page : stage_page[q];
      access_wdata[128 * q +: 128] = stage_data[q];
      if (buffer_access && buffer_quarter == 2'(q)) begin
        access_ce[q] = 1'b1;
        access_we[q] = buffer_write;
        access_addr[8 * q +: 8] = buffer_page;
        access_wdata[128 * q +: 128] = buffer_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_ce <= 4'b0000;
      pool_we <= 4'b0000;
    end else begin
      pool_ce <= access_ce;
      pool_we <= access_we;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_access
    logic access_clock;

    fru_clock_gate u_access_gate (
      .clk(clk),
      .enable(access_ce[q] || reset),
      .scan_en(scan_en),
      .gated_clk(access_clock)
    );

    logic [7:0]   addr_q;
    logic [127:0] wdata_q;

    always_ff @(posedge access_clock) begin
      addr_q <= access_addr[8 * q +: 8];
      wdata_q <= access_wdata[128 * q +: 128];
    end

    assign pool_addr[8 * q +: 8] = addr_q;
    assign pool_wdata[128 * q +: 128] = wdata_q;
  end

  // Egress: a job read lands two cycles after its grant
  logic        landing_sop;
  logic        landing_eop;
  logic        landing_more;
  logic        landing_slow;
  logic [15:0] landing_offset;
  logic [6:0]  landing_bytes;
  logic [2:0]  landing_rotation;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 1'b0;
      landing <= 1'b0;
      pass_open <= 1'b0;
    end else begin
      in_flight <= job_grant;
      landing <= in_flight;
      if (pass_fire) begin
        pass_open <= !head_last;
      end
    end
  end

  logic        flight_sop;
  logic        flight_eop;
  logic        flight_more;
  logic        flight_slow;
  logic [15:0] flight_offset;
  logic [6:0]  flight_bytes;
  logic [2:0]  flight_rotation;

  // Beat fields of a job read, clocked along with the read
  logic flight_clock;
  logic landing_clock;

  fru_clock_gate u_flight_gate (
    .clk(clk),
    .enable(job_grant || reset),
    .scan_en(scan_en),
    .gated_clk(flight_clock)
  );

  fru_clock_gate u_landing_gate (
    .clk(clk),
    .enable(in_flight || reset),
    .scan_en(scan_en),
    .gated_clk(landing_clock)
  );

  always_ff @(posedge flight_clock) begin
    flight_sop <= job_beat_sop;
    flight_eop <= job_beat_eop;
    flight_more <= job_beat_more;
    flight_slow <= job_beat_slow;
    flight_offset <= job_beat_offset;
    flight_bytes <= job_beat_bytes;
    flight_rotation <= job_beat_rotation;
  end

  always_ff @(posedge landing_clock) begin
    landing_sop <= flight_sop;
    landing_eop <= flight_eop;
    landing_more <= flight_more;
    landing_slow <= flight_slow;
    landing_offset <= flight_offset;
    landing_bytes <= flight_bytes;
    landing_rotation <= flight_rotation;
  end

  assert property (@(posedge flight_clock) disable iff (scan_en || $time == 0) !$isunknown(reset) |-> job_grant || reset);

  assert property (@(posedge landing_clock) disable iff (scan_en || $time == 0) !$isunknown(reset) |-> in_flight || reset);

  // Un-rotate to datagram byte order
  logic [511:0] rotate_in;
  logic [2:0]   rotate_by;
  logic [511:0] rotated;

  assign rotate_in = landing ? pool_rdata : head_data;
  assign rotate_by = landing ? landing_rotation : rotation;

  fru_bank_rotate u_rotate (
    .data_in(rotate_in),
    .amount(rotate_by),
    .data_out(rotated)
  );

  // Beat fields of a slow beat passed through
  logic [16:0] pass_room;
  logic [6:0]  pass_bytes;
  logic [16:0] total_end;
  logic        pass_load;
  logic        pass_more;
  logic        cut_more;

  always_comb begin
    pass_room = end_byte - {1'b0, beat_byte};
    pass_bytes = (pass_room > 17'd64) ? 7'd64 : 7'(pass_room);
    total_end = {5'd0, head_total_length} + 17'd1;
    pass_load = pass_fire && head_mask != 8'd0;
    pass_more = head_total_known ? end_byte != total_end : head_more;
    cut_more = !head_total_known || {1'b0, beat_byte} != total_end;
  end

  // Output queue
  // A beat waits here until the merge grants it. A place is taken when a job
  // read is granted or a slow beat passes, and freed when the grant takes the
  // beat out, so reads in flight never find the queue full.
  localparam int OUT_W = $clog2(OUT_ENTRIES);

  typedef struct packed {
    logic [511:0] data;
    logic [95:0]  key;
    logic [15:0]  offset;
    logic [6:0]   bytes;
    logic         sop;
    logic         eop;
    logic         more;
    logic         slow;
    logic         evasion;
  } out_beat_t;

  logic              egress_load;
  out_beat_t         out_new;
  out_beat_t         out_beat [OUT_ENTRIES];
  logic [OUT_W-1:0]  out_write;
  logic [OUT_W-1:0]  out_read;
  logic [OUT_W:0]    out_count;
  logic [OUT_W:0]    out_reserved;

  assign egress_load = landing || pass_load;
  assign out_reserved = out_count + (OUT_W + 1)'(in_flight) + (OUT_W + 1)'(landing);
  assign room = out_reserved < (OUT_W + 1)'(OUT_ENTRIES);

  // Hold the newest passed beat until its fragment's next command
  // The beat takes its place in the queue at once, but its ready pulse waits
  // for the next pass command, because the close of a cut fragment has an
  // empty mask and makes the held beat the last. A fragment's own last beat
  // is released in the next cycle, before any job read can land.
  logic             pass_held;
  logic             pass_held_last;
  logic [OUT_W-1:0] pass_held_index;
  logic             pass_release;
  logic             pass_close;

  assign pass_release = pass_held && (pass_fire || pass_held_last);
  assign pass_close = pass_fire && head_last && head_mask == 8'd0 && pass_held && !pass_held_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_held <= 1'b0;
    end else if (pass_load) begin
      pass_held <= 1'b1;
    end else if (pass_release) begin
      pass_held <= 1'b0;
    end
    if (pass_load) begin
      pass_held_last <= head_last;
      pass_held_index <= out_write;
    end
  end

`ifndef SYNTHESIS
  // Arm the order check once reset has been held for 4 cycles
  // From a random start the held flag and the landing job hold any value
  // until the core reset has reached them.
  bit [2:0] reset_cycles = '0;
  bit       order_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 3'd4)
        reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles == 3'd3)
        order_armed <= 1'b1;
    end else begin
      reset_cycles <= '0;
    end
  end

  // Keep the ready pulses in queue order: no job beat lands behind a held beat
  assert property (@(posedge clk) disable iff (scan_en || !order_armed) !$isunknown(reset) && !reset && landing |-> !pass_held);
`endif

  always_comb begin
    out_new.data = rotated;
    if (landing) begin
      out_new.key = job_key;
      out_new.offset = landing_offset;
      out_new.bytes = landing_bytes;
      out_new.sop = landing_sop;
      out_new.eop = landing_eop;
      out_new.more = landing_more;
      out_new.slow = landing_slow;
      out_new.evasion = landing_eop && job_query_evasion;
    end else begin
      out_new.key = head_key;
      out_new.offset = beat_byte;
      out_new.bytes = pass_bytes;
      out_new.sop = head_side.pass_sop;
      out_new.eop = head_last;
      out_new.more = pass_more;
      out_new.slow = 1'b1;
      out_new.evasion = head_last && head_kind == CMD_BEAT && query_evasion;
    end
  end

  for (genvar e = 0; e < OUT_ENTRIES; e++) begin : g_out
    logic out_clock;

    fru_clock_gate u_out_gate (
      .clk(clk),
      .enable((egress_load && out_write == OUT_W'(e)) || reset),
      .scan_en(scan_en),
      .gated_clk(out_clock)
    );

    out_beat_t beat;

    always_ff @(posedge out_clock) begin
      beat <= out_new;
    end

    // Flags of the last beat, which a close sets in the held beat
    logic eop;
    logic more;
    logic evasion;

    always_ff @(posedge clk) begin
      if (egress_load && out_write == OUT_W'(e)) begin
        eop <= out_new.eop;
        more <= out_new.more;
        evasion <= out_new.evasion;
      end else if (pass_close && pass_held_index == OUT_W'(e)) begin
        eop <= 1'b1;
        more <= cut_more;
        evasion <= head_kind == CMD_BEAT && query_evasion;
      end
    end

    assign out_beat[e] = '{
      data: beat.data,
      key: beat.key,
      offset: beat.offset,
      bytes: beat.bytes,
      sop: beat.sop,
      eop: eop,
      more: more,
      slow: beat.slow,
      evasion: evasion
    };
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_write <= '0;
      out_read <= '0;
      out_count <= '0;
      dgram_ready <= 1'b0;
      stat_slow <= 1'b0;
    end else begin
      dgram_ready <= landing || pass_release;
      stat_slow <= (landing && landing_slow && landing_eop) || (pass_load && head_last) || pass_close;
      if (egress_load) begin
        out_write <= out_write + 1'b1;
      end
      if (dgram_grant) begin
        out_read <= out_read + 1'b1;
      end
      out_count <= out_count + (OUT_W + 1)'(egress_load) - (OUT_W + 1)'(dgram_grant);
    end
  end

  // Egress registers, loaded in the cycle after the grant pin
  out_beat_t out_head;
  logic      egress_clock;

  assign out_head = out_beat[out_read];

  fru_clock_gate u_egress_gate (
    .clk(clk),
    .enable(dgram_grant || reset),
    .scan_en(scan_en),
    .gated_clk(egress_clock)
  );

  always_ff @(posedge egress_clock) begin
    dgram_data <= out_head.data;
    dgram_key <= out_head.key;
  end

  always_ff @(posedge egress_clock) begin
    if (reset) begin
      dgram_offset <= 16'd0;
      dgram_bytes <= 7'd0;
      dgram_sop <= 1'b0;
      dgram_eop <= 1'b0;
      dgram_more <= 1'b0;
      dgram_slow <= 1'b0;
      dgram_evasion <= 1'b0;
    end else begin
      dgram_offset <= out_head.offset;
      dgram_bytes <= out_head.bytes;
      dgram_sop <= out_head.sop;
      dgram_eop <= out_head.eop;
      dgram_more <= out_head.more;
      dgram_slow <= out_head.slow;
      dgram_evasion <= out_head.evasion;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dgram_valid <= 1'b0;
    end else begin
      dgram_valid <= dgram_grant;
    end
  end

endmodule
