// Core counters

module hvar_fru_counters #(
  parameter int COUNTERS = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  increment [COUNTERS],
  output logic [31:0] value [COUNTERS],
  output logic        carry [COUNTERS]
);

  logic [2:0]  increment_q [COUNTERS];
  logic [16:0] low_sum [COUNTERS];

  // Add into the low half, and carry into the high half a cycle later
  // The reader adds a carry still in flight, so the pair always reads whole.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      low_sum[i] = {1'b0, value[i][15:0]} + 17'(increment_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment_q[i] <= '0;
        value[i] <= '0;
        carry[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment_q[i] <= increment[i];
        if (clear) begin
          value[i] <= '0;
          carry[i] <= 1'b0;
        end else begin
          value[i][15:0] <= low_sum[i][15:0];
          value[i][31:16] <= value[i][31:16] + 16'(carry[i]);
          carry[i] <= low_sum[i][16];
        end
      end
    end
  end

endmodule
