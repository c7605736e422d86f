// Alert queue

module fru_bank_alerts
  import fru_bank_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Records of the coverage stage, queued when it takes its command
  input  logic        cover_take,
  input  logic        command_valid,
  input  logic [61:0] command_record,
  input  logic        no_room_valid,
  input  logic [61:0] no_room_record,

  // Evasion record of the pool stage, queued behind them when room is left
  input  logic        evasion_waiting,
  input  logic [61:0] evasion_record,
  output logic        evasion_room,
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
  // The places and the evasion push are formed for both outcomes of the
  // coverage stage, and its late take only selects one of them.
  logic [INDEX_W-1:0] tail;
  logic [1:0]         cover_pushes;
  logic [INDEX_W-1:0] no_room_place;
  logic [INDEX_W-1:0] taken_evasion_place;
  logic               taken_evasion;
  logic               idle_evasion;
  logic [INDEX_W:0]   taken_pushes;
  logic [INDEX_W:0]   idle_pushes;
  logic               pop;

  always_comb begin
    pop = count != '0;
    room = 3'(ALERT_ENTRIES) - 3'(count);
    tail = head + INDEX_W'(count);
    cover_pushes = 2'(command_valid) + 2'(no_room_valid);
    no_room_place = tail + INDEX_W'(command_valid);
    taken_evasion_place = tail + INDEX_W'(cover_pushes);
    taken_evasion = evasion_waiting && room > 3'(cover_pushes);
    idle_evasion = evasion_waiting && room != 3'd0;
    taken_pushes = (INDEX_W + 1)'(cover_pushes) + (INDEX_W + 1)'(taken_evasion);
    idle_pushes = (INDEX_W + 1)'(idle_evasion);
    evasion_room = cover_take ? room > 3'(cover_pushes) : room != 3'd0;
  end

  // Write enables and data choice of each place
  logic [ALERT_ENTRIES-1:0] taken_write;
  logic [ALERT_ENTRIES-1:0] idle_write;
  logic [ALERT_ENTRIES-1:0] taken_evasion_here;
  logic [ALERT_ENTRIES-1:0] no_room_here;

  always_comb begin
    for (int e = 0; e < ALERT_ENTRIES; e++) begin
      no_room_here[e] = no_room_valid && no_room_place == INDEX_W'(e);
      taken_evasion_here[e] = taken_evasion && taken_evasion_place == INDEX_W'(e);
      taken_write[e] = (command_valid && tail == INDEX_W'(e)) || no_room_here[e] || taken_evasion_here[e];
      idle_write[e] = idle_evasion && tail == INDEX_W'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
      alert_valid <= 1'b0;
    end else begin
      alert_valid <= pop;
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count + (cover_take ? taken_pushes : idle_pushes) - (INDEX_W + 1)'(pop);
    end
  end

  // Output record, loaded when a record leaves
  // It drives the partition's pins and stays on the free clock with an
  // enable: the top's registers that face it are on the free tree, and a
  // gate here brings those pairs more than 20 ps apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      alert_data <= 64'd0;
    end else if (pop) begin
      alert_data <= {records[head][61:58], 2'b00, records[head][57:0]};
    end
  end

  // Records, each clocked when it is written
  for (genvar e = 0; e < ALERT_ENTRIES; e++) begin : g_record
    logic        record_clock;
    logic [61:0] record;

    fru_clock_gate u_record_gate (
      .clk(clk),
      .enable((cover_take ? taken_write[e] : idle_write[e]) || reset),
      .scan_en(scan_en),
      .gated_clk(record_clock)
    );

    always_ff @(posedge record_clock) begin
      if (!cover_take || taken_evasion_here[e]) begin
        record <= evasion_record;
      end else if (no_room_here[e]) begin
        record <= no_room_record;
      end else begin
        record <= command_record;
      end
    end

    assign records[e] = record;

    assert property (@(posedge record_clock) disable iff (scan_en || $time == 0) !$isunknown(reset)
                     |-> (cover_take ? taken_write[e] : idle_write[e]) || reset);
  end

endmodule
