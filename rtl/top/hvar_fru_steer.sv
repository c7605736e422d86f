// Result queue and steer

module hvar_fru_steer import fru_pkg::*; #(
  parameter int LINE_W = 551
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
  output logic [1:0]           cmd_kind [BANKS],
  output logic [SET_W-1:0]     cmd_set [BANKS],
  output logic [BANKS-1:0]     cmd_generation,
  output logic [BANKS-1:0]     cmd_new,
  output logic [BANKS-1:0]     cmd_slow,
  output logic [2:0]           cmd_policy [BANKS],
  output logic [12:0]          cmd_frag_offset [BANKS],
  output logic [15:0]          cmd_frag_length [BANKS],
  output logic [BANKS-1:0]     cmd_total_known,
  output logic [11:0]          cmd_total_length [BANKS],
  output logic [12:0]          cmd_beat_granule [BANKS],
  output logic [BANKS-1:0]     cmd_first,
  output logic [BANKS-1:0]     cmd_last,
  output logic [7:0]           cmd_mask [BANKS],
  output logic [DATA_W-1:0]    cmd_data [BANKS],
  output logic [KEY_W-1:0]     cmd_key [BANKS],
  output logic [3:0]           cmd_alert [BANKS]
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
  logic                pin_kept;
  logic                pin_full;
  logic                queue_valid;
  logic                queue_room;
  logic                pin_popped;
  logic                result_write;
  logic                result_pop;

  assign pin_full = pin_valid | pin_kept;
  assign queue_valid = |(result_full & read_select);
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
      end
    end
  end

  // Check that no result lands on one still waiting in the pin register
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(result_valid && pin_full && !pin_popped && !result_write));
    end
  end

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

  // Head beat fields
  logic [DATA_W-1:0] beat_data;
  logic [7:0]        beat_mask;
  logic [12:0]       beat_granule;
  logic              beat_first;
  logic              beat_last;
  logic [15:0]       beat_length;

  assign {beat_length, beat_last, beat_first, beat_granule, beat_mask, beat_data} = head_entry;

  // Command credits per bank
  logic [CMD_COUNT_W-1:0] bank_credits [BANKS];
  logic [CMD_COUNT_W-1:0] bank_credits_next [BANKS];
  logic [BANKS-1:0]       has_credit;
  logic [BANKS-1:0]       credit_pulse;
  logic [WAY_W-1:0]       bank;
  logic                   bank_ready;

  // A credit registered in this cycle counts at once, to keep the loop at 6 cycles
  assign bank = res_context[CONTEXT_W-1:SET_W];
  assign bank_ready = has_credit[bank] | credit_pulse[bank];

  // Decide the next command
  logic        open_q;
  logic [12:0] start_q;
  logic [15:0] length_q;
  logic [12:0] next_granule_q;
  logic        is_release;
  logic        close_needed;
  logic        issue_release;
  logic        issue_close;
  logic        issue_beat;
  logic        issue;

  assign is_release = (res_kind == RESULT_RELEASE);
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
      start_q <= '0;
      length_q <= '0;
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
        if (beat_first) begin
          start_q <= beat_granule;
          length_q <= beat_length;
        end
      end
    end
  end

  // Command fields
  logic [12:0] frag_offset;
  logic [1:0]  kind;

  assign frag_offset = (issue_beat & beat_first) ? beat_granule : start_q;
  assign kind = is_release ? CMD_RELEASE : ((res_kind == RESULT_PASS) ? CMD_PASS : CMD_BEAT);

  // Command registers, one set per bank, each placed at its bank's pins
  for (genvar b = 0; b < BANKS; b++) begin : g_command
    logic selected;
    logic command_clk;
    logic data_clk;

    assign selected = (bank == WAY_W'(b));

    fru_clock_gate u_command_gate (
      .clk(clk),
      .enable((issue & selected) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(command_clk)
    );

    fru_clock_gate u_data_gate (
      .clk(clk),
      .enable((issue_beat & selected) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    logic [1:0]        kind_q;
    logic [SET_W-1:0]  set_q;
    logic              generation_q;
    logic              new_q;
    logic              slow_q;
    logic [2:0]        policy_q;
    logic [12:0]       frag_offset_q;
    logic [15:0]       frag_length_q;
    logic              total_known_q;
    logic [11:0]       total_length_q;
    logic [12:0]       beat_granule_q;
    logic              first_q;
    logic              last_q;
    logic [7:0]        mask_q;
    logic [KEY_W-1:0]  key_q;
    logic [3:0]        alert_q;
    logic [DATA_W-1:0] data_q;

    always_ff @(posedge command_clk) begin
      kind_q <= kind;
      set_q <= res_context[SET_W-1:0];
      generation_q <= res_generation;
      new_q <= res_new & issue_beat & beat_first;
      slow_q <= res_slow;
      policy_q <= res_policy;
      frag_offset_q <= frag_offset;
      frag_length_q <= issue_close ? length_q : beat_length;
      total_known_q <= res_total_known;
      total_length_q <= res_total_length;
      beat_granule_q <= issue_close ? next_granule_q : beat_granule;
      first_q <= issue_beat & beat_first;
      last_q <= issue_close | (issue_beat & beat_last);
      mask_q <= issue_beat ? beat_mask : 8'h00;
      key_q <= res_key;
      alert_q <= res_alert;
    end

    always_ff @(posedge data_clk) begin
      data_q <= beat_data;
    end

    assign cmd_kind[b] = kind_q;
    assign cmd_set[b] = set_q;
    assign cmd_generation[b] = generation_q;
    assign cmd_new[b] = new_q;
    assign cmd_slow[b] = slow_q;
    assign cmd_policy[b] = policy_q;
    assign cmd_frag_offset[b] = frag_offset_q;
    assign cmd_frag_length[b] = frag_length_q;
    assign cmd_total_known[b] = total_known_q;
    assign cmd_total_length[b] = total_length_q;
    assign cmd_beat_granule[b] = beat_granule_q;
    assign cmd_first[b] = first_q;
    assign cmd_last[b] = last_q;
    assign cmd_mask[b] = mask_q;
    assign cmd_key[b] = key_q;
    assign cmd_alert[b] = alert_q;
    assign cmd_data[b] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmd_valid[b] <= 1'b0;
      end else begin
        cmd_valid[b] <= issue & selected;
      end
    end
  end

endmodule
