// Readout, slow flush and release engine

module fru_bank_job
  import fru_bank_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // Start from the pool stage
  input  logic           start_valid,
  input  logic [1:0]     start_job,
  input  logic           start_release,
  input  logic           start_cached,
  input  logic [5:0]     start_set,
  input  logic [SLOT_W-1:0]     start_slot,
  input  logic [95:0]    start_key,
  input  logic           start_total_known,
  input  logic [11:0]    start_total_length,
  output logic           idle,
  output logic           accept,

  // State seen by the pool stage
  output logic           sends_egress,
  output logic           holds_pages,
  output logic           loading,
  output logic [5:0]     job_set,
  output logic [SLOT_W-1:0]     job_slot,
  output logic [95:0]    job_key,
  input  logic           compare_active,

  // Row of the context, read back from the macros
  output logic [255:0]   coverage,
  output logic [255:0]   pages,
  output logic           ram_request,
  input  logic           ram_grant,
  input  logic [255:0]   ram_coverage,
  input  logic [255:0]   ram_pages,

  // Pending granule of the row goes to the write buffer first
  output logic           push_request,
  input  logic           push_done,

  // Page reads towards the egress
  output logic           read_request,
  output logic [7:0]     read_page,
  input  logic           read_grant,
  output logic [15:0]    beat_offset,
  output logic [6:0]     beat_bytes,
  output logic           beat_sop,
  output logic           beat_eop,
  output logic           beat_more,
  output logic           beat_slow,
  output logic [2:0]     beat_rotation,

  // Write buffer
  output logic           force_valid,
  output logic [7:0]     force_page,
  input  logic           force_busy,
  output logic           drop_valid,
  output logic [7:0]     drop_page,

  // Free list
  output logic           free_valid,
  output logic [7:0]     free_page,

  // Release report
  output logic           event_request,
  input  logic           event_grant,

  // End of the job
  output logic           end_valid,
  output logic           end_release,
  output logic [5:0]     end_set,
  output logic           completed
);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_FETCH,
    PHASE_LOAD,
    PHASE_PUSH,
    PHASE_READ,
    PHASE_SEGMENT,
    PHASE_FREE,
    PHASE_EVENT,
    PHASE_END
  } phase_t;

  phase_t      phase;
  logic [1:0]  kind;
  logic        cached;
  logic        release_at_end;
  logic        total_known;
  logic [11:0] total_length;
  logic [4:0]  page_index;
  logic [31:0] pages_left;
  logic        page_loaded;
  logic [7:0]  segment_mask;
  logic        holds_egress;

  // A readout started while another job runs waits here, so the pool stage goes on
  logic              parked_valid;
  logic [1:0]        parked_job;
  logic              parked_release;
  logic              parked_cached;
  logic [5:0]        parked_set;
  logic [SLOT_W-1:0] parked_slot;
  logic [95:0]       parked_key;
  logic              parked_total_known;
  logic [11:0]       parked_total_length;

  // Start that the engine takes when it is idle
  logic              begin_valid;
  logic [1:0]        begin_job;
  logic              begin_release;
  logic              begin_cached;
  logic [5:0]        begin_set;
  logic [SLOT_W-1:0] begin_slot;
  logic [95:0]       begin_key;
  logic              begin_total_known;
  logic [11:0]       begin_total_length;

  always_comb begin
    begin_valid = parked_valid || start_valid;
    begin_job = parked_valid ? parked_job : start_job;
    begin_release = parked_valid ? parked_release : start_release;
    begin_cached = parked_valid ? parked_cached : start_cached;
    begin_set = parked_valid ? parked_set : start_set;
    begin_slot = parked_valid ? parked_slot : start_slot;
    begin_key = parked_valid ? parked_key : start_key;
    begin_total_known = parked_valid ? parked_total_known : start_total_known;
    begin_total_length = parked_valid ? parked_total_length : start_total_length;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parked_valid <= 1'b0;
    end else if (phase != PHASE_IDLE && start_valid) begin
      parked_valid <= 1'b1;
    end else if (phase == PHASE_IDLE) begin
      parked_valid <= 1'b0;
    end
  end

  // Fields of a parked start
  logic parked_clock;

  fru_clock_gate u_parked_gate (
    .clk(clk),
    .enable((phase != PHASE_IDLE && start_valid) || reset),
    .scan_en(scan_en),
    .gated_clk(parked_clock)
  );

  always_ff @(posedge parked_clock) begin
    parked_job <= start_job;
    parked_release <= start_release;
    parked_cached <= start_cached;
    parked_set <= start_set;
    parked_slot <= start_slot;
    parked_key <= start_key;
    parked_total_known <= start_total_known;
    parked_total_length <= start_total_length;
  end

  assert property (@(posedge parked_clock) disable iff (scan_en || $time == 0) !$isunknown(reset)
                   |-> (phase != PHASE_IDLE && start_valid) || reset);

  // Pages that hold data
  logic [31:0] ram_page_used;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      ram_page_used[i] = |ram_coverage[8 * i +: 8];
    end
  end

  // Lowest page still to visit
  // Each page tests the pages below it on its own, and the page to free is an
  // AND-OR of the one-hot choice, so that no priority chain runs into the
  // write buffer's drop compare.
  logic        left_any;
  logic [31:0] left_onehot;
  logic [4:0]  left_first;
  logic [7:0]  left_first_page;

  always_comb begin
    left_any = |pages_left;
    left_first = 5'd0;
    left_first_page = 8'd0;
    for (int i = 0; i < 32; i++) begin
      left_onehot[i] = pages_left[i] && (pages_left & ((32'd1 << i) - 32'd1)) == 32'd0;
    end
    left_onehot[0] = pages_left[0] || !left_any;
    for (int i = 0; i < 32; i++) begin
      if (left_onehot[i]) begin
        left_first = left_first | 5'(i);
        left_first_page = left_first_page | pages[8 * i +: 8];
      end
    end
  end

  // Run within the current page
  logic [7:0] page_coverage;
  logic [2:0] run_start;
  logic [2:0] run_end;
  logic       run_found;
  logic [7:0] run_bits;

  always_comb begin
    page_coverage = coverage[{page_index, 3'b000} +: 8];
    run_start = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (segment_mask[i]) begin
        run_start = 3'(i);
      end
    end
    run_end = 3'd7;
    run_found = 1'b0;
    for (int i = 1; i < 8; i++) begin
      if (!run_found && 3'(i) > run_start && !page_coverage[i]) begin
        run_end = 3'(i - 1);
        run_found = 1'b1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      run_bits[i] = 3'(i) >= run_start && 3'(i) <= run_end;
    end
  end

  // Find whether the segment's run holds the datagram's last granule
  // A run over several pages is one slow fragment, so each of its segments
  // takes out_more from the whole run.
  logic [4:0]  last_page;
  logic [2:0]  last_slot;
  logic [7:0]  last_row;
  logic [31:0] page_full;
  logic [31:0] page_between;
  logic        between_full;
  logic        to_last;
  logic        from_last;
  logic        run_last;

  always_comb begin
    last_page = total_length[10:6];
    last_slot = total_length[5:3];
    last_row = coverage[{last_page, 3'b000} +: 8];
    for (int i = 0; i < 32; i++) begin
      page_full[i] = &coverage[8 * i +: 8];
      page_between[i] = (5'(i) > page_index && 5'(i) < last_page) || (5'(i) < page_index && 5'(i) > last_page);
    end
    between_full = &(page_full | ~page_between);
    to_last = 1'b1;
    from_last = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (3'(i) <= last_slot && !last_row[i]) begin
        to_last = 1'b0;
      end
      if (3'(i) >= last_slot && !last_row[i]) begin
        from_last = 1'b0;
      end
    end
    if (page_index == last_page) begin
      run_last = run_start <= last_slot && run_end >= last_slot;
    end else if (page_index < last_page) begin
      run_last = run_end == 3'd7 && between_full && to_last;
    end else begin
      run_last = run_start == 3'd0 && between_full && from_last;
    end
  end

  // Beat fields of a readout page or a flushed segment
  logic [12:0] total_bytes;
  logic [12:0] segment_first;
  logic [12:0] segment_end;
  logic [12:0] segment_stop;
  logic        before_covered;
  logic        after_covered;

  always_comb begin
    total_bytes = {1'b0, total_length} + 13'd1;
    segment_first = {2'b00, page_index, run_start, 3'b000};
    segment_end = {2'b00, page_index, run_end, 3'b000} + 13'd8;
    segment_stop = (total_known && segment_end > total_bytes && segment_first < total_bytes) ? total_bytes : segment_end;
    before_covered = page_index != 5'd0 && coverage[{page_index, 3'b000} - 8'd1];
    after_covered = page_index != 5'd31 && coverage[{page_index, 3'b111} + 8'd1];
    if (phase == PHASE_READ) begin
      beat_offset = {5'd0, page_index, 6'd0};
      beat_bytes = (page_index == total_length[10:6]) ? ({1'b0, total_length[5:0]} + 7'd1) : 7'd64;
      beat_sop = page_index == 5'd0;
      beat_eop = page_index == total_length[10:6];
      beat_more = 1'b0;
      beat_slow = 1'b0;
      beat_rotation = 3'd0;
    end else begin
      beat_offset = {3'd0, segment_first};
      beat_bytes = 7'(segment_stop - segment_first);
      beat_sop = run_start != 3'd0 || !before_covered;
      beat_eop = run_end != 3'd7 || !after_covered;
      beat_more = !(total_known && run_last);
      beat_slow = 1'b1;
      beat_rotation = run_start;
    end
  end

  // Requests
  always_comb begin
    idle = phase == PHASE_IDLE && !parked_valid;
    accept = !parked_valid;
    holds_egress = phase == PHASE_READ || phase == PHASE_SEGMENT;
    holds_pages = phase == PHASE_READ;
    sends_egress = parked_valid || (kind != JOB_EVENT
                   && (phase == PHASE_FETCH || phase == PHASE_LOAD || phase == PHASE_PUSH || holds_egress));
    loading = phase == PHASE_FETCH || phase == PHASE_LOAD;
    ram_request = phase == PHASE_FETCH;
    push_request = phase == PHASE_PUSH;
    force_page = pages[{page_index, 3'b000} +: 8];
    force_valid = phase == PHASE_READ || (phase == PHASE_SEGMENT && page_loaded && segment_mask != 8'd0);
    read_page = force_page;
    read_request = force_valid && !force_busy;
    free_valid = (phase == PHASE_FREE && !compare_active && left_any)
                 || (phase == PHASE_SEGMENT && page_loaded && segment_mask == 8'd0);
    free_page = (phase == PHASE_FREE) ? left_first_page : force_page;
    drop_valid = free_valid;
    drop_page = free_page;
    event_request = phase == PHASE_EVENT;
    end_valid = phase == PHASE_END;
    end_release = release_at_end;
    end_set = job_set;
    completed = end_valid && kind == JOB_READOUT;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      kind <= JOB_NONE;
      release_at_end <= 1'b0;
      page_loaded <= 1'b0;
      pages_left <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (begin_valid) begin
            kind <= begin_job;
            release_at_end <= begin_release;
            page_index <= 5'd0;
            page_loaded <= 1'b0;
            phase <= (begin_job == JOB_EVENT) ? PHASE_EVENT : PHASE_FETCH;
          end
        end

        PHASE_FETCH: begin
          if (ram_grant) begin
            phase <= PHASE_LOAD;
          end
        end

        // Read data of the row arrives one cycle after the grant
        PHASE_LOAD: begin
          pages_left <= ram_page_used;
          if (kind == JOB_READOUT) begin
            phase <= PHASE_READ;
          end else if (cached) begin
            phase <= PHASE_PUSH;
          end else begin
            phase <= PHASE_SEGMENT;
          end
        end

        // Push the row's pending granule before the flush reads its pages
        PHASE_PUSH: begin
          if (push_done) begin
            phase <= PHASE_SEGMENT;
          end
        end

        // Read the datagram page by page
        PHASE_READ: begin
          if (read_grant) begin
            page_index <= page_index + 5'd1;
            if (page_index == total_length[10:6]) begin
              phase <= PHASE_FREE;
            end
          end
        end

        // Send each covered run as a slow fragment, then free its pages
        PHASE_SEGMENT: begin
          if (!page_loaded) begin
            if (left_any) begin
              page_index <= left_first;
              segment_mask <= coverage[{left_first, 3'b000} +: 8];
              page_loaded <= 1'b1;
            end else begin
              phase <= release_at_end ? PHASE_EVENT : PHASE_END;
            end
          end else if (segment_mask == 8'd0) begin
            pages_left[page_index] <= 1'b0;
            page_loaded <= 1'b0;
          end else if (read_grant) begin
            segment_mask <= segment_mask & ~run_bits;
          end
        end

        // Return every page of the context once no compare still reads it
        PHASE_FREE: begin
          if (!compare_active) begin
            if (left_any) begin
              pages_left[left_first] <= 1'b0;
            end else begin
              phase <= PHASE_EVENT;
            end
          end
        end

        PHASE_EVENT: begin
          if (event_grant) begin
            phase <= PHASE_END;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Fields of the job, clocked when it starts
  logic start_clock;

  fru_clock_gate u_start_gate (
    .clk(clk),
    .enable((phase == PHASE_IDLE && begin_valid) || reset),
    .scan_en(scan_en),
    .gated_clk(start_clock)
  );

  always_ff @(posedge start_clock) begin
    job_set <= begin_set;
    job_slot <= begin_slot;
    job_key <= begin_key;
    total_known <= begin_total_known;
    total_length <= begin_total_length;
    cached <= begin_cached;
  end

  assert property (@(posedge start_clock) disable iff (scan_en || $time == 0) !$isunknown(reset)
                   |-> (phase == PHASE_IDLE && begin_valid) || reset);

  // Row of the context, clocked as it arrives from the macros
  logic row_clock;

  fru_clock_gate u_row_gate (
    .clk(clk),
    .enable(phase == PHASE_LOAD || reset),
    .scan_en(scan_en),
    .gated_clk(row_clock)
  );

  always_ff @(posedge row_clock) begin
    coverage <= ram_coverage;
    pages <= ram_pages;
  end

  assert property (@(posedge row_clock) disable iff (scan_en || $time == 0) !$isunknown(reset) |-> phase == PHASE_LOAD || reset);

endmodule
