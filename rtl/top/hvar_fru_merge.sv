// Egress merge chain

module hvar_fru_merge import fru_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              credit_start,

  input  logic [BANKS-1:0]  dgram_valid,
  input  logic [DATA_W-1:0] dgram_data [BANKS],
  input  logic [KEY_W-1:0]  dgram_key [BANKS],
  input  logic [15:0]       dgram_offset [BANKS],
  input  logic [6:0]        dgram_bytes [BANKS],
  input  logic [BANKS-1:0]  dgram_sop,
  input  logic [BANKS-1:0]  dgram_eop,
  input  logic [BANKS-1:0]  dgram_more,
  input  logic [BANKS-1:0]  dgram_slow,
  input  logic [BANKS-1:0]  dgram_evasion,
  output logic [BANKS-1:0]  dgram_credit,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [WAY_W-1:0]  out_channel,
  output logic [DATA_W-1:0] out_data,
  output logic [KEY_W-1:0]  out_key,
  output logic [15:0]       out_offset,
  output logic [6:0]        out_bytes,
  output logic              out_sop,
  output logic              out_eop,
  output logic              out_more,
  output logic              out_slow,
  output logic              out_evasion,

  output logic              egress_beat,
  output logic              egress_evasion
);

  localparam int BEAT_W = 5 + 7 + 16 + KEY_W + DATA_W;
  localparam int STAGES = BANKS - 1;
  localparam int AVAIL_W = 2;

  // Channel queues, one under each bank
  logic [BANKS-1:0]  arrived;
  logic [BEAT_W-1:0] head [BANKS];
  logic [BANKS-1:0]  pop;

  for (genvar b = 0; b < BANKS; b++) begin : g_channel
    hvar_fru_merge_channel #(.BEAT_W(BEAT_W)) u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .credit_start(credit_start),
      .dgram_valid(dgram_valid[b]),
      .dgram_beat({dgram_evasion[b], dgram_slow[b], dgram_more[b], dgram_eop[b], dgram_sop[b],
                   dgram_bytes[b], dgram_offset[b], dgram_key[b], dgram_data[b]}),
      .dgram_credit(dgram_credit[b]),
      .arrived(arrived[b]),
      .head(head[b]),
      .pop(pop[b])
    );
  end

  // Chain flow control
  // The chain moves as one while the skid register at the east end is empty.
  logic advance;
  logic skid_full;

  assign advance = ~skid_full;

  // Round-robin grant among channels with beats not yet granted
  logic [AVAIL_W-1:0] available [BANKS];
  logic [BANKS-1:0]   candidate;
  logic [WAY_W-1:0]   last_grant;
  logic [WAY_W-1:0]   grant;
  logic               grant_found;
  logic [BANKS-1:0]   granted;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      candidate[b] = (available[b] != '0) | arrived[b];
    end
    grant = last_grant;
    grant_found = 1'b0;
    for (int i = 1; i <= BANKS; i++) begin
      if (!grant_found && candidate[WAY_W'(last_grant + WAY_W'(i))]) begin
        grant = WAY_W'(last_grant + WAY_W'(i));
        grant_found = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      granted[b] = advance & grant_found & (grant == WAY_W'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= WAY_W'(BANKS - 1);
      for (int b = 0; b < BANKS; b++) begin
        available[b] <= '0;
      end
    end else begin
      if (advance && grant_found) begin
        last_grant <= grant;
      end
      for (int b = 0; b < BANKS; b++) begin
        available[b] <= available[b] + AVAIL_W'(arrived[b]) - AVAIL_W'(granted[b]);
      end
    end
  end

  // Slot entering each stage: taken, reserved for a channel, or empty
  logic [BANKS-1:0]  slot_busy;
  logic [BANKS-1:0]  slot_full;
  logic [WAY_W-1:0]  slot_grant [BANKS];
  logic [BEAT_W-1:0] slot_beat [BANKS];
  logic [BANKS-1:0]  insert;

  logic [STAGES-1:0] stage_busy;
  logic [STAGES-1:0] stage_full;
  logic [WAY_W-1:0]  stage_grant [STAGES];
  logic [BEAT_W-1:0] stage_beat [STAGES];

  always_comb begin
    slot_busy[0] = grant_found;
    slot_full[0] = 1'b0;
    slot_grant[0] = grant;
    slot_beat[0] = head[0];
    for (int k = 1; k < BANKS; k++) begin
      slot_busy[k] = stage_busy[k-1];
      slot_full[k] = stage_full[k-1];
      slot_grant[k] = stage_grant[k-1];
      slot_beat[k] = stage_beat[k-1];
    end
    for (int k = 0; k < BANKS; k++) begin
      insert[k] = slot_busy[k] & ~slot_full[k] & (slot_grant[k] == WAY_W'(k));
      pop[k] = advance & insert[k];
    end
  end

  // Chain stages under banks 0 to 2
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic              beat_clk;
    logic [BEAT_W-1:0] beat_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_busy[k] <= 1'b0;
        stage_full[k] <= 1'b0;
        stage_grant[k] <= '0;
      end else if (advance) begin
        stage_busy[k] <= slot_busy[k];
        stage_full[k] <= slot_full[k] | insert[k];
        stage_grant[k] <= slot_grant[k];
      end
    end

    fru_clock_gate u_beat_gate (
      .clk(clk),
      .enable((advance & (slot_full[k] | insert[k])) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= insert[k] ? head[k] : slot_beat[k];
    end

    assign stage_beat[k] = beat_q;
  end

  // Last stage under bank 3, into the egress register
  logic              last_valid;
  logic [BEAT_W-1:0] last_beat;
  logic [WAY_W-1:0]  last_channel;

  assign last_valid = advance & (slot_full[BANKS-1] | insert[BANKS-1]);
  assign last_beat = insert[BANKS-1] ? head[BANKS-1] : slot_beat[BANKS-1];
  assign last_channel = slot_grant[BANKS-1];

  // Skid register
  // It takes the beat that arrives in the cycle out_ready falls, because the
  // chain stops one cycle later.
  logic              out_free;
  logic              skid_load;
  logic              skid_clk;
  logic [BEAT_W-1:0] skid_beat;
  logic [WAY_W-1:0]  skid_channel;

  assign out_free = ~out_valid | out_ready;
  assign skid_load = last_valid & ~out_free;

  fru_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= last_beat;
    skid_channel <= last_channel;
  end

  // Egress register
  logic out_load;
  logic out_clk;

  assign out_load = out_free & (skid_full | last_valid);

  fru_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_full) begin
      out_channel <= skid_channel;
      {out_evasion, out_slow, out_more, out_eop, out_sop, out_bytes, out_offset, out_key, out_data} <= skid_beat;
    end else begin
      out_channel <= last_channel;
      {out_evasion, out_slow, out_more, out_eop, out_sop, out_bytes, out_offset, out_key, out_data} <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_full <= 1'b0;
      out_valid <= 1'b0;
      egress_beat <= 1'b0;
      egress_evasion <= 1'b0;
    end else begin
      skid_full <= (skid_full | skid_load) & ~out_free;
      out_valid <= out_load | (out_valid & ~out_ready);
      egress_beat <= out_valid & out_ready;
      egress_evasion <= out_valid & out_ready & out_eop & out_evasion;
    end
  end

  // Check that a reserved slot always finds its beat
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(slot_busy[b] && !slot_full[b] && slot_grant[b] < WAY_W'(b)));
      end
    end
  end

endmodule
