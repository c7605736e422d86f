// Alert queue

module hvar_fru_alerts import fru_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      alert_mask,

  input  logic             cut_valid,
  input  logic [63:0]      cut_record,
  input  logic [BANKS-1:0] bank_alert_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      bank_alert_data [BANKS],
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             alert_valid,
  input  logic             alert_ready,
  output logic [63:0]      alert_data,

  output logic             alert_sent,
  output logic [2:0]       alerts_dropped,
  output logic [2:0]       no_room_alerts,
  output logic [2:0]       oversize_alerts
);

  localparam int SOURCES = BANKS + 1;

  logic [SOURCES-1:0] source_valid;
  logic [63:0]        source_record [SOURCES];
  logic [SOURCES-1:0] offered;
  logic [SOURCES-1:0] hold_valid;
  logic [63:0]        hold_record [SOURCES];
  logic [SOURCES-1:0] moving;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] capture;
  logic [SOURCES-1:0] drop;

  // Bank pin registers
  // The records are registered every cycle, with no clock gate. A gate
  // enabled from the valid pin sits early in the clock tree and cannot be
  // reached from the far banks within the cycle. Only a record whose valid
  // was registered with it is used. The bank sends zero in bits [59:58],
  // which are not registered and take the bank number.
  logic [BANKS-1:0] bank_valid_q;
  logic [63:0]      bank_record_q [BANKS];

  always_ff @(posedge clk) begin
    bank_valid_q <= bank_alert_valid;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pin
    logic [3:0]  pin_type;
    logic [57:0] pin_rest;

    always_ff @(posedge clk) begin
      pin_type <= bank_alert_data[b][63:60];
      pin_rest <= bank_alert_data[b][57:0];
    end

    assign bank_record_q[b] = {pin_type, WAY_W'(b), pin_rest};
  end

  // Sources: the ingress, then the banks
  always_comb begin
    source_valid[0] = cut_valid;
    source_record[0] = cut_record;
    for (int b = 0; b < BANKS; b++) begin
      source_valid[b + 1] = bank_valid_q[b];
      source_record[b + 1] = bank_record_q[b];
    end
    for (int s = 0; s < SOURCES; s++) begin
      offered[s] = source_valid[s] & alert_mask[source_record[s][63:60]];
      capture[s] = offered[s] & (~hold_valid[s] | grant[s]);
      drop[s] = offered[s] & hold_valid[s] & ~moving[s];
    end
  end

  // Holding register per source
  // A record is captured while its source holds none or the held one is
  // granted, whether or not the output register is free, so that alert_ready
  // stays off the gates' enables, which are due early in the cycle. When the
  // granted record cannot leave, the new record takes its place and the older
  // one is the record dropped.
  for (genvar s = 0; s < SOURCES; s++) begin : g_hold
    logic hold_clk;
    logic [63:0] held;

    fru_clock_gate u_gate (
      .clk(clk),
      .enable(capture[s] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held <= source_record[s];
    end

    assign hold_record[s] = held;
  end

  // Round-robin choice among held records
  // The last grant is kept one-hot, and the first held source after it wins,
  // else the first held source, so the choice needs no modulo arithmetic.
  logic [SOURCES-1:0] last_grant;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] later;
  logic               grant_found;
  logic               out_free;

  assign after_last = ~(last_grant | (last_grant - SOURCES'(1)));
  assign later = hold_valid & after_last;
  assign grant = (later != '0) ? (later & (~later + SOURCES'(1))) : (hold_valid & (~hold_valid + SOURCES'(1)));
  assign grant_found = hold_valid != '0;
  assign out_free = ~alert_valid | alert_ready;
  assign moving = grant & {SOURCES{out_free}};

  // Count drops and no-room reports a cycle later
  logic [SOURCES-1:0] drop_q;
  logic [2:0]         drop_sum;
  logic [2:0]         no_room_sum;
  logic [2:0]         oversize_sum;

  always_comb begin
    drop_sum = '0;
    no_room_sum = '0;
    oversize_sum = '0;
    for (int s = 0; s < SOURCES; s++) begin
      drop_sum = drop_sum + 3'(drop_q[s]);
    end
    for (int b = 0; b < BANKS; b++) begin
      no_room_sum = no_room_sum + 3'(bank_valid_q[b] && bank_record_q[b][63:60] == ALERT_NO_ROOM);
      oversize_sum = oversize_sum + 3'(bank_valid_q[b] && bank_record_q[b][63:60] == ALERT_OVERSIZE);
    end
  end

  // Output register
  // Its gate opens whenever a record is held, and the register keeps its
  // value through its data input while alert_ready is low. It holds the
  // complement, and the ports take the flops' inverted outputs, so no inverter
  // cell stands between the register in the alert region and its pin.
  logic out_load;
  logic out_clk;

  assign out_load = grant_found & out_free;

  fru_clock_gate u_out_gate (
    .clk(clk),
    .enable(grant_found | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  logic [63:0] chosen;

  always_comb begin
    chosen = '0;
    for (int s = 0; s < SOURCES; s++) begin
      chosen = chosen | (hold_record[s] & {64{grant[s]}});
    end
  end

  logic [63:0] alert_data_n;

  always_ff @(posedge out_clk) begin
    if (out_free || !rst_n) begin
      alert_data_n <= ~chosen;
    end
  end

  assign alert_data = ~alert_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      last_grant <= SOURCES'(1) << (SOURCES - 1);
      alert_valid <= 1'b0;
      alert_sent <= 1'b0;
      drop_q <= '0;
      alerts_dropped <= '0;
      no_room_alerts <= '0;
      oversize_alerts <= '0;
    end else begin
      hold_valid <= capture | (hold_valid & ~moving);
      if (out_load) begin
        last_grant <= grant;
      end
      alert_valid <= out_load | (alert_valid & ~alert_ready);
      alert_sent <= alert_valid & alert_ready;
      drop_q <= drop;
      alerts_dropped <= drop_sum;
      no_room_alerts <= no_room_sum;
      oversize_alerts <= oversize_sum;
    end
  end

endmodule
