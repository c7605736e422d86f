// Egress grant and merge chain

module hvar_fru_merge import fru_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [BANKS-1:0]  dgram_ready,
  output logic [BANKS-1:0]  dgram_grant,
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
  localparam int SLOT_W = WAY_W + BEAT_W;
  localparam int ADVERTISED_W = 6;

  // Egress FIFO depth, the grant-to-egress loop
  // A beat granted in cycle g reaches the output register in g + 7 (grant
  // flop, two bank cycles, pin register, two chain stages, output register).
  // Its pop is registered in g + 8 and counts for the grant decided in that
  // cycle, so a place is held for 8 cycles and 8 places let one bank alone
  // send a beat every cycle.
  localparam int EGRESS_ENTRIES = 8;
  localparam int ROOM_W = $clog2(EGRESS_ENTRIES + 1);

  // Pin registers, one set under each bank
  logic [BANKS-1:0]  advertised;
  logic [BANKS-1:0]  arrived;
  logic [BEAT_W-1:0] pin_beat [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_channel
    hvar_fru_merge_channel #(.BEAT_W(BEAT_W)) u_channel (
      .clk(clk),
      .scan_en(scan_en),
      .dgram_ready(dgram_ready[b]),
      .dgram_valid(dgram_valid[b]),
      .dgram_beat({dgram_evasion[b], dgram_slow[b], dgram_more[b], dgram_eop[b], dgram_sop[b],
                   dgram_bytes[b], dgram_offset[b], dgram_key[b], dgram_data[b]}),
      .advertised(advertised[b]),
      .arrived(arrived[b]),
      .beat(pin_beat[b])
    );
  end

  // Count advertised beats not yet granted, per bank
  // A pulse registered in this cycle counts at once, and so does a pop.
  logic [ADVERTISED_W-1:0] waiting [BANKS];
  logic [ADVERTISED_W-1:0] waiting_next [BANKS];
  logic [BANKS-1:0]        has_waiting;
  logic [ROOM_W-1:0]       room;
  logic [ROOM_W-1:0]       room_next;
  logic                    has_room;
  logic [BANKS-1:0]        candidate;
  logic                    room_ok;

  assign candidate = has_waiting | advertised;
  assign room_ok = has_room | egress_beat;

  // Keep at most two beats granted and not yet taken while out_ready is low
  // The egress register and the entry behind it then hold what the engine
  // waits for, and the channels share the grants again as soon as it takes
  // beats, instead of leaving the FIFO full of the channel that was ready
  // first.
  logic ready_q;
  logic shallow_q;

  // Grant one beat a cycle, round robin after the bank granted last
  logic [WAY_W-1:0] last_grant;
  logic [WAY_W-1:0] grant;
  logic             grant_found;
  logic             grant_valid;
  logic [BANKS-1:0] granted;

  always_comb begin
    grant = last_grant;
    grant_found = 1'b0;
    for (int i = 1; i <= BANKS; i++) begin
      if (!grant_found && candidate[WAY_W'(last_grant + WAY_W'(i))]) begin
        grant = WAY_W'(last_grant + WAY_W'(i));
        grant_found = 1'b1;
      end
    end
    grant_valid = grant_found & room_ok & (ready_q | shallow_q);
    for (int b = 0; b < BANKS; b++) begin
      granted[b] = grant_valid & (grant == WAY_W'(b));
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      waiting_next[b] = waiting[b] + ADVERTISED_W'(advertised[b]) - ADVERTISED_W'(granted[b]);
    end
    room_next = room + ROOM_W'(egress_beat) - ROOM_W'(grant_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= WAY_W'(BANKS - 1);
      room <= ROOM_W'(EGRESS_ENTRIES);
      has_room <= 1'b1;
      ready_q <= 1'b1;
      shallow_q <= 1'b1;
      has_waiting <= '0;
      for (int b = 0; b < BANKS; b++) begin
        waiting[b] <= '0;
      end
    end else begin
      if (grant_valid) begin
        last_grant <= grant;
      end
      room <= room_next;
      has_room <= (room_next != '0);
      ready_q <= out_ready;
      shallow_q <= (room_next > ROOM_W'(EGRESS_ENTRIES - 2));
      for (int b = 0; b < BANKS; b++) begin
        waiting[b] <= waiting_next[b];
        has_waiting[b] <= (waiting_next[b] != '0);
      end
    end
  end

  // Grant flops, one at each bank's pins
  // Banks 0 and 1 join the chain at its first stage, bank k > 1 one stage
  // further east each, so the grant to bank k > 1 is held k - 1 more cycles.
  // Every beat granted in one cycle then meets the slot of that cycle, which
  // no other grant can hold.
  // A grant to bank k > 1 is held one cycle less when the slot of the cycle
  // before is empty, and its beat takes that slot. Otherwise the extra cycle
  // would hold a place of bank 3's output queue longer than one beat a cycle
  // allows. A slot is empty when its cycle granted nothing or granted early
  // itself, so the slots keep the order of the grants and no two beats meet.
  logic slot_free_q;
  logic early;

  assign early = slot_free_q & (grant > WAY_W'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_q <= 1'b0;
    end else begin
      slot_free_q <= ~grant_valid | early;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_grant
    localparam int DELAY = (b > 1) ? b : 1;

    logic [DELAY-1:0] grant_q;

    if (DELAY == 1) begin : g_direct
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          grant_q <= '0;
        end else begin
          grant_q <= granted[b];
        end
      end
    end else begin : g_delayed
      logic [DELAY-1:0] grant_next;

      // Enter an early grant one flop further on
      always_comb begin
        grant_next = {grant_q[DELAY-2:0], granted[b] & ~slot_free_q};
        grant_next[1] = grant_q[0] | (granted[b] & slot_free_q);
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          grant_q <= '0;
        end else begin
          grant_q <= grant_next;
        end
      end
    end

    assign dgram_grant[b] = grant_q[DELAY-1];
  end

  // Merge chain
  // Bank 0's pin register is the chain's first link. Under bank k (k >= 1) a
  // join takes bank k's beat in place of the empty slot from the west, and
  // link k registers it. The egress FIFO takes the last join.
  logic [BANKS-2:0]  link_valid;
  logic [SLOT_W-1:0] link_slot [BANKS-1];
  logic              last_valid;
  logic [SLOT_W-1:0] last_slot;

  assign link_valid[0] = arrived[0];
  assign link_slot[0] = {WAY_W'(0), pin_beat[0]};

  for (genvar k = 1; k < BANKS; k++) begin : g_join
    logic              join_valid;
    logic [SLOT_W-1:0] join_slot;

    assign join_valid = arrived[k] | link_valid[k-1];
    assign join_slot = arrived[k] ? {WAY_W'(k), pin_beat[k]} : link_slot[k-1];

    if (k < BANKS - 1) begin : g_link
      logic              link_clk;
      logic [SLOT_W-1:0] held;

      fru_clock_gate u_gate (
        .clk(clk),
        .enable(join_valid | ~rst_n),
        .scan_en(scan_en),
        .gated_clk(link_clk)
      );

      always_ff @(posedge link_clk) begin
        held <= join_slot;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          link_valid[k] <= 1'b0;
        end else begin
          link_valid[k] <= join_valid;
        end
      end

      assign link_slot[k] = held;
    end else begin : g_last
      assign last_valid = join_valid;
      assign last_slot = join_slot;
    end
  end

`ifndef SYNTHESIS
  // Arm the checks once reset has been held for 4 cycles
  // From a random start the reset registers can hold a short low run of their
  // own before the real reset arrives, while the other partitions are still
  // out of reset. A core reset lasts at least 4 cycles at the pin, and so at
  // every register it reaches.
  bit [2:0] reset_cycles = '0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles != 3'd4)
        reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles == 3'd3)
        checks_armed <= 1'b1;
    end else begin
      reset_cycles <= '0;
    end
  end

  // Check that a granted beat always finds its slot empty
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int k = 1; k < BANKS; k++) begin
        assert (!(arrived[k] && link_valid[k-1]));
      end
    end
  end
`endif

  // Egress FIFO at the east end
  logic [SLOT_W-1:0] out_slot;

  // The channel and the five flags lead the slot and are cleared in reset
  hvar_fru_egress #(.ENTRIES(EGRESS_ENTRIES), .WIDTH(SLOT_W), .CLEARED(WAY_W + 5)) u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(last_valid),
    .write_data(last_slot),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_slot)
  );

  assign {out_channel, out_evasion, out_slow, out_more, out_eop, out_sop, out_bytes, out_offset, out_key,
          out_data} = out_slot;

  // Report each beat taken, for the room count and the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_beat <= 1'b0;
      egress_evasion <= 1'b0;
    end else begin
      egress_beat <= out_valid & out_ready;
      egress_evasion <= out_valid & out_ready & out_eop & out_evasion;
    end
  end

`ifndef SYNTHESIS
  // Check that the count of advertised beats never overflows
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(waiting[b] == '1 && advertised[b] && !granted[b]));
      end
    end
  end
`endif

endmodule
