// Release events and room levels

module hvar_fru_events import fru_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 credit_start,

  input  logic [BANKS-1:0]     bank_event_valid,
  input  logic [SET_W-1:0]     bank_event_set [BANKS],
  output logic [BANKS-1:0]     bank_event_credit,

  output logic                 event_valid,
  output logic [CONTEXT_W-1:0] event_context,

  input  logic [8:0]           free_pages [BANKS],
  input  logic [15:0]          room_low,
  output logic [BANKS-1:0]     event_room,
  output logic [8:0]           free_pages_q [BANKS]
);

  localparam int POINTER_W = $clog2(EVENT_CREDITS);

  logic [SET_W-1:0]         queue [BANKS][EVENT_CREDITS];
  logic [EVENT_CREDITS-1:0] full [BANKS];
  logic [POINTER_W-1:0]     write_pointer [BANKS];
  logic [POINTER_W-1:0]     read_pointer [BANKS];
  logic [BANKS-1:0]         have;
  logic [BANKS-1:0]         pop;

  // Register the pins
  logic [BANKS-1:0] pin_valid;
  logic [SET_W-1:0] pin_set [BANKS];

  always_ff @(posedge clk) begin
    pin_valid <= bank_event_valid;
    pin_set <= bank_event_set;
    free_pages_q <= free_pages;
  end

  // Event queues behind the pin registers
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[b] <= '0;
        write_pointer[b] <= '0;
        read_pointer[b] <= '0;
      end else begin
        for (int e = 0; e < EVENT_CREDITS; e++) begin
          if (pin_valid[b] && write_pointer[b] == POINTER_W'(e)) begin
            full[b][e] <= 1'b1;
            queue[b][e] <= pin_set[b];
          end else if (pop[b] && read_pointer[b] == POINTER_W'(e)) begin
            full[b][e] <= 1'b0;
          end
        end
        if (pin_valid[b]) begin
          write_pointer[b] <= write_pointer[b] + 1'b1;
        end
        if (pop[b]) begin
          read_pointer[b] <= read_pointer[b] + 1'b1;
        end
      end
    end

    assign have[b] = full[b][read_pointer[b]];

    hvar_fru_credit_return #(.CREDITS(EVENT_CREDITS)) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .start(credit_start),
      .entry_freed(pop[b]),
      .credit(bank_event_credit[b])
    );
  end

  // Round-robin merge, one event a cycle
  // The grant is registered and the entry read a cycle later. The entry
  // cannot be written again before its credit has reached the bank.
  logic [WAY_W-1:0]     last_grant;
  logic [WAY_W-1:0]     grant;
  logic                 grant_found;
  logic                 taken_valid;
  logic [WAY_W-1:0]     taken_bank;
  logic [POINTER_W-1:0] taken_index;

  always_comb begin
    grant = last_grant;
    grant_found = 1'b0;
    for (int i = 1; i <= BANKS; i++) begin
      if (!grant_found && have[WAY_W'(last_grant + WAY_W'(i))]) begin
        grant = WAY_W'(last_grant + WAY_W'(i));
        grant_found = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      pop[b] = grant_found & (grant == WAY_W'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= WAY_W'(BANKS - 1);
      taken_valid <= 1'b0;
      taken_bank <= '0;
      taken_index <= '0;
      event_valid <= 1'b0;
      event_context <= '0;
      event_room <= '0;
    end else begin
      taken_valid <= grant_found;
      if (grant_found) begin
        last_grant <= grant;
        taken_bank <= grant;
        taken_index <= read_pointer[grant];
      end
      event_valid <= taken_valid;
      if (taken_valid) begin
        event_context <= {taken_bank, queue[taken_bank][taken_index]};
      end
      for (int b = 0; b < BANKS; b++) begin
        event_room[b] <= ({7'd0, free_pages_q[b]} >= room_low);
      end
    end
  end

endmodule
