// Lookup input queue

module fru_context_lookup_queue
  import fru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [KEY_W-1:0]      push_key,
  input  logic [OFFSET_W-1:0]   push_offset,
  input  logic [LENGTH_W-1:0]   push_length,
  input  logic                  push_more,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [KEY_W-1:0]      head_key,
  output logic [SET_W-1:0]      head_set,
  output logic [OFFSET_W-1:0]   head_offset,
  output logic [LENGTH_W-1:0]   head_length,
  output logic                  head_more,
  output logic                  lookup_credit
);

  // One head register and a queue behind it hold the credited entries
  localparam int DEPTH = LOOKUP_CREDITS - 1;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int ENTRY_W = KEY_W + SET_W + OFFSET_W + LENGTH_W + 1;

  // Hash the arriving key
  logic [SET_W-1:0]     push_set;
  logic [ENTRY_W-1:0]   push_entry;

  fru_context_hash u_hash (
    .key(push_key),
    .set(push_set)
  );

  assign push_entry = {push_key, push_set, push_offset, push_length, push_more};

  // Steer the arriving entry
  // The head register is empty only when the queue is empty, so an arriving
  // entry goes to the head when it is free, and to the queue otherwise.
  logic                 held;
  logic [INDEX_W-1:0]   read_index;
  logic [INDEX_W-1:0]   write_index;
  logic [INDEX_W:0]     count;
  logic                 empty;
  logic                 store;
  logic                 take;
  logic                 load_head;
  logic                 head_from_queue;

  assign empty = count == '0;
  assign take = pop && held && !empty;
  assign store = push && held && !(pop && empty);
  assign head_from_queue = take;
  assign load_head = held ? pop && (push || !empty) : push && !pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (load_head)
        held <= 1'b1;
      else if (pop)
        held <= 1'b0;
      if (store)
        write_index <= write_index == INDEX_W'(DEPTH - 1) ? '0 : write_index + 1'b1;
      if (take)
        read_index <= read_index == INDEX_W'(DEPTH - 1) ? '0 : read_index + 1'b1;
      count <= count + (INDEX_W+1)'(store) - (INDEX_W+1)'(take);
    end
  end

  // Queue storage, one clock gate an entry
  logic [ENTRY_W-1:0]   entry [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic               entry_clock;
    logic [ENTRY_W-1:0] stored;

    fru_clock_gate u_gate (
      .clk(clk),
      .enable((store && write_index == INDEX_W'(slot)) || reset),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= push_entry;

    assign entry[slot] = stored;
  end

  // Read the oldest queue entry
  logic [ENTRY_W-1:0]   oldest_entry;

  always_comb begin
    oldest_entry = '0;
    for (int slot = 0; slot < DEPTH; slot++)
      if (read_index == INDEX_W'(slot))
        oldest_entry = entry[slot];
  end

  // Head register
  logic [ENTRY_W-1:0]   head_entry;
  logic                 head_clock;

  fru_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head || reset),
    .scan_en(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock)
    head_entry <= head_from_queue ? oldest_entry : push_entry;

  // Present the head, or the pin register when nothing is held
  assign head_valid = held || push;
  assign {head_key, head_set, head_offset, head_length, head_more} = held ? head_entry : push_entry;

  // Return one credit per entry taken
  // Every entry is offered once after reset; pops then return their own.
  logic [INDEX_W:0]     credit_due;
  logic                 credit_send;

  assign credit_send = credit_due != '0 || pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_due <= (INDEX_W+1)'(LOOKUP_CREDITS);
      lookup_credit <= 1'b0;
    end else begin
      credit_due <= credit_due + (INDEX_W+1)'(pop) - (INDEX_W+1)'(credit_send);
      lookup_credit <= credit_send;
    end
  end

endmodule
