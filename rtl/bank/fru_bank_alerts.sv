// Alert queue

module fru_bank_alerts
  import fru_bank_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Up to three records a cycle, in this order
  input  logic        push0_valid,
  input  logic [61:0] push0_record,
  input  logic        push1_valid,
  input  logic [61:0] push1_record,
  input  logic        push2_valid,
  input  logic [61:0] push2_record,
  output logic [2:0]  room,

  // One record a cycle to the pins
  output logic        alert_valid,
  output logic [63:0] alert_data
);

  localparam int INDEX_W = $clog2(ALERT_ENTRIES);

  logic [61:0]        records [ALERT_ENTRIES];
  logic [INDEX_W-1:0] head;
  logic [INDEX_W:0]   count;

  // Place the pushes behind the waiting records
  logic [INDEX_W-1:0] place1;
  logic [INDEX_W-1:0] place2;
  logic [INDEX_W:0]   pushes;
  logic               pop;

  always_comb begin
    pop = count != '0;
    place1 = INDEX_W'(count) + INDEX_W'(push0_valid);
    place2 = place1 + INDEX_W'(push1_valid);
    pushes = (INDEX_W + 1)'(push0_valid) + (INDEX_W + 1)'(push1_valid) + (INDEX_W + 1)'(push2_valid);
    room = 3'(ALERT_ENTRIES) - 3'(count);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
      alert_valid <= 1'b0;
      alert_data <= 64'd0;
    end else begin
      alert_valid <= pop;
      if (pop) begin
        alert_data <= {records[head][61:58], 2'b00, records[head][57:0]};
        head <= head + 1'b1;
      end
      count <= count + pushes - (INDEX_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push0_valid) begin
      records[INDEX_W'(head + INDEX_W'(count))] <= push0_record;
    end
    if (push1_valid) begin
      records[head + place1] <= push1_record;
    end
    if (push2_valid) begin
      records[head + place2] <= push2_record;
    end
  end

endmodule
