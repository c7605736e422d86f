// Egress FIFO

module hvar_fru_egress #(
  parameter int ENTRIES = 8,
  parameter int WIDTH = 638,
  parameter int CLEARED = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int STORE = ENTRIES - 1;

  // The output register is the head entry, so out_ready reaches only the
  // output register's gate enable and the pointer flops, never a data select.
  logic [STORE-1:0] full;
  logic [STORE-1:0] write_select;
  logic [STORE-1:0] read_select;
  logic             stored;
  logic             out_free;
  logic             out_load;
  logic             store_write;
  logic             store_read;

  assign stored = |full;
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (stored | write_valid);
  assign store_write = write_valid & ~(out_free & ~stored);
  assign store_read = out_free & stored;

  // Storage entries, each behind its own clock gate
  // An arriving beat is written at the write pointer even when it goes
  // straight to the output register, which keeps out_ready away from the
  // gates' enables. That entry is then empty, so nothing is lost.
  logic [WIDTH-1:0] entry [STORE];

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] held;

    fru_clock_gate u_gate (
      .clk(clk),
      .enable((write_valid & write_select[i]) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= write_data;
    end

    assign entry[i] = held;
  end

  // Read the oldest entry through the one-hot pointer
  logic [WIDTH-1:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < STORE; i++) begin
      head = head | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

  // Output register
  logic out_clk;

  fru_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  // The output register holds the complement, and the ports take the flops'
  // inverted outputs, which saves an inverter on every bit. The top CLEARED
  // bits are set in reset, so that those outputs read 0 until the first beat.
  logic [WIDTH-1:0] out_data_n;

  always_ff @(posedge out_clk) begin
    out_data_n <= ~(stored ? head : write_data);
    if (!rst_n) begin
      out_data_n[WIDTH-1 -: CLEARED] <= '1;
    end
  end

  assign out_data = ~out_data_n;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      full <= '0;
      write_select <= STORE'(1);
      read_select <= STORE'(1);
    end else begin
      out_valid <= out_load | (out_valid & ~out_ready);
      full <= ({STORE{store_write}} & write_select) | (full & ~({STORE{store_read}} & read_select));
      if (store_write) begin
        write_select <= {write_select[STORE-2:0], write_select[STORE-1]};
      end
      if (store_read) begin
        read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
      end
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

  // Check that a beat never lands on a full entry that is not leaving
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(store_write && |(full & write_select) && !(store_read && read_select == write_select)));
    end
  end
`endif

endmodule
