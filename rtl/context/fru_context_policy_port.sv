// Policy table port

module fru_context_policy_port
  import fru_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              request_valid,
  input  logic              request_write,
  input  logic [8:0]        request_index,
  input  logic [63:0]       request_wdata,
  input  logic              lookup_read,
  input  logic [8:0]        lookup_index,
  output logic              pending,
  output logic              pending_ram,
  output logic              force_access,
  output logic [1:0]        ram_ce,
  output logic [1:0]        ram_we,
  output logic [1:0][7:0]   ram_addr,
  output logic [63:0]       ram_wdata,
  input  logic [1:0][63:0]  ram_rdata,
  output logic              done,
  output logic [63:0]       rdata
);

  // Hold one ring request until its RAM is free
  logic              pending_write;
  logic [8:0]        pending_index;
  logic [1:0]        wait_cycles;
  logic              go;

  assign pending_ram = pending_index[8];
  assign go = pending && !(lookup_read && lookup_index[8] == pending_ram);
  assign force_access = wait_cycles == 2'd3;

  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else if (request_valid)
      pending <= 1'b1;
    else if (go)
      pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset || !pending || go)
      wait_cycles <= '0;
    else if (!force_access)
      wait_cycles <= wait_cycles + 1'b1;
  end

  logic request_clock;

  fru_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_valid || reset),
    .scan_en(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    pending_write <= request_write;
    pending_index <= request_index;
    ram_wdata <= request_wdata;
  end

  // Share the RAMs with lookup reads
  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      logic ring_access;
      ring_access = go && pending_ram == ram[0];
      ram_ce[ram] = ring_access || (lookup_read && lookup_index[8] == ram[0]);
      ram_we[ram] = ring_access && pending_write;
      ram_addr[ram] = ring_access ? pending_index[7:0] : lookup_index[7:0];
    end
  end

  // Return read data one cycle after the access
  logic        access_done;
  logic        access_read;
  logic        access_ram;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_done <= 1'b0;
      done <= 1'b0;
    end else begin
      access_done <= go;
      done <= access_done;
    end
  end

  always_ff @(posedge clk) begin
    access_read <= go && !pending_write;
    access_ram <= pending_ram;
  end

  logic rdata_clock;

  fru_clock_gate u_rdata_gate (
    .clk(clk),
    .enable((access_done && access_read) || reset),
    .scan_en(scan_en),
    .gated_clk(rdata_clock)
  );

  always_ff @(posedge rdata_clock)
    rdata <= ram_rdata[access_ram];

endmodule
