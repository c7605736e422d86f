// Result queue and steer

module hvar_fru_steer import fru_pkg::*; #(
  parameter int LINE_W = 548
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 credit_start,

  input  logic                 result_valid,
  input  logic [1:0]           result_kind,
  input  logic [CONTEXT_W-1:0] result_context,
  input  logic                 result_generation,
  input  logic                 result_new,
  input  logic                 result_slow,
  input  logic [2:0]           result_policy,
  input  logic                 result_total_known,
  input  logic [11:0]          result_total_length,
  input  logic [KEY_W-1:0]     result_key,
  input  logic [3:0]           result_alert,
  output logic                 result_credit,

  input  logic                 head_valid,
  input  logic [LINE_W-1:0]    head_entry,
  output logic                 head_take,

  input  logic [BANKS-1:0]     cmd_credit,
  output logic [BANKS-1:0]     cmd_valid,
  output logic [1:0]           cmd_kind,
  output logic [SET_W-1:0]     cmd_set,
  output logic                 cmd_generation,
  output logic                 cmd_new,
  output logic                 cmd_slow,
  output logic [2:0]           cmd_policy,
  output logic [12:0]          cmd_frag_offset,
  output logic [15:0]          cmd_frag_length,
  output logic                 cmd_more,
  output logic                 cmd_total_known,
  output logic [11:0]          cmd_total_length,
  output logic [12:0]          cmd_beat_granule,
  output logic                 cmd_first,
  output logic                 cmd_last,
  output logic [7:0]           cmd_mask,
  output logic [DATA_W-1:0]    cmd_data,
  output logic [KEY_W-1:0]     cmd_key,
  output logic [3:0]           cmd_alert
);

  localparam int RESULT_W = 2 + CONTEXT_W + 1 + 1 + 1 + 3 + 1 + 12 + KEY_W + 4;
  localparam int CMD_COUNT_W = $clog2(CMD_CREDITS + 1);

  // Result pin register
  // Its clock gate is enabled straight from the valid pin, because no logic may
  // sit between a partition pin and its register. The register has no reset,
  // so the gate need not be forced open during reset.
  logic                pin_valid;
  logic                pin_clk;
  logic [RESULT_W-1:0] pin_result;

  fru_clock_gate u_pin_gate (
    .clk(clk),
    .enable(result_valid),
    .scan_en(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_result <= {result_kind, result_context, result_generation, result_new, result_slow, result_policy,
                   result_total_known, result_total_length, result_key, result_alert};
  end

  always_ff @(posedge clk) begin
    pin_valid <= result_valid;
  end

  // Result queue behind the pin register
  // The pin register is the last of the RESULT_CREDITS entries. A result that
  // finds the queue empty is used from the pin register, so the queue adds no
  // latency, and a result that finds it full waits there. Credits bound the
  // results held, so a new result never lands on one still waiting.
  localparam int ENTRIES = RESULT_CREDITS - 1;

  logic [RESULT_W-1:0] result_entry [ENTRIES];
  logic [ENTRIES-1:0]  result_full;
  logic [ENTRIES-1:0]  result_clk;
  logic [ENTRIES-1:0]  write_select;
  logic [ENTRIES-1:0]  read_select;
  logic [ENTRIES-1:0]  steer_select;
  logic                pin_kept;
  logic                pin_full;
  logic                queue_valid;
  logic                queue_room;
  logic                pin_popped;
  logic                result_write;
  logic                result_pop;

  assign pin_full = pin_valid | pin_kept;
  assign queue_valid = |result_full;
  assign queue_room = ~|(result_full & write_select) | (result_pop & queue_valid);
  assign pin_popped = ~queue_valid & result_pop;
  assign result_write = pin_full & ~pin_popped & queue_room;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_result
    fru_clock_gate u_gate (
      .clk(clk),
      .enable((result_write & write_select[i]) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(result_clk[i])
    );

    logic [RESULT_W-1:0] held;

    always_ff @(posedge result_clk[i]) begin
      held <= pin_result;
    end

    assign result_entry[i] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_kept <= 1'b0;
      result_full <= '0;
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      steer_select <= ENTRIES'(1);
    end else begin
      pin_kept <= pin_full & ~pin_popped & ~result_write;
      for (int i = 0; i < ENTRIES; i++) begin
        if (result_write && write_select[i]) begin
          result_full[i] <= 1'b1;
        end else if (result_pop && queue_valid && read_select[i]) begin
          result_full[i] <= 1'b0;
        end
      end
      if (result_write) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (result_pop && queue_valid) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
        steer_select <= {steer_select[ENTRIES-2:0], steer_select[ENTRIES-1]};
      end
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
    if (!rst_n) begin
      if (reset_cycles != 3'd4)
        reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles == 3'd3)
        checks_armed <= 1'b1;
    end else begin
      reset_cycles <= '0;
    end
  end

  // Check that no result lands on one still waiting in the pin register
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(result_valid && pin_full && !pin_popped && !result_write));
    end
  end
`endif

  hvar_fru_credit_return #(.CREDITS(RESULT_CREDITS)) u_result_credit (
    .clk(clk),
    .rst_n(rst_n),
    .start(credit_start),
    .entry_freed(result_pop),
    .credit(result_credit)
  );

  // Head result fields
  logic                 res_valid;
  logic [1:0]           res_kind;
  logic [CONTEXT_W-1:0] res_context;
  logic                 res_generation;
  logic                 res_new;
  logic                 res_slow;
  logic [2:0]           res_policy;
  logic                 res_total_known;
  logic [11:0]          res_total_length;
  logic [KEY_W-1:0]     res_key;
  logic [3:0]           res_alert;

  // Read the head through a one-hot pointer, which keeps the decision shallow
  logic [RESULT_W-1:0] head_result;

  always_comb begin
    head_result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_result = head_result | (result_entry[i] & {RESULT_W{read_select[i]}});
    end
    if (!queue_valid) begin
      head_result = pin_result;
    end
  end

  assign res_valid = queue_valid | pin_full;
  assign {res_kind, res_context, res_generation, res_new, res_slow, res_policy, res_total_known,
          res_total_length, res_key, res_alert} = head_result;

  // Read the head's kind and bank through a copy of the pointer
  // The copy drives only these four bits, so the issue decision does not wait
  // for the buffered select of the whole result.
  localparam int KIND_AT = RESULT_W - 2;
  localparam int BANK_AT = RESULT_W - 2 - WAY_W;

  logic [1:0]       steer_kind;
  logic [WAY_W-1:0] steer_bank;
  logic             steer_queued;

  always_comb begin
    steer_queued = |result_full;
    steer_kind = pin_result[KIND_AT +: 2];
    steer_bank = pin_result[BANK_AT +: WAY_W];
    if (steer_queued) begin
      steer_kind = '0;
      steer_bank = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        steer_kind = steer_kind | (result_entry[i][KIND_AT +: 2] & {2{steer_select[i]}});
        steer_bank = steer_bank | (result_entry[i][BANK_AT +: WAY_W] & {WAY_W{steer_select[i]}});
      end
    end
  end

  // Head beat fields
  logic [DATA_W-1:0] beat_data;
  logic [3:0]        beat_count;
  logic [12:0]       beat_granule;
  logic              beat_first;
  logic              beat_last;
  logic [15:0]       beat_length;
  logic              beat_more;
  logic [7:0]        low_mask;
  logic [7:0]        beat_mask;

  assign {beat_more, beat_length, beat_last, beat_first, beat_granule, beat_count, beat_data} = head_entry;

  // Build the slot mask from the beat's granule count, rotated like the data
  assign low_mask = 8'((9'd1 << beat_count) - 9'd1);
  assign beat_mask = (low_mask << beat_granule[2:0]) | (low_mask >> (4'd8 - {1'b0, beat_granule[2:0]}));

  // Command credits per bank
  logic [CMD_COUNT_W-1:0] bank_credits [BANKS];
  logic [CMD_COUNT_W-1:0] bank_credits_next [BANKS];
  logic [BANKS-1:0]       has_credit;
  logic [BANKS-1:0]       credit_pulse;
  logic [WAY_W-1:0]       bank;
  logic                   bank_ready;

  // A credit registered in this cycle counts at once, to keep the loop at 6 cycles
  assign bank = steer_bank;
  assign bank_ready = has_credit[bank] | credit_pulse[bank];

  // Decide the next command
  logic        open_q;
  logic [12:0] start_q;
  logic [15:0] length_q;
  logic        more_q;
  logic [12:0] next_granule_q;
  logic        is_release;
  logic        close_needed;
  logic        issue_release;
  logic        issue_close;
  logic        issue_beat;
  logic        issue;

  assign is_release = (steer_kind == RESULT_RELEASE);
  assign close_needed = open_q & head_valid & beat_first;
  assign issue_release = res_valid & is_release & bank_ready;
  assign issue_close = res_valid & ~is_release & close_needed & bank_ready;
  assign issue_beat = res_valid & ~is_release & head_valid & ~close_needed & bank_ready;
  assign issue = issue_release | issue_close | issue_beat;
  assign head_take = issue_beat;
  assign result_pop = issue_release | issue_close | (issue_beat & beat_last);

  // Register the credit pins
  always_ff @(posedge clk) begin
    credit_pulse <= cmd_credit;
  end

  // Count command credits per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_credits_next[b] = bank_credits[b] + CMD_COUNT_W'(credit_pulse[b])
                           - CMD_COUNT_W'(issue && bank == WAY_W'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      next_granule_q <= '0;
      has_credit <= '0;
      for (int b = 0; b < BANKS; b++) begin
        bank_credits[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_credits[b] <= bank_credits_next[b];
        has_credit[b] <= (bank_credits_next[b] != '0);
      end
      if (issue_close) begin
        open_q <= 1'b0;
      end else if (issue_beat) begin
        open_q <= ~beat_last;
        next_granule_q <= beat_granule + 13'd8;
      end
    end
  end

  // Record the open fragment at its first beat
  logic record_clk;

  fru_clock_gate u_record_gate (
    .clk(clk),
    .enable((issue_beat & beat_first) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      start_q <= '0;
      length_q <= '0;
      more_q <= 1'b0;
    end else begin
      start_q <= beat_granule;
      length_q <= beat_length;
      more_q <= beat_more;
    end
  end

  assert property (@(posedge clk) disable iff (scan_en || $time == 0) !((issue_beat & beat_first) | ~rst_n)
                   |=> $stable({start_q, length_q, more_q}));

  // Command fields
  logic [12:0] frag_offset;
  logic [1:0]  kind;

  // Select the fields of the command that an issue would send before the
  // decision, so that the decision itself reaches only the clock gates and the
  // state
  logic sends_close;
  logic sends_beat;

  assign sends_close = ~is_release & close_needed;
  assign sends_beat = ~is_release & ~close_needed;
  assign frag_offset = (sends_beat & beat_first) ? beat_granule : start_q;
  assign kind = is_release ? CMD_RELEASE : ((res_kind == RESULT_PASS) ? CMD_PASS : CMD_BEAT);

  // Command bus, one register set for all banks
  // The fields load only when a command is sent and the data only for a beat,
  // each behind its own clock gate. cmd_valid is the one-hot bank select.
  // The data and key registers hold the complement, and the ports take the
  // flops' inverted outputs, which saves an inverter on each of those bits.
  logic              command_clk;
  logic              data_clk;
  logic [DATA_W-1:0] cmd_data_n;
  logic [KEY_W-1:0]  cmd_key_n;

  fru_clock_gate u_command_gate (
    .clk(clk),
    .enable(issue | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  fru_clock_gate u_data_gate (
    .clk(clk),
    .enable(issue_beat | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_kind <= kind;
    cmd_set <= res_context[SET_W-1:0];
    cmd_generation <= res_generation;
    cmd_new <= res_new & sends_beat & beat_first;
    cmd_slow <= res_slow;
    cmd_policy <= res_policy;
    cmd_frag_offset <= frag_offset;
    cmd_frag_length <= sends_close ? length_q : beat_length;
    cmd_more <= sends_close ? more_q : beat_more;
    cmd_total_known <= res_total_known;
    cmd_total_length <= res_total_length;
    cmd_beat_granule <= sends_close ? next_granule_q : beat_granule;
    cmd_first <= sends_beat & beat_first;
    cmd_last <= sends_close | (sends_beat & beat_last);
    cmd_mask <= sends_beat ? beat_mask : 8'h00;
    cmd_key_n <= ~res_key;
    cmd_alert <= res_alert;
  end

  always_ff @(posedge data_clk) begin
    cmd_data_n <= ~beat_data;
  end

  assign cmd_data = ~cmd_data_n;
  assign cmd_key = ~cmd_key_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        cmd_valid[b] <= issue & (bank == WAY_W'(b));
      end
    end
  end

endmodule
