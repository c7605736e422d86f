// Ring node testbench

module ring_node_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ring_node_model_pkg::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam int NODES = 2;
  localparam logic [7:0] NODE_IDS [NODES] = '{8'h00, 8'hC3};
  localparam logic [7:0] OTHER_ID = 8'h5A;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_TIMEOUT = 16'h0002;
  localparam logic [15:0] REG_TICK_SHIFT = 16'h0003;
  localparam logic [15:0] REG_ROOM_LOW = 16'h0004;
  localparam logic [15:0] REG_ALERT_MASK = 16'h0005;
  localparam logic [15:0] REG_POLICY_ADDR = 16'h0010;
  localparam logic [15:0] REG_POLICY_DATA0 = 16'h0011;
  localparam logic [15:0] REG_POLICY_CMD = 16'h0015;
  localparam logic [15:0] REG_COUNTERS = 16'h0020;
  localparam logic [15:0] REG_VERDICT_LATENCY_MAX = 16'h0040;
  localparam logic [15:0] REG_BANK_FREE0 = 16'h0041;

  localparam logic [3:0] RING_WRITE = 4'd1;
  localparam logic [3:0] RING_READ = 4'd2;
  localparam logic [3:0] RING_WRITE_REPLY = 4'd9;
  localparam logic [3:0] RING_READ_REPLY = 4'd10;

  // Roles of planned words
  localparam int ROLE_GAP = 0;
  localparam int ROLE_HEADER = 1;
  localparam int ROLE_ADDRESS = 2;
  localparam int ROLE_DATA = 3;

  // Ring side
  logic ring_clk;
  logic rst_n;
  logic core_in_reset;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid [NODES];
  logic [15:0] ring_out_data [NODES];

  // Core side of each node
  logic cfg_seq [NODES];
  logic [53:0] cfg_snapshot [NODES];
  logic cfg_ack [NODES];
  logic have_config [NODES];
  logic policy_seq [NODES];
  logic [1:0] policy_op [NODES];
  logic [8:0] policy_addr [NODES];
  logic [63:0] policy_wdata [NODES];
  logic policy_ack [NODES];
  logic [63:0] policy_rdata [NODES];
  logic count_seq [NODES];
  logic [4:0] count_index [NODES];
  logic [31:0] count_value [NODES];
  logic count_ack [NODES];

  // Both nodes see the same ring words
  for (genvar n = 0; n < NODES; n++) begin : node
    hvar_fru_ring_node #(.NODE_ID(NODE_IDS[n])) dut (
      .ring_clk(ring_clk),
      .rst_n(rst_n),
      .core_in_reset(core_in_reset),
      .ring_in_valid(ring_in_valid),
      .ring_in_data(ring_in_data),
      .ring_out_valid(ring_out_valid[n]),
      .ring_out_data(ring_out_data[n]),
      .cfg_seq(cfg_seq[n]),
      .cfg_snapshot(cfg_snapshot[n]),
      .cfg_ack(cfg_ack[n]),
      .have_config(have_config[n]),
      .policy_seq(policy_seq[n]),
      .policy_op(policy_op[n]),
      .policy_addr(policy_addr[n]),
      .policy_wdata(policy_wdata[n]),
      .policy_ack(policy_ack[n]),
      .policy_rdata(policy_rdata[n]),
      .count_seq(count_seq[n]),
      .count_index(count_index[n]),
      .count_value(count_value[n]),
      .count_ack(count_ack[n])
    );
  end

  // Random numbers of their own, so that a seed gives the same run on any
  // simulator
  class bench_random;
    longint unsigned state;

    function new(input int seed);
      state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
      repeat (4)
        void'(next());
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int range(input int low, input int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [15:0] word();
      return 16'(next());
    endfunction
  endclass

  // One planned ring cycle
  typedef struct {
    bit valid;
    logic [15:0] word;
    bit reset;
    int role;
    int node;
    bit check;
    logic [15:0] expected;
  } slot_t;

  bench_random random;
  ring_node_model model [NODES];
  slot_t plan[$];
  slot_t slots[$];
  slot_t current;
  slot_t history [3];

  int errors;
  int error_prints;
  longint cycle;
  longint watchdog_cycles;
  bit running;
  int seed;
  int random_cycles;
  longint trace_from;
  longint trace_to;
  string phase;

  // Core-side responders
  int cfg_wait [NODES];
  bit cfg_hold [NODES];
  int policy_wait [NODES];
  bit policy_hold [NODES];
  bit policy_seen [NODES];
  logic [63:0] policy_table [NODES][int];
  int count_wait [NODES];
  bit count_random;
  bit have_config_random;
  int directed_count_index [NODES][$];
  logic [31:0] directed_count_value [NODES][$];
  bit last_cfg_seq [NODES];
  bit last_count_ack [NODES];
  int count_outstanding [NODES];

  // Random resets
  bit reset_random;
  int reset_left;
  int resets_by_length [9];
  int resets_by_first_role [4][2];
  bit in_reset;
  int reset_run;
  slot_t last_reset_slot;

  // Generator state
  longint policy_quiet_until [NODES];
  int last_low_counter [NODES];
  int words_checked;
  int literal_checks;

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------
  function automatic void fail(input string message);
    errors++;
    if (error_prints < 40) begin
      $display("ERROR [%0d] %s", cycle, message);
      error_prints++;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic string node_name(input int n);
    return $sformatf("node %02h", NODE_IDS[n]);
  endfunction

  // ------------------------------------------------------------------
  // Planned words
  // ------------------------------------------------------------------
  function automatic void plan_word(input bit valid, input logic [15:0] word, input int role, input int n = -1);
    plan.push_back('{valid, word, 1'b0, role, n, 1'b0, 16'h0000});
  endfunction

  // Ring cycles without a valid word, whose data lines carry a request
  // header for one of the nodes all the same
  function automatic void plan_gap(input int cycles = 1);
    repeat (cycles)
      plan_word(0, {random.chance(50) ? RING_WRITE : RING_READ, 4'h0, NODE_IDS[random.range(0, NODES - 1)]}, ROLE_GAP);
  endfunction

  // A frame of up to three words, fewer for a cut frame
  function automatic void plan_frame(input logic [3:0] opcode, input logic [7:0] id, input logic [15:0] address,
                                     input logic [15:0] data, input int words = 3, input int n = -1);
    plan_word(1, {opcode, 4'h0, id}, ROLE_HEADER, n);
    if (words > 1)
      plan_word(1, address, ROLE_ADDRESS, n);
    if (words > 2)
      plan_word(1, data, ROLE_DATA, n);
  endfunction

  // A whole read whose data word must leave as the given value
  function automatic void plan_expect(input int n, input logic [15:0] address, input logic [15:0] value);
    plan_frame(RING_READ, NODE_IDS[n], address, header_like(), 3, n);
    plan[$].check = 1;
    plan[$].expected = value;
  endfunction

  // A data word that looks like a request for one of the nodes
  function automatic logic [15:0] header_like();
    return {random.chance(50) ? RING_WRITE : RING_READ, 4'h0, NODE_IDS[random.range(0, NODES - 1)]};
  endfunction

  // Hold the ring reset over count planned slots from first, the last of
  // which carries a word or a gap
  function automatic void plan_reset(input int first, input int count, input bit last_word);
    for (int k = first; k < first + count; k++)
      plan[k].reset = 1;
    plan[first + count - 1].valid = last_word;
    if (!last_word)
      plan[first + count - 1].role = ROLE_GAP;
  endfunction

  // Send the plan and wait until its last word has left
  task automatic play();
    foreach (plan[k])
      slots.push_back(plan[k]);
    plan.delete();
    while (slots.size() != 0)
      @(posedge ring_clk);
    repeat (4)
      @(posedge ring_clk);
  endtask

  task automatic idle(input int cycles);
    plan_gap(cycles);
    play();
  endtask

  // Read back every register of both nodes that the model knows
  function automatic void plan_read_back();
    logic [15:0] addresses[$];

    addresses = '{REG_ID, REG_CONTROL, REG_TIMEOUT, REG_TICK_SHIFT, REG_ROOM_LOW, REG_ALERT_MASK, REG_POLICY_ADDR,
                  16'h0011, 16'h0012, 16'h0013, 16'h0014, REG_POLICY_CMD, REG_VERDICT_LATENCY_MAX, REG_BANK_FREE0,
                  16'h0042, 16'h0043, 16'h0044, 16'h0006, 16'h003C};
    for (int n = 0; n < NODES; n++) begin
      foreach (addresses[i])
        plan_frame(RING_READ, NODE_IDS[n], addresses[i], header_like(), 3, n);
      for (int c = 0; c < COUNTERS; c += 3) begin
        plan_frame(RING_READ, NODE_IDS[n], REG_COUNTERS + 16'(2 * c), header_like(), 3, n);
        plan_frame(RING_READ, NODE_IDS[n], REG_COUNTERS + 16'(2 * c + 1), header_like(), 3, n);
      end
    end
    plan_gap(2);
  endfunction

  // ------------------------------------------------------------------
  // Check each node against its model after every rising edge
  // ------------------------------------------------------------------
  function automatic void observe();
    core_side_t core;
    node_word_t expected;
    bit power_up;

    power_up = !rst_n && core_in_reset;
    history[2] = history[1];
    history[1] = history[0];
    history[0] = current;

    for (int n = 0; n < NODES; n++) begin
      core.core_in_reset = core_in_reset;
      core.cfg_ack = cfg_ack[n];
      core.cfg_launched = !power_up && model[n].started && (cfg_seq[n] !== last_cfg_seq[n]);
      core.cfg_snapshot = cfg_snapshot[n];
      core.policy_ack = policy_ack[n];
      core.policy_rdata = policy_rdata[n];
      core.policy_seq = policy_seq[n];
      core.count_taken = model[n].started && (count_ack[n] !== last_count_ack[n]);
      core.count_index = int'(count_index[n]);
      core.count_value = count_value[n];
      if (core.count_taken && !power_up && count_seq[n] === last_count_ack[n])
        fail($sformatf("%s: count_ack toggles with no refresh outstanding", node_name(n)));
      if (core.cfg_launched && model[n].cfg_seq != model[n].cfg_ack)
        fail($sformatf("%s: configuration copy launched while one is in flight", node_name(n)));
      last_cfg_seq[n] = cfg_seq[n];
      last_count_ack[n] = count_ack[n];

      model[n].step(rst_n, ring_in_valid, ring_in_data, core);
      if (cycle >= trace_from && cycle <= trace_to)
        note($sformatf("%s: in %b %b %h, out %b %h, model %b %h position %0d hunting %b, policy %b %b ack %b, cfg %b %b ack %b wanted %b",
                       node_name(n), rst_n, ring_in_valid, ring_in_data, ring_out_valid[n], ring_out_data[n],
                       model[n].stage[2].valid, model[n].stage[2].word, model[n].position, model[n].hunting,
                       policy_seq[n], model[n].policy_seq, policy_ack[n], cfg_seq[n], model[n].cfg_seq, cfg_ack[n],
                       model[n].copy_wanted));
      while (model[n].complaints.size() != 0)
        fail($sformatf("%s: %s", node_name(n), model[n].complaints.pop_front()));
      if (!model[n].started)
        continue;

      // Check every word that leaves, and only those
      expected = model[n].stage[2];
      if (ring_out_valid[n] !== expected.valid) begin
        fail($sformatf("%s: ring_out_valid %b, expected %b (%s)", node_name(n), ring_out_valid[n], expected.valid,
                       phase));
      end else if (expected.valid) begin
        words_checked++;
        if ($isunknown(ring_out_data[n] & expected.mask) || ((ring_out_data[n] ^ expected.word) & expected.mask) != 0)
          fail($sformatf("%s: word leaves as %h, expected %h (mask %h, %s)", node_name(n), ring_out_data[n],
                         expected.word, expected.mask, phase));
        if (history[2].check && history[2].node == n) begin
          literal_checks++;
          if (ring_out_data[n] !== history[2].expected)
            fail($sformatf("%s: read answered %h, expected %h (%s)", node_name(n), ring_out_data[n],
                           history[2].expected, phase));
        end
      end

      // Check the policy handshake
      if (policy_seq[n] !== model[n].policy_seq)
        fail($sformatf("%s: policy_seq %b, expected %b (%s)", node_name(n), policy_seq[n], model[n].policy_seq, phase));
      if (model[n].policy_command_now
          && {policy_op[n], policy_addr[n], policy_wdata[n]}
             !== {model[n].policy_op, model[n].policy_address, model[n].policy_data})
        fail($sformatf("%s: policy command %0d %h %h, expected %0d %h %h", node_name(n), policy_op[n], policy_addr[n],
                       policy_wdata[n], model[n].policy_op, model[n].policy_address, model[n].policy_data));
      if (model[n].policy_command_maybe)
        note($sformatf("%s: policy command %0d %h leaves at the first edge of a ring reset", node_name(n), policy_op[n],
                       policy_addr[n]));
      if (model[n].policy_command_maybe && (policy_op[n] == 2'd1 || policy_op[n] == 2'd2)
          && {policy_op[n], policy_addr[n], policy_wdata[n]} !== model[n].policy_command_meant)
        fail($sformatf("%s: policy command %0d %h %h leaves in a ring reset, expected %h or no command", node_name(n),
                       policy_op[n], policy_addr[n], policy_wdata[n], model[n].policy_command_meant));
    end
  endfunction

  // ------------------------------------------------------------------
  // Core side: configuration, policy and counter handshakes
  // ------------------------------------------------------------------
  function automatic void respond();
    for (int n = 0; n < NODES; n++) begin
      // Acknowledge a configuration copy
      if (cfg_seq[n] !== cfg_ack[n] && !cfg_hold[n]) begin
        if (cfg_wait[n] < 0)
          cfg_wait[n] = random.range(0, 8);
        if (cfg_wait[n] == 0) begin
          cfg_ack[n] = cfg_seq[n];
          have_config[n] = 1'b1;
          cfg_wait[n] = -1;
        end else begin
          cfg_wait[n]--;
        end
      end

      // Take a policy command at once, acknowledge it later
      if (policy_seq[n] !== policy_ack[n]) begin
        if (!policy_seen[n]) begin
          policy_seen[n] = 1;
          if (policy_op[n] == 2'd1)
            policy_table[n][int'(policy_addr[n])] = policy_wdata[n];
          else if (policy_op[n] == 2'd2)
            policy_rdata[n] = policy_table[n].exists(int'(policy_addr[n])) ? policy_table[n][int'(policy_addr[n])]
                                                                          : {4{7'd0, policy_addr[n]}};
          policy_wait[n] = random.range(1, 12);
        end
        if (!policy_hold[n]) begin
          if (policy_wait[n] == 0) begin
            policy_ack[n] = policy_seq[n];
            policy_seen[n] = 0;
          end else begin
            policy_wait[n]--;
          end
        end
      end

      // Refresh a shadow
      if (count_seq[n] !== count_ack[n]) begin
        count_outstanding[n]++;
        if (count_outstanding[n] > 8)
          fail($sformatf("%s: counter refresh not acknowledged in %0d ring cycles", node_name(n), count_outstanding[n]));
      end else begin
        count_outstanding[n] = 0;
        if (count_wait[n] > 0) begin
          count_wait[n]--;
        end else if (directed_count_index[n].size() != 0) begin
          count_index[n] = 5'(directed_count_index[n].pop_front());
          count_value[n] = directed_count_value[n].pop_front();
          count_seq[n] = ~count_seq[n];
          count_wait[n] = 2;
        end else if (count_random && random.chance(10)) begin
          count_index[n] = 5'(random.range(0, COUNTERS + BANKS));
          count_value[n] = {random.word(), random.word()};
          count_seq[n] = ~count_seq[n];
          count_wait[n] = random.range(0, 20);
        end
      end

      // Drop have_config now and then, as a core reset does
      if (have_config_random && have_config[n] && random.range(0, 2999) == 0) begin
        have_config[n] = 1'b0;
        model[n].note_have_config_fall();
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Drive the next ring cycle
  // ------------------------------------------------------------------
  function automatic void drive();
    bit reset;

    if (slots.size() != 0)
      current = slots.pop_front();
    else
      current = '{0, random.word(), 1'b0, ROLE_GAP, -1, 1'b0, 16'h0000};
    if (reset_random && reset_left == 0 && random.range(0, 249) == 0)
      reset_left = random.range(1, 8);
    reset = current.reset || reset_left > 0;

    // Leave the last cycle of some random resets idle, so that the first
    // word after them is taken as a header wherever it stands in its frame
    if (reset_left == 1 && random.chance(30)) begin
      current.valid = 0;
      current.role = ROLE_GAP;
    end
    if (reset_left > 0)
      reset_left--;

    // Tally where each reset ends: the role of the first word after it,
    // and whether a word came in its last cycle
    if (reset && !in_reset)
      reset_run = 0;
    if (reset) begin
      reset_run++;
      last_reset_slot = current;
    end else if (in_reset) begin
      resets_by_length[reset_run > 8 ? 8 : reset_run]++;
      resets_by_first_role[current.valid ? current.role : ROLE_GAP][last_reset_slot.valid]++;
    end
    in_reset = reset;

    rst_n = !reset;
    ring_in_valid = current.valid;
    ring_in_data = current.word;
  endfunction

  always @(negedge ring_clk) begin
    if (running) begin
      observe();
      respond();
      drive();
    end
  end

  // ------------------------------------------------------------------
  // Directed cases
  // ------------------------------------------------------------------
  // Power up with both domains in reset, then read the defaults
  task automatic start_up();
    note("start-up: both domains in reset for 8 ring cycles");
    core_in_reset = 1'b1;
    plan_gap(8);
    plan_reset(0, 8, 0);
    play();
    core_in_reset = 1'b0;
    idle(12);
    for (int n = 0; n < NODES; n++) begin
      plan_expect(n, REG_ID, 16'hF4A1);
      plan_expect(n, REG_CONTROL, 16'h0001);
      plan_expect(n, REG_TIMEOUT, 16'h0100);
      plan_expect(n, REG_TICK_SHIFT, 16'h000A);
      plan_expect(n, REG_ROOM_LOW, 16'h0010);
      plan_expect(n, REG_ALERT_MASK, 16'h00FE);
      plan_expect(n, REG_POLICY_CMD, 16'h0000);
    end
    plan_gap(2);
    play();
  endtask

  // Headers alone and headers with their address, for each node, one gap
  // before the next frame or directly before a whole one
  task automatic cut_frames();
    phase = "cut frames";
    note("cut frames: headers alone and headers with their address word");
    for (int n = 0; n < NODES; n++) begin
      plan_frame(RING_WRITE, NODE_IDS[n], REG_TIMEOUT, 16'h0BAD, 3, n);
      plan_gap(1);
      plan_frame(RING_WRITE, NODE_IDS[n], REG_TIMEOUT, 16'h0000, 1, n);
      plan_gap(1);
      plan_frame(RING_WRITE, NODE_IDS[n], REG_TIMEOUT, 16'h0000, 2, n);
      plan_gap(1);
      plan_frame(RING_READ, NODE_IDS[n], REG_ID, 16'h0000, 1, n);
      plan_gap(2);
      plan_frame(RING_READ, NODE_IDS[n], REG_ID, 16'h0000, 2, n);
      plan_gap(1);
      plan_frame(RING_WRITE, NODE_IDS[n], REG_ROOM_LOW, 16'h0000, 2, n);
      plan_gap(1);
      plan_expect(n, REG_TIMEOUT, 16'h0BAD);
      plan_expect(n, REG_ROOM_LOW, 16'h0010);
      plan_frame(RING_WRITE, NODE_IDS[n], REG_POLICY_CMD, 16'h0001, 2, n);
      plan_gap(1);
      plan_frame(RING_WRITE, NODE_IDS[n], REG_POLICY_DATA0, 16'h1234, 1, n);
      plan_gap(1);
      plan_expect(n, REG_POLICY_DATA0, 16'h0000);
      plan_expect(n, REG_POLICY_CMD, 16'h0000);
    end
    plan_gap(2);
    play();

    note("cut frames: replies, other opcodes and other nodes pass unchanged");
    for (int n = 0; n < NODES; n++) begin
      plan_frame(RING_WRITE_REPLY, NODE_IDS[n], REG_TIMEOUT, 16'h0001);
      plan_frame(RING_READ_REPLY, NODE_IDS[n], REG_TIMEOUT, 16'h0002);
      plan_frame(4'd3, NODE_IDS[n], REG_TIMEOUT, 16'h0003);
      plan_frame(4'd0, NODE_IDS[n], REG_TIMEOUT, 16'h0004);
      plan_frame(RING_WRITE, OTHER_ID, REG_TIMEOUT, 16'h0005);
      plan_gap(1);
      plan_expect(n, REG_TIMEOUT, 16'h0BAD);
    end
    plan_gap(2);
    play();
  endtask

  // Ring resets of 1 to 8 cycles that start at each word of a frame, in a
  // run of back-to-back frames, ending on a word or on a gap
  task automatic reset_sweep();
    int start;

    phase = "reset sweep";
    note("reset sweep: resets of 1 to 8 cycles at every frame position");
    for (int length = 1; length <= 8; length++)
      for (int position = 0; position < 3; position++)
        for (int last_word = 1; last_word >= 0; last_word--) begin
          plan_gap(2);
          for (int k = 0; k < 10; k++) begin
            int n;
            n = k % NODES;
            case (k % 4)
              0: plan_frame(RING_WRITE, NODE_IDS[n], REG_TIMEOUT, header_like(), 3, n);
              1: plan_frame(RING_READ, NODE_IDS[n], REG_TIMEOUT, header_like(), 3, n);
              2: plan_frame(RING_WRITE, NODE_IDS[n], REG_ALERT_MASK, header_like(), 3, n);
              default: plan_frame(RING_READ, NODE_IDS[n], REG_ID, header_like(), 3, n);
            endcase
          end
          start = 2 + 3 * 2 + position;
          plan_reset(start, length, last_word[0]);
          plan_gap(1);
          for (int n = 0; n < NODES; n++) begin
            plan_frame(RING_READ, NODE_IDS[n], REG_TIMEOUT, header_like(), 3, n);
            plan_frame(RING_READ, NODE_IDS[n], REG_ALERT_MASK, header_like(), 3, n);
            plan_frame(RING_READ, NODE_IDS[n], REG_ROOM_LOW, header_like(), 3, n);
          end
          plan_gap(2);
          play();
        end

    // A ring that never leaves a gap is not answered until it does
    note("reset sweep: no gap for 54 words after a reset that ends on a word");
    plan_gap(1);
    for (int k = 0; k < 20; k++)
      plan_frame(RING_WRITE, NODE_IDS[k % NODES], REG_ROOM_LOW, 16'h0200 + 16'(k), 3, k % NODES);
    plan_reset(4, 3, 1);
    plan_gap(1);
    for (int n = 0; n < NODES; n++)
      plan_expect(n, REG_ROOM_LOW, 16'h0010);
    plan_gap(2);
    play();
  endtask

  // Policy commands, the registers held while busy, and a read of an entry
  task automatic policy_access();
    phase = "policy";
    note("policy: write an entry, writes ignored while busy, read an entry");
    for (int n = 0; n < NODES; n++) begin
      policy_hold[n] = 1;
      plan_frame(RING_WRITE, NODE_IDS[n], REG_POLICY_ADDR, 16'h0123 + 16'(n), 3, n);
      for (int part = 0; part < 4; part++)
        plan_frame(RING_WRITE, NODE_IDS[n], REG_POLICY_DATA0 + 16'(part), 16'hA000 + 16'(16 * n + part), 3, n);
      plan_frame(RING_WRITE, NODE_IDS[n], REG_POLICY_CMD, 16'h0001, 3, n);
      plan_gap(6);
      plan_expect(n, REG_POLICY_CMD, 16'h8001);
      plan_frame(RING_WRITE, NODE_IDS[n], REG_POLICY_ADDR, 16'h01FF, 3, n);
      plan_frame(RING_WRITE, NODE_IDS[n], REG_POLICY_DATA0, 16'h5555, 3, n);
      plan_frame(RING_WRITE, NODE_IDS[n], REG_POLICY_CMD, 16'h0002, 3, n);
      plan_gap(1);
      plan_expect(n, REG_POLICY_ADDR, 16'h0123 + 16'(n));
      plan_expect(n, REG_POLICY_DATA0, 16'hA000 + 16'(16 * n));
      plan_expect(n, REG_POLICY_CMD, 16'h8001);
      plan_gap(2);
      play();
      policy_hold[n] = 0;
      idle(24);
      if (policy_table[n][16'h0123 + n] !== {16'hA003, 16'hA002, 16'hA001, 16'hA000} + {4{16'(16 * n)}})
        fail($sformatf("%s: policy entry %h written as %h", node_name(n), 16'h0123 + n, policy_table[n][16'h0123 + n]));
      policy_table[n][16'h00A5] = 64'hFEDC_BA98_7654_3210 ^ 64'(n);
      plan_expect(n, REG_POLICY_CMD, 16'h0001);
      plan_frame(RING_WRITE, NODE_IDS[n], REG_POLICY_ADDR, 16'h00A5, 3, n);
      plan_frame(RING_WRITE, NODE_IDS[n], REG_POLICY_CMD, 16'h0002, 3, n);
      plan_gap(30);
      plan_expect(n, REG_POLICY_CMD, 16'h0002);
      plan_expect(n, REG_POLICY_DATA0, 16'h3210 ^ 16'(n));
      plan_expect(n, 16'h0012, 16'h7654);
      plan_expect(n, 16'h0013, 16'hBA98);
      plan_expect(n, 16'h0014, 16'hFEDC);
      plan_gap(2);
      play();

      // A command whose frame ends right before a ring reset
      plan_frame(RING_WRITE, NODE_IDS[n], REG_POLICY_CMD, 16'h0001, 3, n);
      plan_gap(3);
      plan_reset(3, 2, 0);
      plan_gap(30);
      plan_expect(n, REG_POLICY_CMD, 16'h0000);
      plan_expect(n, REG_POLICY_ADDR, 16'h0000);
      plan_gap(2);
      play();
    end
  endtask

  // The clear bit reads 1 until the copy that carries it is acknowledged
  task automatic clear_bit();
    phase = "clear";
    note("clear: CONTROL[1] until the copy is acknowledged");
    for (int n = 0; n < NODES; n++) begin
      cfg_hold[n] = 1;
      plan_frame(RING_WRITE, NODE_IDS[n], REG_CONTROL, 16'h0003, 3, n);
      plan_gap(8);
      plan_expect(n, REG_CONTROL, 16'h0003);
      plan_gap(2);
      play();
      if (cfg_snapshot[n][53:52] !== 2'b11)
        fail($sformatf("%s: copy carries clear and enable %b, expected 11", node_name(n), cfg_snapshot[n][53:52]));
      cfg_hold[n] = 0;
      idle(16);
      plan_expect(n, REG_CONTROL, 16'h0001);
      plan_gap(2);
      play();
    end
  endtask

  // A low read keeps its high half for the next read of that counter
  task automatic counter_pairs();
    phase = "counters";
    note("counters: low and high halves across refreshes");
    for (int n = 0; n < NODES; n++) begin
      directed_count_index[n].push_back(5);
      directed_count_value[n].push_back(32'h1234_5678 + 32'(n));
      idle(12);
      plan_expect(n, REG_COUNTERS + 16'd10, 16'h5678 + 16'(n));
      plan_gap(2);
      play();
      directed_count_index[n].push_back(5);
      directed_count_value[n].push_back(32'hABCD_0000);
      directed_count_index[n].push_back(COUNTERS + 2);
      directed_count_value[n].push_back(32'h0000_01A7);
      idle(16);
      plan_expect(n, REG_COUNTERS + 16'd11, 16'h1234);
      plan_expect(n, REG_COUNTERS + 16'd10, 16'h0000);
      plan_expect(n, REG_COUNTERS + 16'd11, 16'hABCD);
      plan_expect(n, 16'h0042, 16'h01A7);
      plan_gap(2);
      play();

      // A cut read of the low half keeps nothing
      directed_count_index[n].push_back(5);
      directed_count_value[n].push_back(32'h7777_0001);
      idle(12);
      plan_frame(RING_READ, NODE_IDS[n], REG_COUNTERS + 16'd10, 16'h0000, 2, n);
      plan_gap(1);
      plan_expect(n, REG_COUNTERS + 16'd11, 16'hABCD);
      plan_expect(n, REG_COUNTERS + 16'd10, 16'h0001);
      plan_expect(n, REG_COUNTERS + 16'd11, 16'h7777);
      plan_gap(2);
      play();
    end
  endtask

  // ------------------------------------------------------------------
  // Random frames with cuts, gaps and resets
  // ------------------------------------------------------------------
  function automatic logic [15:0] pick_address(input int n, input bit write);
    int choice;

    choice = random.range(0, 99);
    if (!write && last_low_counter[n] >= 0 && random.chance(60)) begin
      pick_address = REG_COUNTERS + 16'(2 * last_low_counter[n] + 1);
      last_low_counter[n] = -1;
      return pick_address;
    end
    if (choice < 35)
      return 16'(random.range(1, 5));
    if (choice < 42)
      return REG_ID;
    if (choice < 62) begin
      if (!write || (cycle > policy_quiet_until[n] && model[n].policy_settled()))
        return 16'h0010 + 16'(random.range(0, 5));
      return 16'(random.range(2, 5));
    end
    if (choice < 77) begin
      pick_address = REG_COUNTERS + 16'(random.range(0, 2 * COUNTERS - 1));
      if (!write && !pick_address[0])
        last_low_counter[n] = int'(pick_address - REG_COUNTERS) / 2;
      return pick_address;
    end
    if (choice < 85)
      return REG_VERDICT_LATENCY_MAX + 16'(random.range(0, 4));
    case (random.range(0, 9))
      0: return 16'h0006;
      1: return 16'h000F;
      2: return 16'h0016;
      3: return 16'h001F;
      4: return 16'h003C;
      5: return 16'h0045;
      6: return 16'h1000 | 16'(NODE_IDS[n]);
      7: return 16'h8015;
      default: return random.word();
    endcase
  endfunction

  function automatic logic [15:0] pick_data(input logic [15:0] address, input bit write);
    if (write && address == REG_POLICY_CMD)
      return random.chance(70) ? 16'(random.range(1, 2)) : 16'(random.range(0, 5) * 3);
    if (write && address == REG_CONTROL)
      return {14'd0, random.chance(10), random.chance(80)};
    if (random.chance(40))
      return header_like();
    return random.word();
  endfunction

  function automatic void plan_random_item();
    int kind;
    int n;
    bit write;
    logic [15:0] address;
    logic [15:0] data;
    int words;

    kind = random.range(0, 99);
    n = random.range(0, NODES - 1);
    write = random.chance(50);
    if (kind < 80) begin
      address = pick_address(n, write);
      data = pick_data(address, write);
      words = (kind < 66) ? 3 : random.range(1, 2);
      if (write && address == REG_POLICY_CMD)
        policy_quiet_until[n] = cycle + 16;
      plan_frame(write ? RING_WRITE : RING_READ, NODE_IDS[n], address, data, words, n);
      if (words < 3 || random.chance(35))
        plan_gap(random.range(1, 3));
    end else if (kind < 88) begin
      plan_gap(random.range(1, 5));
    end else if (kind < 94) begin
      // Send opcode 0 to another node alone, since its header taken as an
      // address would reach the registers
      if (random.chance(20))
        plan_frame(4'd0, OTHER_ID, random.word(), random.word(), random.range(1, 3));
      else
        plan_frame(4'(random.range(3, 15)), 8'(random.next()), random.word(), random.word(), random.range(1, 3));
    end else begin
      plan_frame(random.chance(50) ? RING_WRITE_REPLY : RING_READ_REPLY, NODE_IDS[n], random.word(), random.word(),
                 random.range(1, 3));
    end
  endfunction

  // Quiet the ring, then check the handshakes and the core's copies
  task automatic settle(input string label);
    bit saved_reset;
    bit saved_count;
    bit saved_have_config;

    saved_reset = reset_random;
    saved_count = count_random;
    saved_have_config = have_config_random;
    reset_random = 0;
    count_random = 0;
    have_config_random = 0;
    while (reset_left != 0)
      @(posedge ring_clk);
    idle(40);
    for (int n = 0; n < NODES; n++) begin
      if (cfg_seq[n] !== cfg_ack[n] || !model[n].cfg_settled())
        fail($sformatf("%s: %s: configuration copy still wanted or in flight", node_name(n), label));
      else if (cfg_snapshot[n] !== {model[n].copy_clear, model[n].config_copy()[52:0]})
        fail($sformatf("%s: %s: the core holds copy %h, expected %h", node_name(n), label, cfg_snapshot[n],
                       {model[n].copy_clear, model[n].config_copy()[52:0]}));
      if (policy_seq[n] !== policy_ack[n])
        fail($sformatf("%s: %s: policy command still in flight", node_name(n), label));
      if (count_seq[n] !== count_ack[n])
        fail($sformatf("%s: %s: counter refresh still in flight", node_name(n), label));
    end
    plan_read_back();
    play();
    reset_random = saved_reset;
    count_random = saved_count;
    have_config_random = saved_have_config;
  endtask

  task automatic random_frames();
    longint end_cycle;
    longint next_settle;

    phase = "random";
    note($sformatf("random: %0d ring cycles of frames, cuts, gaps and ring resets, seed %0d", random_cycles, seed));
    reset_random = 1;
    count_random = 1;
    have_config_random = 1;
    end_cycle = cycle + random_cycles;
    next_settle = cycle + 2000;
    while (cycle < end_cycle) begin
      if (slots.size() < 2) begin
        plan_random_item();
        foreach (plan[k])
          slots.push_back(plan[k]);
        plan.delete();
      end
      @(posedge ring_clk);
      if (cycle >= next_settle) begin
        settle($sformatf("random, cycle %0d", cycle));
        note($sformatf("random: %0d words checked, %0d resets so far", words_checked, resets_total()));
        next_settle = cycle + 2000;
      end
    end
    have_config_random = 0;
    while (slots.size() != 0)
      @(posedge ring_clk);
    settle("end of random frames");
  endtask

  function automatic int resets_total();
    resets_total = 0;
    for (int length = 1; length <= 8; length++)
      resets_total += resets_by_length[length];
  endfunction

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------
  function automatic void summary();
    string roles [4];

    roles = '{"gap", "header", "address", "data"};
    for (int n = 0; n < NODES; n++)
      note($sformatf("%s: %0d writes and %0d reads answered, %0d cut frames, %0d words passed while waiting for a gap, %0d words lost in resets",
                     node_name(n), model[n].answered_writes, model[n].answered_reads, model[n].cut_frames,
                     model[n].hunted_words, model[n].lost_words));
    for (int n = 0; n < NODES; n++)
      if (model[n].commands_in_reset != 0)
        note($sformatf("%s: %0d policy commands left for the core at the first edge of a ring reset", node_name(n),
                       model[n].commands_in_reset));
    note($sformatf("ring resets by length 1 to 8: %0d %0d %0d %0d %0d %0d %0d %0d", resets_by_length[1],
                   resets_by_length[2], resets_by_length[3], resets_by_length[4], resets_by_length[5],
                   resets_by_length[6], resets_by_length[7], resets_by_length[8]));
    for (int role = 0; role < 4; role++)
      note($sformatf("first cycle after a reset on a planned %s: %0d after a gap, %0d after a word", roles[role],
                     resets_by_first_role[role][0], resets_by_first_role[role][1]));
    note($sformatf("%0d words checked, %0d of them against written values", words_checked, literal_checks));
    for (int role = 1; role < 4; role++)
      for (int word = 0; word < 2; word++)
        if (resets_by_first_role[role][word] == 0)
          fail($sformatf("no reset ended with a %s in its first cycle after a %s", roles[role], word ? "word" : "gap"));
  endfunction

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Cycle count and watchdog
  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: still busy at ring cycle %0d in %s", cycle, phase);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  initial begin
    cycle = 0;
    errors = 0;
    error_prints = 0;
    words_checked = 0;
    literal_checks = 0;
    phase = "start-up";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", random_cycles))
      random_cycles = 100000;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    watchdog_cycles = 60000 + 2 * longint'(random_cycles);
    random = new(seed);
    for (int n = 0; n < NODES; n++) begin
      model[n] = new(NODE_IDS[n]);
      cfg_ack[n] = 1'b0;
      have_config[n] = 1'b0;
      policy_ack[n] = 1'b0;
      policy_rdata[n] = '0;
      count_seq[n] = 1'b0;
      count_index[n] = '0;
      count_value[n] = '0;
      cfg_wait[n] = -1;
      cfg_hold[n] = 0;
      policy_wait[n] = 0;
      policy_hold[n] = 0;
      policy_seen[n] = 0;
      count_wait[n] = 0;
      count_outstanding[n] = 0;
      last_cfg_seq[n] = 1'b0;
      last_count_ack[n] = 1'b0;
      policy_quiet_until[n] = 0;
      last_low_counter[n] = -1;
    end
    foreach (history[k])
      history[k] = '{0, 16'h0000, 1'b0, ROLE_GAP, -1, 1'b0, 16'h0000};
    current = history[0];
    count_random = 0;
    have_config_random = 0;
    reset_random = 0;
    reset_left = 0;
    in_reset = 0;
    reset_run = 0;
    foreach (resets_by_length[k])
      resets_by_length[k] = 0;
    foreach (resets_by_first_role[r, w])
      resets_by_first_role[r][w] = 0;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    $display("[0] ring node bench, nodes %02h and %02h, seed %0d, ring clock %.1f ns", NODE_IDS[0], NODE_IDS[1], seed,
             RING_PERIOD_NS);

    @(posedge ring_clk);
    running = 1;
    start_up();
    cut_frames();
    reset_sweep();
    policy_access();
    clear_bit();
    counter_pairs();
    settle("directed cases");
    random_frames();
    summary();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("ring node bench failed");
    end
    $finish;
  end

endmodule
