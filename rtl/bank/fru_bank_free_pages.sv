// Free-page bitmap

module fru_bank_free_pages (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // Pages handed to the coverage stage, oldest first
  output logic [7:0] ready_page0,
  output logic [7:0] ready_page1,
  output logic [2:0] ready_count,
  input  logic [1:0] take_count,

  // Page returned by a job
  input  logic       free_valid,
  input  logic [7:0] free_page,

  output logic [8:0] free_count
);

  localparam int READY = 4;

  // Each half of the bitmap keeps a flag per group of 16 pages
  logic [255:0] bitmap;
  logic [7:0]   group_free [2];

  // Find the lowest free page of each half, group first
  logic [1:0]  found;
  logic [7:0]  found_page [2];
  logic [15:0] found_bits [2];
  logic [15:0] found_onehot [2];
  logic [2:0]  found_group [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      found_group[h] = 3'd0;
      for (int g = 7; g >= 0; g--) begin
        if (group_free[h][g]) begin
          found_group[h] = 3'(g);
        end
      end
      found_bits[h] = bitmap[{h[0], found_group[h], 4'b0000} +: 16];
      found[h] = |found_bits[h];
      found_page[h] = {h[0], found_group[h], 4'd0};
      found_onehot[h] = 16'd0;
      for (int i = 15; i >= 0; i--) begin
        if (found_bits[h][i]) begin
          found_page[h] = {h[0], found_group[h], 4'(i)};
          found_onehot[h] = 16'd1 << i;
        end
      end
    end
  end

  // Ready queue
  // The coverage stage's take count is late, so the next state is formed for
  // each count and the count only selects one.
  logic [7:0] ready_page [READY];
  logic [2:0] count;
  logic       push0;
  logic       push1;
  logic [3:0] push0_after;
  logic [3:0] push1_after;
  logic [2:0] kept [4];
  logic [2:0] count_after [4];
  logic [7:0] ready_after [4][READY];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      kept[t] = count - 3'(t);
      push0_after[t] = found[0] && kept[t] < 3'(READY);
      push1_after[t] = found[1] && (kept[t] + 3'(push0_after[t])) < 3'(READY);
      count_after[t] = kept[t] + 3'(push0_after[t]) + 3'(push1_after[t]);
      for (int i = 0; i < READY; i++) begin
        ready_after[t][i] = ready_page[i];
        // Index by the wrapped sum, because a size cast of the signed sum stays
        // signed, and places 2 and 3 would then be read as -2 and -1.
        if (3'(i + t) < count) begin
          ready_after[t][i] = ready_page[(i + t) % READY];
        end
        if (push0_after[t] && kept[t][1:0] == 2'(i)) begin
          ready_after[t][i] = found_page[0];
        end
        if (push1_after[t] && 2'(kept[t] + 3'(push0_after[t])) == 2'(i)) begin
          ready_after[t][i] = found_page[1];
        end
      end
    end
    push0 = push0_after[take_count];
    push1 = push1_after[take_count];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
    end else begin
      count <= count_after[take_count];
    end
    for (int i = 0; i < READY; i++) begin
      ready_page[i] <= ready_after[take_count][i];
    end
  end

  // Bitmap and group flags
  logic [8:0] free_after [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      free_after[t] = free_count + 9'(free_valid) - 9'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_free[0] <= 8'hff;
      group_free[1] <= 8'hff;
      free_count <= 9'd256;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if ((h == 0 && push0) || (h == 1 && push1)) begin
          group_free[h][found_group[h]] <= |(found_bits[h] & ~found_onehot[h]);
        end else if (!found[h]) begin
          group_free[h][found_group[h]] <= 1'b0;
        end
      end
      if (free_valid) begin
        group_free[free_page[7]][free_page[6:4]] <= 1'b1;
      end
      free_count <= free_after[take_count];
    end
  end

  // Bitmap, one gate for each group of 16 pages
  logic [255:0] bitmap_next;

  always_comb begin
    bitmap_next = bitmap;
    if (push0) begin
      bitmap_next[found_page[0]] = 1'b0;
    end
    if (push1) begin
      bitmap_next[found_page[1]] = 1'b0;
    end
    if (free_valid) begin
      bitmap_next[free_page] = 1'b1;
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic        group_clock;
    logic [15:0] bits_q;

    fru_clock_gate u_group_gate (
      .clk(clk),
      .enable((push0 && {1'b0, found_group[0]} == 4'(g)) || (push1 && {1'b1, found_group[1]} == 4'(g))
              || (free_valid && free_page[7:4] == 4'(g)) || reset),
      .scan_en(scan_en),
      .gated_clk(group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (reset) begin
        bits_q <= '1;
      end else begin
        bits_q <= bitmap_next[16 * g +: 16];
      end
    end

    assign bitmap[16 * g +: 16] = bits_q;

    assert property (@(posedge group_clock) disable iff (scan_en || $time == 0) !$isunknown(reset)
                     |-> (push0 && {1'b0, found_group[0]} == 4'(g)) || (push1 && {1'b1, found_group[1]} == 4'(g))
                         || (free_valid && free_page[7:4] == 4'(g)) || reset);
  end

  assign ready_page0 = ready_page[0];
  assign ready_page1 = ready_page[1];
  assign ready_count = count;

endmodule
