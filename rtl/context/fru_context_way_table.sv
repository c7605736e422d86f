// Way state, generation and age order

module fru_context_way_table
  import fru_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic [SET_W-1:0]       scan_set,
  output logic                   scan_busy,
  input  logic [SET_W-1:0]       read_set,
  input  logic [SET_W-1:0]       decide_set,
  output logic [2*BANKS-1:0]     decide_state,
  output logic [BANKS-1:0]       decide_generation,
  output logic [5:0]             decide_order,
  input  logic                   update_valid,
  input  logic [WAY_W-1:0]       update_way,
  input  logic [1:0]             update_state,
  input  logic                   allocate,
  input  logic                   event_valid,
  input  logic [CONTEXT_W-1:0]   event_context
);

  localparam int CONTEXTS = BANKS << SET_W;
  localparam int SETS = 1 << SET_W;
  localparam logic [1:0] WAY_FREE = 2'd0;
  localparam logic [1:0] WAY_NORMAL = 2'd1;
  localparam logic [1:0] WAY_SLOW = 2'd2;

  logic [1:0]   way_state [CONTEXTS];
  logic         way_generation [CONTEXTS];
  logic [5:0]   set_order [SETS];

  // Update state and generation, one clock gate a context
  // A release report wins over a decision that changes a live way in the
  // same cycle, because the bank has already let that context go and will
  // answer a crossing release with nothing. An allocation takes a free way,
  // which no report names.
  // The generation turns behind the same gate, which an allocation opens
  // because the decision raises update_valid with every allocation.
  logic [CONTEXT_W-1:0] update_context;

  assign update_context = {update_way, decide_set};

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    logic       context_clk;
    logic [1:0] state;
    logic       generation;

    fru_clock_gate u_gate (
      .clk(clk),
      .enable((update_valid && update_context == CONTEXT_W'(index))
              || (event_valid && event_context == CONTEXT_W'(index)) || reset),
      .scan_en(scan_en),
      .gated_clk(context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (reset) begin
        state <= WAY_FREE;
        generation <= 1'b0;
      end else begin
        if (update_valid && update_context == CONTEXT_W'(index) && allocate)
          state <= update_state;
        else if (event_valid && event_context == CONTEXT_W'(index))
          state <= WAY_FREE;
        else
          state <= update_state;
        generation <= generation ^ (allocate && update_context == CONTEXT_W'(index));
      end
    end

    assert property (@(posedge clk) disable iff (scan_en || $time == 0)
                     !((update_valid && update_context == CONTEXT_W'(index))
                       || (event_valid && event_context == CONTEXT_W'(index)) || reset)
                     |=> $stable({way_state[index], way_generation[index]}));

    assign way_state[index] = state;
    assign way_generation[index] = generation;
  end

`ifndef SYNTHESIS
  // Arm the state checks once reset has been held for 4 cycles
  // From a random start the decide stage's registers hold any value until
  // the core reset, which lasts at least 4 cycles, has reached them.
  bit [2:0] reset_cycles = '0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 3'd4)
        reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles == 3'd3)
        checks_armed <= 1'b1;
    end else begin
      reset_cycles <= '0;
    end
  end

  // Check that every allocation comes with its update
  assert property (@(posedge clk) disable iff (!checks_armed) allocate |-> update_valid);

  // Check the state that a report or an update leaves
  assert property (@(posedge clk) disable iff (scan_en || !checks_armed)
                   event_valid && !reset && !(update_valid && allocate && update_context == event_context)
                   |=> way_state[$past(event_context)] == WAY_FREE);

  assert property (@(posedge clk) disable iff (scan_en || !checks_armed)
                   update_valid && !reset && (allocate || !(event_valid && event_context == update_context))
                   |=> way_state[$past(update_context)] == $past(update_state));
`endif

  // Make an allocated way the youngest of its set
  // Bit p of a set's order says that the lower way of pair p is the older.
  // Pairs are (0,1) (0,2) (0,3) (1,2) (1,3) (2,3); all zero is a valid order.
  logic [5:0] youngest_order;

  always_comb begin
    int pair;
    pair = 0;
    youngest_order = set_order[decide_set];
    for (int older = 0; older < BANKS; older++) begin
      for (int younger = older + 1; younger < BANKS; younger++) begin
        if (update_way == WAY_W'(older))
          youngest_order[pair] = 1'b0;
        else if (update_way == WAY_W'(younger))
          youngest_order[pair] = 1'b1;
        pair++;
      end
    end
  end

  // Age order, one clock gate a set
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic       set_clk;
    logic [5:0] order;

    fru_clock_gate u_gate (
      .clk(clk),
      .enable((allocate && decide_set == SET_W'(set)) || reset),
      .scan_en(scan_en),
      .gated_clk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (reset)
        order <= '0;
      else
        order <= youngest_order;
    end

    assert property (@(posedge clk) disable iff (scan_en || $time == 0)
                     !((allocate && decide_set == SET_W'(set)) || reset) |=> $stable(set_order[set]));

    assign set_order[set] = order;
  end

  // Read the scan port
  // The port answers one cycle later, from a flop.
  logic scan_set_busy;

  always_comb begin
    scan_set_busy = 1'b0;
    for (int way = 0; way < BANKS; way++) begin
      logic [1:0] scan_state;
      scan_state = way_state[{WAY_W'(way), scan_set}];
      scan_set_busy = scan_set_busy || scan_state == WAY_NORMAL || scan_state == WAY_SLOW;
    end
  end

  always_ff @(posedge clk)
    scan_busy <= scan_set_busy;

  // Read the decision port one stage early
  // The ways of the set in the read stage are registered with the changes
  // that the decision and a release report make at the same edge, so the
  // decision stage starts from flops.
  logic             same_set;
  logic [1:0]       next_state [BANKS];
  logic [BANKS-1:0] next_generation;
  logic [5:0]       next_order;
  logic [1:0]       staged_state [BANKS];
  logic [BANKS-1:0] staged_generation;
  logic [5:0]       staged_order;

  assign same_set = decide_set == read_set;

  always_comb begin
    for (int way = 0; way < BANKS; way++) begin
      logic [CONTEXT_W-1:0] index;
      logic                 changed;
      index = {WAY_W'(way), read_set};
      changed = same_set && update_way == WAY_W'(way);
      if (update_valid && changed && allocate)
        next_state[way] = update_state;
      else if (event_valid && event_context == index)
        next_state[way] = WAY_FREE;
      else if (update_valid && changed)
        next_state[way] = update_state;
      else
        next_state[way] = way_state[index];
      next_generation[way] = way_generation[index] ^ (allocate && changed);
    end
    next_order = (allocate && same_set) ? youngest_order : set_order[read_set];
  end

  always_ff @(posedge clk) begin
    staged_state <= next_state;
    staged_generation <= next_generation;
    staged_order <= next_order;
  end

  always_comb begin
    for (int way = 0; way < BANKS; way++)
      decide_state[2*way +: 2] = staged_state[way];
  end

  assign decide_generation = staged_generation;
  assign decide_order = staged_order;

endmodule
