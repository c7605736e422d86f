// Ingress, beat counting and aligner

module hvar_fru_ingress import fru_pkg::*; #(
  parameter int LINE_W = 548
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_early_n,
  input  logic              scan_en,
  input  logic              have_config,
  input  logic              enable,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic              in_sop,
  input  logic [DATA_W-1:0] in_data,
  input  logic [KEY_W-1:0]  in_key,
  input  logic [12:0]       in_offset,
  input  logic [15:0]       in_length,
  input  logic              in_more,

  output logic              lookup_valid,
  output logic [KEY_W-1:0]  lookup_key,
  output logic [12:0]       lookup_offset,
  output logic [15:0]       lookup_length,
  output logic              lookup_more,
  input  logic              lookup_credit,

  output logic              line_valid,
  output logic [LINE_W-1:0] line_entry,
  input  logic              line_ready,

  output logic              cut_valid,
  output logic [63:0]       cut_record,
  output logic              beat_taken
);

  localparam int CREDIT_W = $clog2(LOOKUP_CREDITS + 1);

  // Front register, the oldest beat taken
  // A beat taken while the front register stalls waits in the skid register,
  // and the front reloads from the skid first. The select then sits before
  // the front register, and the aligner and the classification start from a
  // register. The lookup leaves from the pins, so the beats keep only the key
  // bits that a cut record carries.
  logic              i0_valid;
  logic              i0_sop;
  logic [DATA_W-1:0] i0_data;
  logic [31:0]       i0_key;
  logic [12:0]       i0_offset;
  logic [15:0]       i0_length;
  logic              i0_more;
  logic              i0_load;
  logic              i0_clk;

  logic              skid_valid;
  logic              skid_sop;
  logic [DATA_W-1:0] skid_data;
  logic [31:0]       skid_key;
  logic [12:0]       skid_offset;
  logic [15:0]       skid_length;
  logic              skid_more;
  logic              skid_load;
  logic              skid_clk;

  fru_clock_gate u_i0_gate (
    .clk(clk),
    .enable(i0_load | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(i0_clk)
  );

  always_ff @(posedge i0_clk) begin
    if (skid_valid) begin
      i0_sop <= skid_sop;
      i0_data <= skid_data;
      i0_key <= skid_key;
      i0_offset <= skid_offset;
      i0_length <= skid_length;
      i0_more <= skid_more;
    end else begin
      i0_sop <= in_sop;
      i0_data <= in_data;
      i0_key <= in_key[31:0];
      i0_offset <= in_offset;
      i0_length <= in_length;
      i0_more <= in_more;
    end
  end

  fru_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_sop <= in_sop;
    skid_data <= in_data;
    skid_key <= in_key[31:0];
    skid_offset <= in_offset;
    skid_length <= in_length;
    skid_more <= in_more;
  end

  // Front beat
  logic              front_valid;
  logic              front_sop;
  logic [DATA_W-1:0] front_data;
  logic [31:0]       front_key;
  logic [12:0]       front_offset;
  logic [15:0]       front_length;
  logic              front_more;

  assign front_valid = i0_valid;
  assign front_sop = i0_sop;
  assign front_data = i0_data;
  assign front_key = i0_key;
  assign front_offset = i0_offset;
  assign front_length = i0_length;
  assign front_more = i0_more;

  // Fragment state
  logic              open_q;
  logic              discarding_q;
  logic [13:0]       remaining_q;
  logic [12:0]       granule_q;
  logic [2:0]        rotate_q;
  logic [15:0]       length_q;
  logic              more_q;
  logic [12:0]       start_q;
  logic [31:0]       key_low_q;
  logic [CREDIT_W-1:0] credits;

  // Classify the front beat
  logic [13:0] granules_total;
  logic        zero_length;
  logic [13:0] remaining;
  logic        last;
  logic [3:0]  count;
  logic        discard;
  logic        cut_open;
  logic        split;
  logic        new_run;
  logic        front_go;
  logic [12:0] beat_granule;
  logic [2:0]  rotate;
  logic [15:0] frag_length;
  logic        frag_more;

  assign granules_total = 14'(({1'b0, front_length} + 17'd7) >> 3);
  assign zero_length = front_sop & (front_length == 16'd0);
  assign remaining = front_sop ? granules_total : remaining_q;
  assign last = (remaining <= 14'd8);
  assign count = last ? remaining[3:0] : 4'd8;
  assign discard = (~front_sop & ~open_q) | zero_length;
  assign cut_open = front_sop & open_q;
  assign new_run = ~front_sop & ~open_q & ~discarding_q;

  // Cut the open fragment a cycle ahead of a zero-length beat
  // Each of the two cuts then sends its own record; the beat itself is taken
  // in the next cycle, when no fragment is open.
  assign split = front_valid & cut_open & zero_length;
  assign front_go = front_valid & ~split & (discard | line_ready);
  assign beat_granule = front_sop ? front_offset : granule_q + 13'd8;
  assign rotate = front_sop ? front_offset[2:0] : rotate_q;
  assign frag_length = front_sop ? front_length : length_q;
  assign frag_more = front_sop ? front_more : more_q;

  // Clear the bytes of the last beat past the fragment's end
  // The bank stores and compares whole granules, so the bus bytes after a
  // fragment that ends inside a granule would otherwise reach the pool. The
  // last beat is found from the length itself, which keeps the granule sum
  // off the data path.
  logic              last_beat;
  logic [5:0]        tail_bytes;
  logic [DATA_W-1:0] fragment_data;

  assign last_beat = front_sop ? (front_length <= 16'd64) : (remaining_q <= 14'd8);
  assign tail_bytes = frag_length[5:0];

  always_comb begin
    for (int b = 0; b < DATA_W / 8; b++) begin
      if (last_beat && tail_bytes != 6'd0 && 6'(b) >= tail_bytes)
        fragment_data[8 * b +: 8] = 8'h00;
      else
        fragment_data[8 * b +: 8] = front_data[8 * b +: 8];
    end
  end

  // Rotate the beat by the fragment's start granule mod 8
  logic [DATA_W-1:0] rotate_1;
  logic [DATA_W-1:0] rotate_2;
  logic [DATA_W-1:0] aligned;

  assign rotate_1 = rotate[0] ? {fragment_data[447:0], fragment_data[511:448]} : fragment_data;
  assign rotate_2 = rotate[1] ? {rotate_1[383:0], rotate_1[511:384]} : rotate_1;
  assign aligned = rotate[2] ? {rotate_2[255:0], rotate_2[511:256]} : rotate_2;

  assign line_valid = front_go & ~discard;
  assign line_entry = {frag_more, frag_length, last, front_sop, beat_granule, count, aligned};

  // Cut record: the open fragment when cut, else the discarded beat
  assign cut_valid = split | (front_go & (cut_open | zero_length | new_run));
  assign cut_record = cut_open
                    ? {ALERT_CUT, 12'h000, start_q, 3'b000, key_low_q}
                    : {ALERT_CUT, 12'h000, front_offset, 3'b000, front_key};
  assign beat_taken = front_go;

  // Advance the fragment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      discarding_q <= 1'b0;
      remaining_q <= '0;
      granule_q <= '0;
    end else if (split) begin
      open_q <= 1'b0;
    end else if (front_go) begin
      discarding_q <= ~front_sop & ~open_q;
      if (discard) begin
        open_q <= 1'b0;
      end else begin
        open_q <= ~last;
        remaining_q <= remaining - 14'd8;
        granule_q <= beat_granule;
      end
    end
  end

  // Record the fragment's first beat
  logic record_clk;

  fru_clock_gate u_record_gate (
    .clk(clk),
    .enable((front_go & front_sop) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      rotate_q <= '0;
      length_q <= '0;
      more_q <= 1'b0;
      start_q <= '0;
      key_low_q <= '0;
    end else begin
      rotate_q <= front_offset[2:0];
      length_q <= front_length;
      more_q <= front_more;
      start_q <= front_offset;
      key_low_q <= front_key;
    end
  end

  assert property (@(posedge clk) disable iff (scan_en || $time == 0) !((front_go & front_sop) | ~rst_n)
                   |=> $stable({rotate_q, length_q, more_q, start_q, key_low_q}));

  // Lookup port, loaded from the pins as the first beat is taken
  // A zero-length fragment is not looked up. in_ready rises only with a
  // credit in hand, so every beat taken may start a lookup.
  logic accept;
  logic lookup_go;
  logic lookup_clk;
  logic [CREDIT_W-1:0] credits_next;

  assign accept = in_valid & in_ready;
  assign lookup_go = accept & in_sop & (in_length != 16'd0);
  assign credits_next = credits + CREDIT_W'(lookup_credit) - CREDIT_W'(lookup_go);

  // Count any first beat as a lookup for in_ready, which keeps the length
  // compare off that path; a zero-length beat can only hold in_ready low for a
  // cycle.
  logic credit_left;

  assign credit_left = (credits + CREDIT_W'(lookup_credit) - CREDIT_W'(accept & in_sop)) != '0;

  fru_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_go | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_key <= in_key;
    lookup_offset <= in_offset;
    lookup_length <= in_length;
    lookup_more <= in_more;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      credits <= '0;
    end else begin
      lookup_valid <= lookup_go;
      credits <= credits_next;
    end
  end

  // Skid control
  logic skid_valid_next;
  logic i0_valid_next;

  assign i0_load = ~i0_valid | front_go;
  assign skid_load = accept & ~(i0_load & ~skid_valid);
  assign skid_valid_next = (skid_valid & ~i0_load) | skid_load;
  assign i0_valid_next = i0_load ? (skid_valid | accept) : 1'b1;

  // Track the fragment at the pins, so that a disable waits for its end
  // The count runs one beat behind the pins, on a copy of the first flag and
  // the number of later beats of each beat taken, and the beat taken in this
  // cycle is subtracted from it.
  logic        taken;
  logic        taken_sop;
  logic [10:0] taken_later;
  logic [10:0] pin_left;
  logic [10:0] pin_left_now;
  logic        open_next;

  always_ff @(posedge clk) begin
    if (accept) begin
      taken_sop <= in_sop;
      taken_later <= (in_length == 16'd0) ? 11'd0 : 11'((in_length - 16'd1) >> 6);
    end
  end

  always_comb begin
    pin_left_now = pin_left;
    if (taken) begin
      if (taken_sop) begin
        pin_left_now = taken_later;
      end else if (pin_left != 11'd0) begin
        pin_left_now = pin_left - 11'd1;
      end
    end
  end

  assign open_next = (pin_left_now > 11'(accept));

  // in_ready falls with the synchronized reset, one cycle before the
  // registered reset clears the ingress, so that no beat is taken into it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i0_valid <= 1'b0;
      taken <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
      pin_left <= '0;
    end else begin
      i0_valid <= i0_valid_next;
      taken <= accept;
      skid_valid <= skid_valid_next;
      in_ready <= reset_early_n & have_config & (enable | open_next) & ~skid_valid_next & credit_left;
      pin_left <= pin_left_now;
    end
  end

endmodule
