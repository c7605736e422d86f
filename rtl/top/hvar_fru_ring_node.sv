// Ring node and registers

module hvar_fru_ring_node import fru_pkg::*; #(
  parameter logic [7:0] NODE_ID = 8'h00,
  parameter int COUNTERS = 14
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        cfg_seq,
  output logic [53:0] cfg_snapshot,
  input  logic        cfg_ack,
  input  logic        have_config,

  output logic        policy_seq,
  output logic [1:0]  policy_op,
  output logic [8:0]  policy_addr,
  output logic [63:0] policy_wdata,
  input  logic        policy_ack,
  input  logic [63:0] policy_rdata,

  input  logic        count_seq,
  input  logic [4:0]  count_index,
  input  logic [31:0] count_value,
  output logic        count_ack
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [15:0] ID_VALUE = 16'hF4A1;

  // Handshake state survives a reset of one domain alone
  logic power_up;

  assign power_up = ~rst_n & core_in_reset;

  // Synchronize the core's toggles and levels
  logic cfg_ack_sync;
  logic have_config_sync;
  logic policy_ack_sync;
  logic count_seq_sync;

  fru_sync #(.WIDTH(1)) u_cfg_ack_sync (
    .clk(ring_clk),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  fru_sync #(.WIDTH(1)) u_have_config_sync (
    .clk(ring_clk),
    .d(have_config),
    .q(have_config_sync)
  );

  fru_sync #(.WIDTH(1)) u_policy_ack_sync (
    .clk(ring_clk),
    .d(policy_ack),
    .q(policy_ack_sync)
  );

  fru_sync #(.WIDTH(1)) u_count_seq_sync (
    .clk(ring_clk),
    .d(count_seq),
    .q(count_seq_sync)
  );

  // Frame pipeline, three stages
  logic        stage1_valid;
  logic [15:0] stage1_data;
  logic [1:0]  stage1_position;
  logic        stage2_valid;
  logic [15:0] stage2_data;
  logic        frame_match;
  logic        frame_write;

  logic [3:0]  in_opcode;
  logic        in_header;
  logic [1:0]  in_position;
  logic        header_match;
  logic        hunting;
  logic        reply;

  // Wait for a gap after a ring reset
  // Position code 3 marks words passed while the node looks for the first
  // cycle without a valid word, so that the tail of a frame cut by the
  // reset is never taken as a header.
  assign hunting = (stage1_position == 2'd3);
  assign in_opcode = ring_in_data[15:12];
  assign in_position = (hunting && ring_in_valid) ? 2'd3
                     : (stage1_valid && stage1_position != 2'd2) ? stage1_position + 2'd1 : 2'd0;
  assign in_header = ring_in_valid & (in_position == 2'd0);
  assign header_match = (in_opcode == OPCODE_WRITE || in_opcode == OPCODE_READ)
                      && ring_in_data[7:0] == NODE_ID;

  logic        data_word;
  logic        do_write;
  logic        do_read;
  logic [15:0] address;
  logic [15:0] read_value;

  assign data_word = stage1_valid & (stage1_position == 2'd2) & frame_match;
  assign do_write = data_word & frame_write;
  assign do_read = data_word & ~frame_write;
  assign address = stage2_data;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_position <= ring_in_valid ? 2'd3 : 2'd0;
      stage2_valid <= 1'b0;
      ring_out_valid <= 1'b0;
      frame_match <= 1'b0;
      frame_write <= 1'b0;
    end else begin
      stage1_valid <= ring_in_valid;
      stage1_position <= in_position;
      stage2_valid <= stage1_valid;
      ring_out_valid <= stage2_valid;
      if (in_header) begin
        frame_match <= header_match;
        frame_write <= (in_opcode == OPCODE_WRITE);
      end
    end
  end

  // Answer a matching frame in place
  // The header becomes a reply only when its address word is in the first
  // stage and its data word at the input, so a cut frame passes unchanged.
  assign reply = stage1_valid & (stage1_position == 2'd1) & frame_match & ring_in_valid;

  always_ff @(posedge ring_clk) begin
    stage1_data <= ring_in_data;
    if (do_read) begin
      stage2_data <= read_value;
    end else begin
      stage2_data <= stage1_data;
    end
    if (reply) begin
      ring_out_data <= {stage2_data[15:12] | 4'b1000, stage2_data[11:0]};
    end else begin
      ring_out_data <= stage2_data;
    end
  end

  // Configuration registers
  logic        control_enable;
  logic        clear_pending;
  logic [15:0] timeout;
  logic [3:0]  tick_shift;
  logic [15:0] room_low;
  logic [15:0] alert_mask;
  logic        cfg_dirty;
  logic        have_config_last;
  logic        cfg_idle;
  logic        cfg_launch;
  logic        cfg_written;

  assign cfg_idle = (cfg_seq == cfg_ack_sync);
  assign cfg_launch = rst_n & cfg_idle & cfg_dirty;
  assign cfg_written = do_write & (address >= 16'h0001) & (address <= 16'h0005);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      clear_pending <= 1'b0;
      timeout <= 16'h0100;
      tick_shift <= 4'hA;
      room_low <= 16'h0010;
      alert_mask <= 16'h00FE;
      cfg_dirty <= 1'b1;
      have_config_last <= have_config_sync;
    end else begin
      have_config_last <= have_config_sync;
      cfg_dirty <= (cfg_dirty & ~cfg_launch) | cfg_written | (have_config_last & ~have_config_sync);
      if (cfg_launch) begin
        clear_pending <= 1'b0;
      end
      if (do_write) begin
        case (address)
          16'h0001: begin
            control_enable <= stage1_data[0];
            if (stage1_data[1]) begin
              clear_pending <= 1'b1;
            end
          end
          16'h0002: timeout <= stage1_data;
          16'h0003: tick_shift <= stage1_data[3:0];
          16'h0004: room_low <= stage1_data;
          16'h0005: alert_mask <= stage1_data;
          default: ;
        endcase
      end
    end
  end

  // Launch a copy to the core, holding it until acknowledged
  always_ff @(posedge ring_clk) begin
    if (power_up) begin
      cfg_seq <= 1'b0;
    end else if (cfg_launch) begin
      cfg_seq <= ~cfg_seq;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (cfg_launch) begin
      cfg_snapshot <= {clear_pending, control_enable, timeout, tick_shift, room_low, alert_mask};
    end
  end

  // Policy table access
  logic        policy_busy;
  logic        policy_busy_last;
  logic        policy_command;

  assign policy_busy = (policy_seq != policy_ack_sync);
  assign policy_command = do_write & (address == 16'h0015) & ~policy_busy
                        & (stage1_data == 16'd1 || stage1_data == 16'd2);

  always_ff @(posedge ring_clk) begin
    if (power_up) begin
      policy_seq <= 1'b0;
    end else if (policy_command) begin
      policy_seq <= ~policy_seq;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      policy_op <= 2'd0;
      policy_addr <= '0;
      policy_wdata <= '0;
      policy_busy_last <= 1'b0;
    end else begin
      policy_busy_last <= policy_busy;
      if (policy_command) begin
        policy_op <= stage1_data[1:0];
      end
      if (policy_busy_last && !policy_busy && policy_op == 2'd2) begin
        policy_wdata <= policy_rdata;
      end else if (do_write && !policy_busy) begin
        case (address)
          16'h0010: policy_addr <= stage1_data[8:0];
          16'h0011: policy_wdata[15:0] <= stage1_data;
          16'h0012: policy_wdata[31:16] <= stage1_data;
          16'h0013: policy_wdata[47:32] <= stage1_data;
          16'h0014: policy_wdata[63:48] <= stage1_data;
          default: ;
        endcase
      end
    end
  end

  // Counter shadows
  logic [31:0] counter_shadow [COUNTERS];
  logic [3:0]  latency_shadow;
  logic [8:0]  free_shadow [BANKS];

  always_ff @(posedge ring_clk) begin
    if (power_up) begin
      count_ack <= count_seq_sync;
    end else if (count_seq_sync != count_ack) begin
      count_ack <= count_seq_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      latency_shadow <= '0;
      for (int i = 0; i < COUNTERS; i++) begin
        counter_shadow[i] <= '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        free_shadow[b] <= '0;
      end
    end else if (count_seq_sync != count_ack) begin
      if (count_index < 5'(COUNTERS)) begin
        counter_shadow[count_index[3:0]] <= count_value;
      end else if (count_index == 5'(COUNTERS)) begin
        latency_shadow <= count_value[3:0];
      end else begin
        free_shadow[2'(count_index - 5'(COUNTERS + 1))] <= count_value[8:0];
      end
    end
  end

  // Keep the high half of a counter from its low read
  logic [15:0] high_hold;
  logic [3:0]  high_hold_index;
  logic        counter_address;
  logic [3:0]  counter_number;

  assign counter_address = (address >= 16'h0020) && (address < 16'h0020 + 16'(2 * COUNTERS));
  assign counter_number = address[4:1];

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      high_hold <= '0;
      high_hold_index <= '0;
    end else if (do_read && counter_address && !address[0]) begin
      high_hold <= counter_shadow[counter_number][31:16];
      high_hold_index <= counter_number;
    end
  end

  // Register read
  always_comb begin
    read_value = 16'h0000;
    if (counter_address) begin
      if (!address[0]) begin
        read_value = counter_shadow[counter_number][15:0];
      end else if (high_hold_index == counter_number) begin
        read_value = high_hold;
      end else begin
        read_value = counter_shadow[counter_number][31:16];
      end
    end else begin
      case (address)
        16'h0000: read_value = ID_VALUE;
        16'h0001: read_value = {14'd0, clear_pending | (cfg_snapshot[53] & ~cfg_idle), control_enable};
        16'h0002: read_value = timeout;
        16'h0003: read_value = {12'd0, tick_shift};
        16'h0004: read_value = room_low;
        16'h0005: read_value = alert_mask;
        16'h0010: read_value = {7'd0, policy_addr};
        16'h0011: read_value = policy_wdata[15:0];
        16'h0012: read_value = policy_wdata[31:16];
        16'h0013: read_value = policy_wdata[47:32];
        16'h0014: read_value = policy_wdata[63:48];
        16'h0015: read_value = {policy_busy, 13'd0, policy_op};
        16'h0040: read_value = {12'd0, latency_shadow};
        16'h0041: read_value = {7'd0, free_shadow[0]};
        16'h0042: read_value = {7'd0, free_shadow[1]};
        16'h0043: read_value = {7'd0, free_shadow[2]};
        16'h0044: read_value = {7'd0, free_shadow[3]};
        default: read_value = 16'h0000;
      endcase
    end
  end

endmodule
