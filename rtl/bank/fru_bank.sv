// Bank partition

module fru_bank
  import fru_pkg::*;
  import fru_bank_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out,

  // Commands from the steer stage
  input  logic                        cmd_valid,
  input  logic [1:0]                  cmd_kind,
  input  logic [SET_W-1:0]            cmd_set,
  input  logic                        cmd_generation,
  input  logic                        cmd_new,
  input  logic                        cmd_slow,
  input  logic [2:0]                  cmd_policy,
  input  logic [OFFSET_W-1:0]         cmd_frag_offset,
  input  logic [LENGTH_W-1:0]         cmd_frag_length,
  input  logic                        cmd_more,
  input  logic                        cmd_total_known,
  input  logic [11:0]                 cmd_total_length,
  input  logic [OFFSET_W-1:0]         cmd_beat_granule,
  input  logic                        cmd_first,
  input  logic                        cmd_last,
  input  logic [7:0]                  cmd_mask,
  input  logic [DATA_W-1:0]           cmd_data,
  input  logic [KEY_W-1:0]            cmd_key,
  input  logic [3:0]                  cmd_alert,
  output logic                        cmd_credit,

  // Beats to the merge
  output logic                        dgram_ready,
  input  logic                        dgram_grant,
  output logic                        dgram_valid,
  output logic [DATA_W-1:0]           dgram_data,
  output logic [KEY_W-1:0]            dgram_key,
  output logic [15:0]                 dgram_offset,
  output logic [6:0]                  dgram_bytes,
  output logic                        dgram_sop,
  output logic                        dgram_eop,
  output logic                        dgram_more,
  output logic                        dgram_slow,
  output logic                        dgram_evasion,

  // Verdicts and alerts
  output logic                        verdict_valid,
  output logic                        verdict_overlap,
  output logic                        verdict_keep_new,
  output logic                        verdict_alert_valid,
  output logic [63:0]                 verdict_alert_data,

  // Release reports
  output logic                        event_valid,
  output logic [SET_W-1:0]            event_set,
  input  logic                        event_credit,

  // Statistics
  output logic [8:0]                  stat_free_pages,
  output logic [3:0]                  stat_verdict_latency_max,
  output logic                        stat_overlap,
  output logic                        stat_stale,
  output logic                        stat_completed,
  output logic                        stat_slow
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset, registered once more before fan-out
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // Input registers
  logic                cmd_valid_q;
  logic [1:0]          cmd_kind_q;
  logic [SET_W-1:0]    cmd_set_q;
  logic                cmd_generation_q;
  logic                cmd_new_q;
  logic                cmd_slow_q;
  logic [2:0]          cmd_policy_q;
  logic [OFFSET_W-1:0] cmd_frag_offset_q;
  logic [LENGTH_W-1:0] cmd_frag_length_q;
  logic                cmd_more_q;
  logic                cmd_total_known_q;
  logic [11:0]         cmd_total_length_q;
  logic [OFFSET_W-1:0] cmd_beat_granule_q;
  logic                cmd_first_q;
  logic                cmd_last_q;
  logic [7:0]          cmd_mask_q;
  logic [DATA_W-1:0]   cmd_data_q;
  logic [KEY_W-1:0]    cmd_key_q;
  logic [3:0]          cmd_alert_q;
  logic                dgram_grant_q;
  logic                event_credit_q;

  always_ff @(posedge clk) begin
    cmd_valid_q <= cmd_valid;
    dgram_grant_q <= dgram_grant;
    event_credit_q <= event_credit;
  end

  // Command fields, clocked only with a command on the bus
  // The bus is shared by the four banks. A field read in a cycle without
  // cmd_valid_q reaches only registers whose valid bit stays low, so the gate
  // takes the valid pin itself.
  logic command_clock;

  fru_clock_gate u_command_gate (
    .clk(clk),
    .enable(cmd_valid || reset),
    .scan_en(scan_en),
    .gated_clk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    cmd_kind_q <= cmd_kind;
    cmd_set_q <= cmd_set;
    cmd_generation_q <= cmd_generation;
    cmd_new_q <= cmd_new;
    cmd_slow_q <= cmd_slow;
    cmd_policy_q <= cmd_policy;
    cmd_frag_offset_q <= cmd_frag_offset;
    cmd_frag_length_q <= cmd_frag_length;
    cmd_more_q <= cmd_more;
    cmd_total_known_q <= cmd_total_known;
    cmd_total_length_q <= cmd_total_length;
    cmd_beat_granule_q <= cmd_beat_granule;
    cmd_first_q <= cmd_first;
    cmd_last_q <= cmd_last;
    cmd_mask_q <= cmd_mask;
    cmd_data_q <= cmd_data;
    cmd_key_q <= cmd_key;
    cmd_alert_q <= cmd_alert;
  end

  // Check each gate on its own clock, once reset is known
  // A gated edge must come with its enable high. The group's $stable is not
  // checked instead, because inside a generate loop the simulator compares it
  // with another block's past value.
  assert property (@(posedge command_clock) disable iff (scan_en || $time == 0) !$isunknown(reset) |-> cmd_valid || reset);

  // Command queue
  // Entries are taken in any order: the coverage stage takes a command of a
  // cached row as it arrives and parks one that waits for its row, and the
  // pool stage takes the entries in the order that the coverage stage took
  // them. Three lists of entry numbers keep these orders.
  localparam int INDEX_W = $clog2(QUEUE_ENTRIES);

  typedef struct packed {
    logic [1:0]          kind;
    logic [SET_W-1:0]    set;
    logic                generation;
    logic                is_new;
    logic                slow;
    logic [2:0]          policy;
    logic [OFFSET_W-1:0] frag_offset;
    logic [LENGTH_W-1:0] frag_length;
    logic                more;
    logic                total_known;
    logic [11:0]         total_length;
    logic [OFFSET_W-1:0] beat_granule;
    logic                first;
    logic                last;
    logic [7:0]          mask;
    logic [3:0]          alert;
    logic [4:0]          stamp;
    logic [13:0]         last_granule;
    logic                continues;
    logic [2:0]          end_slot;
  } control_t;

  control_t          queue_control [QUEUE_ENTRIES];
  logic [KEY_W-1:0]  queue_key [QUEUE_ENTRIES];
  logic [DATA_W-1:0] queue_data [QUEUE_ENTRIES];
  side_t             queue_side [QUEUE_ENTRIES];

  logic [QUEUE_ENTRIES-1:0] entry_busy;
  logic [QUEUE_ENTRIES-1:0] entry_parked;
  logic [INDEX_W:0]         occupied;
  logic [4:0]               cycle;

  logic  cover_taken;
  logic  pool_taken;
  logic  select_miss;
  logic  main_park;
  side_t cover_side;

  // Next place in a list, which wraps at the queue size
  function automatic logic [INDEX_W-1:0] following(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(QUEUE_ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  // Lowest free entry for the arriving command
  logic [INDEX_W-1:0] write_index;

  always_comb begin
    write_index = '0;
    for (int e = QUEUE_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_busy[e]) begin
        write_index = INDEX_W'(e);
      end
    end
  end

  // The fragment's last granule and the slot of the beat's last granule are
  // formed as the command enters the queue, ahead of the stages that read them.
  // A passed beat leaves with more set unless its fragment ends at the known
  // total, whatever flag a conflicting last fragment brought.
  control_t         arriving;
  logic [16:0]      arriving_end_byte;
  logic [2:0]       arriving_rotation;
  logic [7:0]       arriving_in_range;
  logic [2:0]       arriving_last_order;

  always_comb begin
    arriving_end_byte = {1'b0, cmd_frag_offset_q, 3'b000} + 17'(cmd_frag_length_q);
    arriving_rotation = cmd_beat_granule_q[2:0];
    for (int s = 0; s < 8; s++) begin
      arriving_in_range[s] = cmd_mask_q[s] && cmd_beat_granule_q[12:8] == 5'd0
                             && (3'(s) >= arriving_rotation || cmd_beat_granule_q[7:3] != 5'd31);
    end
    arriving_last_order = 3'd0;
    for (int j = 0; j < 8; j++) begin
      if (arriving_in_range[3'(j) + arriving_rotation]) begin
        arriving_last_order = 3'(j);
      end
    end
    arriving = '{
      kind: cmd_kind_q,
      set: cmd_set_q,
      generation: cmd_generation_q,
      is_new: cmd_new_q,
      slow: cmd_slow_q,
      policy: cmd_policy_q,
      frag_offset: cmd_frag_offset_q,
      frag_length: cmd_frag_length_q,
      more: cmd_more_q || (cmd_total_known_q && arriving_end_byte != 17'(cmd_total_length_q) + 17'd1),
      total_known: cmd_total_known_q,
      total_length: cmd_total_length_q,
      beat_granule: cmd_beat_granule_q,
      first: cmd_first_q,
      last: cmd_last_q,
      mask: cmd_mask_q,
      alert: cmd_alert_q,
      stamp: cycle,
      last_granule: 14'((arriving_end_byte - 17'd1) >> 3),
      continues: 14'((arriving_end_byte - 17'd1) >> 3) > 14'(cmd_beat_granule_q) + 14'd7,
      end_slot: arriving_rotation + arriving_last_order
    };
  end

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_queue
    logic entry_clock;

    fru_clock_gate u_entry_gate (
      .clk(clk),
      .enable((cmd_valid_q && write_index == INDEX_W'(e)) || reset),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    control_t          control;
    logic [KEY_W-1:0]  key;
    logic [DATA_W-1:0] data;

    always_ff @(posedge entry_clock) begin
      control <= arriving;
      key <= cmd_key_q;
      data <= cmd_data_q;
    end

    assign queue_control[e] = control;
    assign queue_key[e] = key;
    assign queue_data[e] = data;
  end

  // Arrival order: commands not yet taken or parked by the coverage stage
  logic [INDEX_W-1:0] main_list [QUEUE_ENTRIES];
  logic [INDEX_W-1:0] main_read;
  logic [INDEX_W-1:0] main_write;
  logic [INDEX_W:0]   main_count;
  logic               main_pop;

  // Parked commands in the order they were parked
  logic [INDEX_W-1:0] miss_list [QUEUE_ENTRIES];
  logic [INDEX_W-1:0] miss_read;
  logic [INDEX_W-1:0] miss_write;
  logic [INDEX_W:0]   miss_count;
  logic               miss_pop;

  // Covered commands in the order of the coverage stage
  logic [INDEX_W-1:0] pool_list [QUEUE_ENTRIES];
  logic [INDEX_W-1:0] pool_read;
  logic [INDEX_W-1:0] pool_write;
  logic [INDEX_W:0]   pool_count;
  logic [INDEX_W:0]   pool_ready;

  // Place of the taken command in the pool order
  // A beat of the open passing fragment goes in front of the commands held
  // behind it (see the open fragment below), the others at the tail.
  logic [INDEX_W:0]         held_count;
  logic                     pool_inserts;
  logic [INDEX_W-1:0]       pool_place;
  logic [QUEUE_ENTRIES-1:0] pool_behind;

  always_comb begin
    pool_place = pool_write;
    for (int h = 1; h < QUEUE_ENTRIES; h++) begin
      if (pool_inserts && held_count == (INDEX_W + 1)'(h)) begin
        pool_place = INDEX_W'((int'(pool_write) + QUEUE_ENTRIES - h) % QUEUE_ENTRIES);
      end
    end
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      pool_behind[i] = 1'b0;
      for (int d = 1; d < QUEUE_ENTRIES; d++) begin
        if (d <= int'(held_count) && i == (int'(pool_place) + d) % QUEUE_ENTRIES) begin
          pool_behind[i] = 1'b1;
        end
      end
    end
  end

  // The pool stage starts no held command
  assign pool_ready = pool_count - held_count;

  // Entry numbers at the head of each list
  logic [INDEX_W-1:0] main_index;
  logic [INDEX_W-1:0] miss_index;
  logic [INDEX_W-1:0] cover_index;
  logic [INDEX_W-1:0] pool_index;

  assign main_pop = (main_park || cover_taken) && !select_miss;
  assign miss_pop = cover_taken && select_miss;
  assign cover_index = select_miss ? miss_index : main_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_busy <= '0;
      entry_parked <= '0;
      occupied <= '0;
      main_read <= '0;
      main_write <= '0;
      main_count <= '0;
      miss_read <= '0;
      miss_write <= '0;
      miss_count <= '0;
      pool_read <= '0;
      pool_write <= '0;
      pool_count <= '0;
      cycle <= 5'd0;
    end else begin
      cycle <= cycle + 5'd1;

      // Arrive
      if (cmd_valid_q) begin
        entry_busy[write_index] <= 1'b1;
        main_list[main_write] <= write_index;
        main_write <= following(main_write);
      end
      if (main_pop) begin
        main_read <= following(main_read);
      end
      main_count <= main_count + (INDEX_W + 1)'(cmd_valid_q) - (INDEX_W + 1)'(main_pop);

      // Park
      if (main_park) begin
        entry_parked[main_index] <= 1'b1;
        miss_list[miss_write] <= main_index;
        miss_write <= following(miss_write);
      end
      if (miss_pop) begin
        entry_parked[miss_index] <= 1'b0;
        miss_read <= following(miss_read);
      end
      miss_count <= miss_count + (INDEX_W + 1)'(main_park) - (INDEX_W + 1)'(miss_pop);

      // Cover
      // A beat of the open fragment goes in front of the held commands, which move up by one
      if (cover_taken) begin
        for (int i = 0; i < QUEUE_ENTRIES; i++) begin
          if (pool_inserts && pool_behind[i]) begin
            pool_list[i] <= pool_list[(i == 0) ? QUEUE_ENTRIES - 1 : i - 1];
          end
        end
        pool_list[pool_place] <= cover_index;
        pool_write <= following(pool_write);
      end
      if (pool_taken) begin
        entry_busy[pool_index] <= 1'b0;
        pool_read <= following(pool_read);
      end
      pool_count <= pool_count + (INDEX_W + 1)'(cover_taken) - (INDEX_W + 1)'(pool_taken);
      occupied <= occupied + (INDEX_W + 1)'(cmd_valid_q) - (INDEX_W + 1)'(pool_taken);
    end
  end

  // Coverage result of each entry, clocked when the stage takes that entry
  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_side
    logic  side_clock;
    side_t side;

    fru_clock_gate u_side_gate (
      .clk(clk),
      .enable((cover_taken && cover_index == INDEX_W'(e)) || reset),
      .scan_en(scan_en),
      .gated_clk(side_clock)
    );

    always_ff @(posedge side_clock) begin
      side <= cover_side;
    end

    assign queue_side[e] = side;

    assert property (@(posedge side_clock) disable iff (scan_en || $time == 0) !$isunknown(reset)
                     |-> (cover_taken && cover_index == INDEX_W'(e)) || reset);
  end

  // Register the head of the arrival list
  // The coverage stage then starts from flops. The next head is the second
  // entry when the head leaves, or the arriving command when the list empties.
  typedef struct packed {
    logic [1:0]          kind;
    logic [SET_W-1:0]    set;
    logic                generation;
    logic                is_new;
    logic                slow;
    logic [2:0]          policy;
    logic [OFFSET_W-1:0] frag_offset;
    logic                total_known;
    logic [11:0]         total_length;
    logic [OFFSET_W-1:0] beat_granule;
    logic                first;
    logic                last;
    logic [7:0]          mask;
    logic [3:0]          alert;
    logic [4:0]          stamp;
    logic [13:0]         last_granule;
    logic                continues;
  } cover_t;

  function automatic cover_t cover_fields(input control_t control);
    return '{
      kind: control.kind,
      set: control.set,
      generation: control.generation,
      is_new: control.is_new,
      slow: control.slow,
      policy: control.policy,
      frag_offset: control.frag_offset,
      total_known: control.total_known,
      total_length: control.total_length,
      beat_granule: control.beat_granule,
      first: control.first,
      last: control.last,
      mask: control.mask,
      alert: control.alert,
      stamp: control.stamp,
      last_granule: control.last_granule,
      continues: control.continues
    };
  endfunction

  // The second entry and the arriving command are chosen before the stage decides, so that
  // the take or park only selects between registered or early values at the end of the cycle.
  logic [INDEX_W:0]   main_left;
  logic [INDEX_W-1:0] main_second_index;
  cover_t             main_second;
  logic [31:0]        main_second_key;
  cover_t             main_entry;
  logic [31:0]        main_key;
  logic               main_valid;

  always_comb begin
    main_left = main_count - (INDEX_W + 1)'(main_pop);
    main_second_index = main_list[following(main_read)];
    main_second = cover_fields(queue_control[main_second_index]);
    main_second_key = queue_key[main_second_index][31:0];
    if (main_count < (INDEX_W + 1)'(2)) begin
      main_second_index = write_index;
      main_second = cover_fields(arriving);
      main_second_key = cmd_key_q[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
    end else begin
      main_valid <= main_left != '0 || cmd_valid_q;
    end
    if (main_pop || main_count == '0) begin
      main_index <= (main_count == '0) ? write_index : main_second_index;
      main_entry <= (main_count == '0) ? cover_fields(arriving) : main_second;
      main_key <= (main_count == '0) ? cmd_key_q[31:0] : main_second_key;
    end
  end

  // Register the head of the parked list, which the parking command joins when the list empties
  logic [INDEX_W:0]   miss_left;
  logic [INDEX_W-1:0] miss_second_index;
  cover_t             miss_second;
  logic [31:0]        miss_second_key;
  cover_t             miss_entry;
  logic [31:0]        miss_key;
  logic               miss_valid;

  always_comb begin
    miss_left = miss_count - (INDEX_W + 1)'(miss_pop);
    miss_second_index = miss_list[following(miss_read)];
    miss_second = cover_fields(queue_control[miss_second_index]);
    miss_second_key = queue_key[miss_second_index][31:0];
    if (miss_count < (INDEX_W + 1)'(2)) begin
      miss_second_index = main_index;
      miss_second = main_entry;
      miss_second_key = main_key;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= miss_left != '0 || main_park;
    end
    if (miss_pop || miss_count == '0) begin
      miss_index <= (miss_count == '0) ? main_index : miss_second_index;
      miss_entry <= (miss_count == '0) ? main_entry : miss_second;
      miss_key <= (miss_count == '0) ? main_key : miss_second_key;
    end
  end

  // Sets of the parked commands, which keep the order of their context
  logic [SET_W-1:0] parked_set [QUEUE_ENTRIES];

  always_comb begin
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      parked_set[e] = queue_control[e].set;
    end
  end

  // Command at the coverage stage
  cover_t      cover_entry;
  logic [31:0] cover_key;
  logic        cover_valid;

  // Slow fragment open in the pool order
  // Its beats must follow each other in the pool order with nothing between:
  // the pool stage holds the job engine's page reads while a passed fragment
  // is open, so a flush or a readout between its beats could wait for ever.
  // Whether a beat passes is known only at the end of the stage, and a
  // parked beat of the fragment takes the stage only when the arrival order
  // is empty, so commands of other contexts can be taken while the fragment
  // is open. They keep their verdict time, but they are held at the tail of
  // the pool order: each later beat of the open fragment is put in front of
  // them, and the pool stage starts none of them until the fragment's last
  // beat is in the pool order. The held commands may open a passing fragment
  // of their own, which is then the open one.
  logic             open_pass;
  logic [SET_W-1:0] open_set;
  logic             cover_foreign;
  logic             held_open;
  logic [SET_W-1:0] held_set;
  logic             cover_opens;
  logic             cover_closes;

  assign cover_foreign = open_pass && cover_entry.set != open_set;
  assign cover_opens = cover_side.op == OP_PASS && !cover_entry.last;
  assign cover_closes = !cover_foreign && !cover_opens;
  assign pool_inserts = !cover_foreign && held_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_pass <= 1'b0;
      held_count <= '0;
      held_open <= 1'b0;
    end else if (cover_taken) begin
      if (cover_foreign) begin
        held_count <= held_count + (INDEX_W + 1)'(1);
        held_open <= cover_opens;
      end else if (cover_closes && held_count != '0) begin
        held_count <= '0;
        open_pass <= held_open;
      end else begin
        open_pass <= cover_opens;
      end
    end
    if (cover_taken) begin
      if (cover_foreign) begin
        held_set <= cover_entry.set;
      end else if (cover_closes && held_count != '0) begin
        open_set <= held_set;
      end else begin
        open_set <= cover_entry.set;
      end
    end
  end

  // Register the stage's command itself
  // The stage's take and park decide late, so the next command is formed for
  // each of the three outcomes (wait, park, take) from the heads' next values,
  // and the outcome only selects one. The register then holds exactly the
  // head that select_miss chooses, without a multiplexer ahead of the stage.
  localparam int OUTCOMES = 3;

  logic             outcome_park [OUTCOMES];
  logic             outcome_take [OUTCOMES];
  logic [INDEX_W:0] outcome_main_left [OUTCOMES];
  logic [INDEX_W:0] outcome_miss_left [OUTCOMES];
  logic             outcome_main_pop [OUTCOMES];
  logic             outcome_miss_pop [OUTCOMES];
  logic             outcome_select [OUTCOMES];
  cover_t           outcome_main_entry [OUTCOMES];
  cover_t           outcome_miss_entry [OUTCOMES];
  cover_t           outcome_entry [OUTCOMES];
  logic             outcome_valid [OUTCOMES];
  cover_t           cover_entry_next;
  logic             cover_valid_next;
  logic             select_miss_next;

  always_comb begin
    for (int o = 0; o < OUTCOMES; o++) begin
      outcome_park[o] = o == 1;
      outcome_take[o] = o == 2;
      outcome_main_pop[o] = (outcome_park[o] || outcome_take[o]) && !select_miss;
      outcome_miss_pop[o] = outcome_take[o] && select_miss;
      outcome_main_left[o] = main_count - (INDEX_W + 1)'(outcome_main_pop[o]);
      outcome_miss_left[o] = miss_count - (INDEX_W + 1)'(outcome_miss_pop[o]);
      outcome_main_entry[o] = main_entry;
      if (outcome_main_pop[o] || main_count == '0) begin
        outcome_main_entry[o] = (main_count == '0) ? cover_fields(arriving) : main_second;
      end
      outcome_miss_entry[o] = miss_entry;
      if (outcome_miss_pop[o] || miss_count == '0) begin
        outcome_miss_entry[o] = (miss_count == '0) ? main_entry : miss_second;
      end

      // A parked command takes the stage only when the arrival order is empty
      // The beats of a passing fragment that are parked wait for it too, so
      // that the beats that were not parked keep their verdict latency; the
      // pool order puts those beats ahead of the commands taken meanwhile.
      outcome_select[o] = !reset && outcome_main_left[o] == '0 && !cmd_valid_q
                          && (outcome_miss_left[o] != '0 || outcome_park[o]);
      outcome_entry[o] = outcome_select[o] ? outcome_miss_entry[o] : outcome_main_entry[o];
      outcome_valid[o] = !reset && (outcome_select[o] ? (outcome_miss_left[o] != '0 || outcome_park[o])
                                                      : (outcome_main_left[o] != '0 || cmd_valid_q));
    end
    if (cover_taken) begin
      cover_entry_next = outcome_entry[2];
      cover_valid_next = outcome_valid[2];
      select_miss_next = outcome_select[2];
    end else if (main_park) begin
      cover_entry_next = outcome_entry[1];
      cover_valid_next = outcome_valid[1];
      select_miss_next = outcome_select[1];
    end else begin
      cover_entry_next = outcome_entry[0];
      cover_valid_next = outcome_valid[0];
      select_miss_next = outcome_select[0];
    end
  end

  // A parked command takes the stage only when the arrival order is empty, decided a cycle ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      select_miss <= 1'b0;
    end else begin
      select_miss <= select_miss_next;
    end
  end

  always_ff @(posedge clk) begin
    cover_entry <= cover_entry_next;
    cover_valid <= cover_valid_next;
  end

  assign cover_key = select_miss ? miss_key : main_key;

  // Register the command at the pool pointer
  // Its coverage result is taken from the queue one cycle after the coverage
  // stage wrote it, so the pool stage starts a beat two cycles after its
  // verdict. Data and key stay in the queue behind a registered one-hot select.
  logic [INDEX_W:0]       ready_after;
  logic [INDEX_W-1:0]     head_next_index;
  // Fields of the pool stage and the job it starts
  typedef struct packed {
    logic [1:0]          kind;
    logic [SET_W-1:0]    set;
    logic                generation;
    logic [2:0]          policy;
    logic [OFFSET_W-1:0] frag_offset;
    logic [LENGTH_W-1:0] frag_length;
    logic                more;
    logic                total_known;
    logic [11:0]         total_length;
    logic [OFFSET_W-1:0] beat_granule;
    logic                first;
    logic                last;
    logic [7:0]          mask;
    logic [2:0]          end_slot;
  } head_t;

  head_t                  head_entry;
  control_t               head_control;
  side_t                  head_side;
  logic                   head_valid;
  logic [QUEUE_ENTRIES-1:0] head_select;
  logic [KEY_W-1:0]       head_key;
  logic [DATA_W-1:0]      head_data;

  assign pool_index = pool_list[pool_read];
  assign head_next_index = pool_taken ? pool_list[following(pool_read)] : pool_list[pool_read];
  assign head_control = queue_control[head_next_index];
  assign ready_after = pool_ready - (INDEX_W + 1)'(pool_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_select <= '0;
    end else begin
      head_valid <= ready_after != '0;
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        head_select[e] <= head_next_index == INDEX_W'(e);
      end
    end
  end

  // Fields of the head, clocked only for a valid head
  // Every use of them in the pool stage and the job engine waits for head_valid.
  logic head_clock;

  fru_clock_gate u_head_gate (
    .clk(clk),
    .enable(ready_after != '0 || reset),
    .scan_en(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= '{
      kind: head_control.kind,
      set: head_control.set,
      generation: head_control.generation,
      policy: head_control.policy,
      frag_offset: head_control.frag_offset,
      frag_length: head_control.frag_length,
      more: head_control.more,
      total_known: head_control.total_known,
      total_length: head_control.total_length,
      beat_granule: head_control.beat_granule,
      first: head_control.first,
      last: head_control.last,
      mask: head_control.mask,
      end_slot: head_control.end_slot
    };
    head_side <= queue_side[head_next_index];
  end

  assert property (@(posedge head_clock) disable iff (scan_en || $time == 0) !$isunknown(reset) |-> ready_after != '0 || reset);

  always_comb begin
    head_key = '0;
    head_data = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      if (head_select[e]) begin
        head_key = head_key | queue_key[e];
        head_data = head_data | queue_data[e];
      end
    end
  end

  // Return a credit while the queue has a place that no credit holds
  // A place that the pool stage frees in this cycle counts at once. Its entry
  // is free long before a command sent against the credit can arrive, and
  // without it a far bank, whose commands hold their credit a cycle longer in
  // the relay, would take only 8 commands in 9 cycles. Both sums come from
  // registers, so the late take only selects between them.
  logic [INDEX_W:0] promised;
  logic [INDEX_W:0] held;
  logic             fits;
  logic             fits_freed;
  logic             credit_send;

  assign held = occupied + promised;
  assign fits = held < (INDEX_W + 1)'(QUEUE_ENTRIES);
  assign fits_freed = held <= (INDEX_W + 1)'(QUEUE_ENTRIES);
  assign credit_send = (pool_taken ? fits_freed : fits) && promised < (INDEX_W + 1)'(CREDITS);

  always_ff @(posedge clk) begin
    if (reset) begin
      promised <= '0;
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= credit_send;
      promised <= promised + (INDEX_W + 1)'(credit_send) - (INDEX_W + 1)'(cmd_valid_q);
    end
  end
  // Coverage stage
  logic         verdict_fire;
  logic         verdict_overlap_next;
  logic         verdict_keep_new_next;
  logic         verdict_cached;
  logic [2:0]   alert_room;
  logic         alert_command_valid;
  logic [3:0]   alert_command_type;
  logic         alert_no_room_valid;
  logic [7:0]   ready_page0;
  logic [7:0]   ready_page1;
  logic [2:0]   ready_count;
  logic [8:0]   free_count;
  logic [1:0]   take_count;
  logic [SLOT_W-1:0]   job_slot;
  logic [255:0] job_coverage;
  logic [255:0] job_pages;
  logic         job_end;
  logic         job_end_release;
  logic [5:0]   job_end_set;
  logic         evasion_valid;
  logic [5:0]   evasion_set;
  logic [5:0]   query_set;
  logic         query_evasion;
  logic [5:0]   job_query_set;
  logic         job_query_evasion;
  logic         overlap_pulse;
  logic         stale_pulse;

  logic         row_ram_ce;
  logic         row_ram_we;
  logic [5:0]   row_ram_addr;
  logic [255:0] coverage_wdata;
  logic [255:0] pages_wdata;
  logic [255:0] coverage_rdata;
  logic [255:0] pages_rdata;

  // Job engine signals
  logic        job_start;
  logic [1:0]  job_start_kind;
  logic        job_start_release;
  logic        job_start_cached;
  logic        job_idle;
  logic        job_accept;
  logic        job_sends_egress;
  logic        job_holds_pages;
  logic        job_loading;
  logic        job_ram_request;
  logic        job_ram_grant;
  logic [5:0]  job_set;
  logic [95:0] job_key;
  logic        job_compare_active;
  logic        job_push_request;
  logic        job_push_done;
  logic        job_read_request;
  logic [7:0]  job_read_page;
  logic        job_read_grant;
  logic [15:0] job_beat_offset;
  logic [6:0]  job_beat_bytes;
  logic        job_beat_sop;
  logic        job_beat_eop;
  logic        job_beat_more;
  logic        job_beat_slow;
  logic [2:0]  job_beat_rotation;
  logic        job_force_valid;
  logic [7:0]  job_force_page;
  logic        job_force_busy;
  logic        job_drop_valid;
  logic [7:0]  job_drop_page;
  logic        event_request;
  logic        event_grant;
  logic        completed_pulse;

  fru_bank_rows u_rows (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .entry_valid(cover_valid),
    .entry_kind(cover_entry.kind),
    .entry_set(cover_entry.set),
    .entry_generation(cover_entry.generation),
    .entry_new(cover_entry.is_new && cover_entry.first),
    .entry_slow(cover_entry.slow),
    .entry_policy(cover_entry.policy),
    .entry_frag_offset(cover_entry.frag_offset),
    .entry_last_granule(cover_entry.last_granule),
    .entry_continues(cover_entry.continues),
    .entry_total_known(cover_entry.total_known),
    .entry_total_last(cover_entry.total_length[11:3]),
    .entry_beat_granule(cover_entry.beat_granule),
    .entry_first(cover_entry.first),
    .entry_last(cover_entry.last),
    .entry_mask(cover_entry.mask),
    .entry_alert(cover_entry.alert),
    .entry_taken(cover_taken),
    .entry_side(cover_side),
    .entry_parked(select_miss),
    .main_valid(main_valid),
    .main_set(main_entry.set),
    .main_park(main_park),
    .miss_valid(miss_valid),
    .miss_kind(miss_entry.kind),
    .miss_set(miss_entry.set),
    .miss_generation(miss_entry.generation),
    .miss_new(miss_entry.is_new && miss_entry.first),
    .miss_slow(miss_entry.slow),
    .parked_valid(entry_parked),
    .parked_set(parked_set),
    .verdict_fire(verdict_fire),
    .verdict_overlap(verdict_overlap_next),
    .verdict_keep_new(verdict_keep_new_next),
    .verdict_cached(verdict_cached),
    .alert_room(alert_room),
    .alert_command_valid(alert_command_valid),
    .alert_command_type(alert_command_type),
    .alert_no_room_valid(alert_no_room_valid),
    .ready_page0(ready_page0),
    .ready_page1(ready_page1),
    .ready_count(ready_count),
    .free_count(free_count),
    .take_count(take_count),
    .job_ram_request(job_ram_request),
    .job_ram_set(job_set),
    .job_ram_grant(job_ram_grant),
    .job_end(job_end),
    .job_end_release(job_end_release),
    .job_end_set(job_end_set),
    .evasion_valid(evasion_valid),
    .evasion_set(evasion_set),
    .query_set0(query_set),
    .query_evasion0(query_evasion),
    .query_set1(job_query_set),
    .query_evasion1(job_query_evasion),
    .stat_overlap(overlap_pulse),
    .stat_stale(stale_pulse),
    .ram_ce(row_ram_ce),
    .ram_we(row_ram_we),
    .ram_addr(row_ram_addr),
    .ram_coverage_wdata(coverage_wdata),
    .ram_pages_wdata(pages_wdata),
    .ram_coverage_rdata(coverage_rdata),
    .ram_pages_rdata(pages_rdata)
  );

  fru_sram_64x256 u_coverage_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(row_ram_ce),
    .we(row_ram_we),
    .addr(row_ram_addr),
    .wdata(coverage_wdata),
    .rdata(coverage_rdata)
  );

  fru_sram_64x256 u_page_table_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(row_ram_ce),
    .we(row_ram_we),
    .addr(row_ram_addr),
    .wdata(pages_wdata),
    .rdata(pages_rdata)
  );

  // Free pages
  logic       free_valid;
  logic [7:0] free_page;

  fru_bank_free_pages u_free_pages (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ready_page0(ready_page0),
    .ready_page1(ready_page1),
    .ready_count(ready_count),
    .take_count(take_count),
    .free_valid(free_valid),
    .free_page(free_page),
    .free_count(free_count)
  );

  // Job engine
  fru_bank_job u_job (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start_valid(job_start),
    .start_job(job_start_kind),
    .start_release(job_start_release),
    .start_set(head_entry.set),
    .start_slot(head_side.slot),
    .start_key(head_key),
    .start_total_known(head_entry.total_known && !head_side.whole),
    .start_total_length(head_entry.total_length),
    .idle(job_idle),
    .accept(job_accept),
    .sends_egress(job_sends_egress),
    .holds_pages(job_holds_pages),
    .loading(job_loading),
    .job_set(job_set),
    .job_slot(job_slot),
    .job_key(job_key),
    .compare_active(job_compare_active),
    .start_cached(job_start_cached),
    .coverage(job_coverage),
    .pages(job_pages),
    .ram_request(job_ram_request),
    .ram_grant(job_ram_grant),
    .ram_coverage(coverage_rdata),
    .ram_pages(pages_rdata),
    .push_request(job_push_request),
    .push_done(job_push_done),
    .read_request(job_read_request),
    .read_page(job_read_page),
    .read_grant(job_read_grant),
    .beat_offset(job_beat_offset),
    .beat_bytes(job_beat_bytes),
    .beat_sop(job_beat_sop),
    .beat_eop(job_beat_eop),
    .beat_more(job_beat_more),
    .beat_slow(job_beat_slow),
    .beat_rotation(job_beat_rotation),
    .force_valid(job_force_valid),
    .force_page(job_force_page),
    .force_busy(job_force_busy),
    .drop_valid(job_drop_valid),
    .drop_page(job_drop_page),
    .free_valid(free_valid),
    .free_page(free_page),
    .event_request(event_request),
    .event_grant(event_grant),
    .end_valid(job_end),
    .end_release(job_end_release),
    .end_set(job_end_set),
    .completed(completed_pulse)
  );

  // Pool stage
  logic [61:0] evasion_record;
  logic         alert_evasion_waiting;
  logic         pool_alert_room;
  logic [3:0]   pool_ce;
  logic [3:0]   pool_we;
  logic [31:0]  pool_addr;
  logic [511:0] pool_wdata;
  logic [511:0] pool_rdata;
  logic         pass_slow_pulse;

  fru_bank_pool u_pool (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_kind(head_entry.kind),
    .head_set(head_entry.set),
    .head_generation(head_entry.generation),
    .head_policy(head_entry.policy),
    .head_frag_offset(head_entry.frag_offset),
    .head_frag_length(head_entry.frag_length),
    .head_more(head_entry.more),
    .head_total_known(head_entry.total_known),
    .head_total_length(head_entry.total_length),
    .head_beat_granule(head_entry.beat_granule),
    .head_last(head_entry.last),
    .head_mask(head_entry.mask),
    .head_end_slot(head_entry.end_slot),
    .head_key(head_key),
    .head_data(head_data),
    .head_side(head_side),
    .head_taken(pool_taken),
    .job_start(job_start),
    .job_start_kind(job_start_kind),
    .job_start_release(job_start_release),
    .job_start_cached(job_start_cached),
    .job_idle(job_idle),
    .job_accept(job_accept),
    .job_sends_egress(job_sends_egress),
    .job_holds_pages(job_holds_pages),
    .job_loading(job_loading),
    .job_set(job_set),
    .job_slot(job_slot),
    .job_key(job_key),
    .job_coverage(job_coverage),
    .job_pages(job_pages),
    .job_compare_active(job_compare_active),
    .job_push_request(job_push_request),
    .job_push_done(job_push_done),
    .job_read_request(job_read_request),
    .job_read_page(job_read_page),
    .job_read_grant(job_read_grant),
    .job_beat_offset(job_beat_offset),
    .job_beat_bytes(job_beat_bytes),
    .job_beat_sop(job_beat_sop),
    .job_beat_eop(job_beat_eop),
    .job_beat_more(job_beat_more),
    .job_beat_slow(job_beat_slow),
    .job_beat_rotation(job_beat_rotation),
    .job_force_valid(job_force_valid),
    .job_force_page(job_force_page),
    .job_force_busy(job_force_busy),
    .job_drop_valid(job_drop_valid),
    .job_drop_page(job_drop_page),
    .evasion_valid(evasion_valid),
    .evasion_set(evasion_set),
    .query_set(query_set),
    .query_evasion(query_evasion),
    .job_query_set(job_query_set),
    .job_query_evasion(job_query_evasion),
    .alert_room(pool_alert_room),
    .alert_evasion_waiting(alert_evasion_waiting),
    .alert_evasion_record(evasion_record),
    .pool_ce(pool_ce),
    .pool_we(pool_we),
    .pool_addr(pool_addr),
    .pool_wdata(pool_wdata),
    .pool_rdata(pool_rdata),
    .dgram_grant(dgram_grant_q),
    .dgram_ready(dgram_ready),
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
    .stat_slow(pass_slow_pulse)
  );

  fru_sram_256x128 u_pool_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(pool_ce[0]),
    .we(pool_we[0]),
    .addr(pool_addr[7:0]),
    .wdata(pool_wdata[127:0]),
    .rdata(pool_rdata[127:0])
  );

  fru_sram_256x128 u_pool_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(pool_ce[1]),
    .we(pool_we[1]),
    .addr(pool_addr[15:8]),
    .wdata(pool_wdata[255:128]),
    .rdata(pool_rdata[255:128])
  );

  fru_sram_256x128 u_pool_ram2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(pool_ce[2]),
    .we(pool_we[2]),
    .addr(pool_addr[23:16]),
    .wdata(pool_wdata[383:256]),
    .rdata(pool_rdata[383:256])
  );

  fru_sram_256x128 u_pool_ram3 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(pool_ce[3]),
    .we(pool_we[3]),
    .addr(pool_addr[31:24]),
    .wdata(pool_wdata[511:384]),
    .rdata(pool_rdata[511:384])
  );

  // Alerts: coverage stage first, then the pool stage's byte differences
  logic [61:0] command_record;
  logic [61:0] no_room_record;

  assign command_record = {alert_command_type, cover_entry.set, cover_entry.generation, cover_entry.policy,
                           cover_entry.frag_offset, 3'b000, cover_key};
  assign no_room_record = {ALERT_NO_ROOM, cover_entry.set, cover_entry.generation, cover_entry.policy,
                           cover_entry.frag_offset, 3'b000, cover_key};

  fru_bank_alerts u_alerts (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cover_take(cover_taken),
    .command_valid(alert_command_valid),
    .command_record(command_record),
    .no_room_valid(alert_no_room_valid),
    .no_room_record(no_room_record),
    .evasion_waiting(alert_evasion_waiting),
    .evasion_record(evasion_record),
    .evasion_room(pool_alert_room),
    .room(alert_room),
    .alert_valid(verdict_alert_valid),
    .alert_data(verdict_alert_data)
  );

  // Verdict registers and latency from the input register
  logic [4:0] latency;
  logic [4:0] verdict_latency;
  logic       verdict_cached_q;

  assign latency = cycle - cover_entry.stamp + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
      verdict_overlap <= 1'b0;
      verdict_keep_new <= 1'b0;
      verdict_latency <= 5'd0;
      verdict_cached_q <= 1'b0;
      stat_verdict_latency_max <= 4'd0;
    end else begin
      verdict_valid <= verdict_fire;
      verdict_overlap <= verdict_fire && verdict_overlap_next;
      verdict_keep_new <= verdict_fire && verdict_keep_new_next;
      verdict_latency <= latency;
      verdict_cached_q <= verdict_cached;
      if (verdict_valid && verdict_cached_q && {1'b0, stat_verdict_latency_max} < verdict_latency) begin
        stat_verdict_latency_max <= (verdict_latency > 5'd15) ? 4'd15 : verdict_latency[3:0];
      end
    end
  end

  // A beat of a cached context leaves its verdict within the limit
`ifndef SYNTHESIS
  // Arm the checks once reset has been held for 4 cycles
  // From a random start the reset registers can hold a short low run of their
  // own before the real reset arrives. A core reset lasts at least 4 cycles at
  // the pin, and so at every register it reaches.
  bit [2:0] reset_cycles = '0;
  bit       verdict_check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 3'd4)
        reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles == 3'd3)
        verdict_check_armed <= 1'b1;
    end else begin
      reset_cycles <= '0;
    end
  end

  property verdict_in_time;
    @(posedge clk) disable iff (reset || !verdict_check_armed) (verdict_valid && verdict_cached_q) |-> verdict_latency <= 5'(VERDICT_LIMIT);
  endproperty

  assert property (verdict_in_time);

  // The stage's own register holds the head that select_miss chooses
  // The entries' data fields have no reset, so the four-state run compares
  // them with case equality: an unknown field must be copied as unknown.
  property cover_register_follows;
    @(posedge clk) disable iff (reset || !verdict_check_armed)
      cover_valid === (select_miss ? miss_valid : main_valid)
      && cover_entry === (select_miss ? miss_entry : main_entry);
  endproperty

  assert property (cover_register_follows);

  // Nothing of another context comes between the beats of a passing fragment in the pool order
  bit               pool_pass_open = 1'b0;
  logic [SET_W-1:0] pool_pass_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_pass_open <= 1'b0;
    end else if (pool_taken) begin
      pool_pass_open <= head_side.op == OP_PASS && !head_entry.last;
      pool_pass_set <= head_entry.set;
    end
  end

  property pass_beats_together;
    @(posedge clk) disable iff (reset || !verdict_check_armed) (pool_pass_open && pool_taken) |-> head_entry.set == pool_pass_set;
  endproperty

  assert property (pass_beats_together);

  // The held commands never fill the queue, which would keep the open fragment's next beat out
  property held_below_queue;
    @(posedge clk) disable iff (reset || !verdict_check_armed) held_count < (INDEX_W + 1)'(QUEUE_ENTRIES);
  endproperty

  assert property (held_below_queue);
`endif

  // Release reports, sent against credits
  logic [2:0] event_credits;

  assign event_grant = event_request && event_credits != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_credits <= 3'd0;
      event_valid <= 1'b0;
      event_set <= '0;
    end else begin
      event_credits <= event_credits + 3'(event_credit_q) - 3'(event_grant);
      event_valid <= event_grant;
      if (event_grant) begin
        event_set <= job_set;
      end
    end
  end

  // Statistics
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_free_pages <= 9'd256;
      stat_overlap <= 1'b0;
      stat_stale <= 1'b0;
      stat_completed <= 1'b0;
      stat_slow <= 1'b0;
    end else begin
      stat_free_pages <= free_count;
      stat_overlap <= overlap_pulse;
      stat_stale <= stale_pulse;
      stat_completed <= completed_pulse;
      stat_slow <= pass_slow_pulse;
    end
  end

endmodule
