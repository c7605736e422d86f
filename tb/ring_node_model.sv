// Ring node reference model

package ring_node_model_pkg;

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [15:0] ID_VALUE = 16'hF4A1;
  localparam int COUNTERS = 14;
  localparam int BANKS = 4;

  // Edges after a handshake toggle within which the node may not yet have
  // seen it
  localparam int SYNC_EDGES = 3;

  // A word inside the node, with a mask of the bits that the model knows
  typedef struct {
    bit valid;
    logic [15:0] word;
    logic [15:0] mask;
  } node_word_t;

  // What the core side did at one ring clock edge
  typedef struct {
    bit core_in_reset;
    bit cfg_ack;
    bit cfg_launched;
    logic [53:0] cfg_snapshot;
    bit policy_ack;
    logic [63:0] policy_rdata;
    bit policy_seq;
    bit count_taken;
    int count_index;
    logic [31:0] count_value;
  } core_side_t;

  class ring_node_model;
    logic [7:0] node_id;
    string complaints[$];

    // First stage, second stage and output register
    node_word_t stage[3];
    bit started;

    // Framing
    bit last_valid;
    int last_position;
    bit hunting;
    bit frame_open;
    bit frame_write;
    logic [15:0] frame_address;
    int position;

    // A whole frame acts at the edge after its data word
    bit effect_pending;
    bit effect_write;
    logic [15:0] effect_address;
    logic [15:0] effect_data;

    // Configuration registers
    bit enable;
    bit clear_pending;
    logic [15:0] timeout;
    logic [3:0] tick_shift;
    logic [15:0] room_low;
    logic [15:0] alert_mask;

    // Copies to the core
    bit copy_wanted;
    bit cfg_seq;
    bit cfg_ack;
    int cfg_ack_age;
    bit copy_clear;
    bit copy_maybe;
    int fall_window;
    logic [53:0] copy_before;

    // Policy access
    logic [8:0] policy_address;
    logic [63:0] policy_data;
    logic [1:0] policy_op;
    bit policy_seq;
    bit policy_ack;
    int policy_ack_age;
    bit read_command_open;
    bit policy_unknown;
    bit policy_command_now;
    bit policy_command_maybe;
    logic [74:0] policy_command_meant;

    // Counter shadows and the kept high half
    logic [31:0] counter[COUNTERS];
    logic [3:0] latency;
    logic [8:0] free_pages[BANKS];
    bit kept_valid;
    int kept_index;
    logic [15:0] kept_high;

    // Tallies
    longint edge_count;
    int answered_writes;
    int answered_reads;
    int cut_frames;
    int hunted_words;
    int lost_words;
    int commands_in_reset;

    function new(input logic [7:0] id);
      node_id = id;
      started = 0;
      edge_count = 0;
      copy_maybe = 0;
      fall_window = 0;
      policy_unknown = 0;
      answered_writes = 0;
      answered_reads = 0;
      cut_frames = 0;
      hunted_words = 0;
      lost_words = 0;
      commands_in_reset = 0;
      cfg_seq = 0;
      cfg_ack = 0;
      cfg_ack_age = 100;
      policy_seq = 0;
      policy_ack = 0;
      policy_ack_age = 100;
      copy_clear = 0;
      read_command_open = 0;
      restore_defaults();
    endfunction

    function void complain(input string message);
      complaints.push_back(message);
    endfunction

    // Return every ring register to its default
    function void restore_defaults();
      enable = 1;
      clear_pending = 0;
      timeout = 16'h0100;
      tick_shift = 4'hA;
      room_low = 16'h0010;
      alert_mask = 16'h00FE;
      policy_address = '0;
      policy_data = '0;
      policy_op = 2'd0;
      read_command_open = 0;
      foreach (counter[i])
        counter[i] = '0;
      latency = '0;
      foreach (free_pages[i])
        free_pages[i] = '0;
      kept_valid = 0;
      copy_wanted = 1;
    endfunction

    function logic [53:0] config_copy();
      return {clear_pending, enable, timeout, tick_shift, room_low, alert_mask};
    endfunction

    // Policy state as the node sees it
    function bit policy_busy_known();
      return policy_ack_age >= SYNC_EDGES && !policy_unknown;
    endfunction

    function bit policy_busy();
      return policy_seq != policy_ack;
    endfunction

    function bit policy_settled();
      return policy_busy_known() && !policy_busy() && !read_command_open && policy_ack_age > SYNC_EDGES;
    endfunction

    function bit cfg_settled();
      return cfg_seq == cfg_ack && cfg_ack_age > SYNC_EDGES && !copy_wanted;
    endfunction

    // Read a register as it stands now
    function void read_register(input logic [15:0] address, output logic [15:0] value, output logic [15:0] mask);
      int number;

      value = 16'h0000;
      mask = 16'hFFFF;
      if (address >= 16'h0020 && address < 16'h0020 + 16'(2 * COUNTERS)) begin
        number = int'(address - 16'h0020) / 2;
        if (!address[0])
          value = counter[number][15:0];
        else if (!kept_valid)
          mask = 16'h0000;
        else if (kept_index == number)
          value = kept_high;
        else
          value = counter[number][31:16];
        return;
      end
      case (address)
        16'h0000: value = ID_VALUE;
        16'h0001: begin
          value = {14'd0, 1'b0, enable};
          if (clear_pending || (copy_clear && cfg_seq != cfg_ack))
            value[1] = 1'b1;
          else if (copy_clear && cfg_ack_age < SYNC_EDGES)
            mask[1] = 1'b0;
        end
        16'h0002: value = timeout;
        16'h0003: value = {12'd0, tick_shift};
        16'h0004: value = room_low;
        16'h0005: value = alert_mask;
        16'h0010: value = {7'd0, policy_address};
        16'h0011, 16'h0012, 16'h0013, 16'h0014: begin
          value = policy_data[16 * int'(address - 16'h0011) +: 16];
          if (!policy_settled() && (read_command_open || !policy_busy_known()))
            mask = 16'h0000;
        end
        16'h0015: begin
          value = {policy_busy(), 13'd0, policy_op};
          if (!policy_busy_known())
            mask[15] = 1'b0;
        end
        16'h0040: value = {12'd0, latency};
        16'h0041, 16'h0042, 16'h0043, 16'h0044: value = {7'd0, free_pages[int'(address - 16'h0041)]};
        default: value = 16'h0000;
      endcase
    endfunction

    // Perform the write of a whole frame
    function void write_register(input logic [15:0] address, input logic [15:0] data);
      bit policy_register;

      policy_register = (address >= 16'h0010 && address <= 16'h0015);
      if (policy_register && !policy_busy_known()) begin
        // A write while busy is unknown leaves the policy registers
        // unknown. The bench keeps such writes out.
        complain($sformatf("write of %h to %h while the policy handshake is unsettled", data, address));
        policy_unknown = 1;
        return;
      end
      case (address)
        16'h0001: begin
          enable = data[0];
          if (data[1])
            clear_pending = 1;
          copy_wanted = 1;
        end
        16'h0002: begin
          timeout = data;
          copy_wanted = 1;
        end
        16'h0003: begin
          tick_shift = data[3:0];
          copy_wanted = 1;
        end
        16'h0004: begin
          room_low = data;
          copy_wanted = 1;
        end
        16'h0005: begin
          alert_mask = data;
          copy_wanted = 1;
        end
        16'h0010: if (!policy_busy()) policy_address = data[8:0];
        16'h0011, 16'h0012, 16'h0013, 16'h0014:
          if (!policy_busy())
            policy_data[16 * int'(address - 16'h0011) +: 16] = data;
        16'h0015:
          if (!policy_busy() && (data == 16'd1 || data == 16'd2)) begin
            policy_op = data[1:0];
            policy_seq = ~policy_seq;
            policy_command_now = 1;
            read_command_open = (data == 16'd2);
          end
        default: ;
      endcase
    endfunction

    // Step one rising edge of ring_clk with the reset, the word and the core
    // side as sampled there. Afterwards stage[2] holds what the node drives.
    function void step(input bit reset_n, input bit valid, input logic [15:0] data, input core_side_t core);
      node_word_t word;
      logic [15:0] value;
      logic [15:0] mask;

      edge_count++;
      policy_command_now = 0;
      policy_command_maybe = 0;
      copy_before = config_copy();

      // Follow the acknowledges
      if (core.policy_ack != policy_ack) begin
        policy_ack = core.policy_ack;
        policy_ack_age = 0;
        if (policy_ack == policy_seq && read_command_open) begin
          if (policy_op == 2'd2)
            policy_data = core.policy_rdata;
          read_command_open = 0;
        end
      end else if (policy_ack_age < 1000) begin
        policy_ack_age++;
      end
      if (core.cfg_ack != cfg_ack) begin
        cfg_ack = core.cfg_ack;
        cfg_ack_age = 0;
      end else if (cfg_ack_age < 1000) begin
        cfg_ack_age++;
      end

      // Reset every register to its default and lose every word inside. A
      // policy command whose frame ended right before the reset may or may
      // not leave for the core, so the model follows the node there.
      if (!reset_n) begin
        if (effect_pending && effect_write && effect_address == 16'h0015 && (effect_data == 16'd1 || effect_data == 16'd2)
            && policy_busy_known() && !policy_busy() && core.policy_seq != policy_seq) begin
          policy_command_maybe = 1;
          policy_command_meant = {effect_data[1:0], policy_address, policy_data};
          policy_seq = core.policy_seq;
          commands_in_reset++;
        end
        foreach (stage[i])
          if (stage[i].valid && i < 2)
            lost_words++;
        foreach (stage[i])
          stage[i] = '{0, 16'h0000, 16'h0000};
        started = 1;
        restore_defaults();
        if (core.core_in_reset) begin
          policy_seq = 0;
          cfg_seq = 0;
          copy_clear = 0;
          policy_unknown = 0;
        end
        if (core.cfg_launched)
          complain("configuration copy launched during a ring reset");
        hunting = valid;
        last_valid = 0;
        frame_open = 0;
        effect_pending = 0;
        return;
      end

      // Check a copy to the core against the values that stood before this edge
      if (core.cfg_launched) begin
        if (!copy_wanted && !copy_maybe)
          complain("configuration copy launched with nothing to send");
        if (core.cfg_snapshot !== copy_before)
          complain($sformatf("configuration copy %h, expected %h", core.cfg_snapshot, copy_before));
        cfg_seq = ~cfg_seq;
        copy_clear = copy_before[53];
        clear_pending = 0;
        copy_wanted = 0;
        copy_maybe = (fall_window > 0);
      end
      if (fall_window > 0)
        fall_window--;

      // Act on the whole frame whose data word came at the last edge
      if (effect_pending) begin
        if (effect_write) begin
          write_register(effect_address, effect_data);
        end else if (effect_address >= 16'h0020 && effect_address < 16'h0020 + 16'(2 * COUNTERS)
                     && !effect_address[0]) begin
          kept_valid = 1;
          kept_index = int'(effect_address - 16'h0020) / 2;
          kept_high = counter[kept_index][31:16];
        end
        effect_pending = 0;
      end

      // Take a shadow refresh
      if (core.count_taken) begin
        if (core.count_index < COUNTERS)
          counter[core.count_index] = core.count_value;
        else if (core.count_index == COUNTERS)
          latency = core.count_value[3:0];
        else
          free_pages[core.count_index - COUNTERS - 1] = core.count_value[8:0];
      end

      // Place the word in its frame
      word = '{valid, data, 16'hFFFF};
      position = -1;
      if (valid) begin
        if (hunting) begin
          position = 3;
          hunted_words++;
        end else if (!last_valid || last_position == 2) begin
          position = 0;
        end else begin
          position = last_position + 1;
        end
      end else begin
        hunting = 0;
        if (frame_open)
          cut_frames++;
        frame_open = 0;
      end
      last_valid = valid;
      last_position = position;

      // Answer a frame for this node once its data word is in
      case (position)
        0: begin
          frame_open = (data[15:12] == OPCODE_WRITE || data[15:12] == OPCODE_READ) && data[7:0] == node_id;
          frame_write = (data[15:12] == OPCODE_WRITE);
        end
        1: if (frame_open) frame_address = data;
        2: if (frame_open) begin
          stage[1].word[15] = 1'b1;
          if (frame_write) begin
            answered_writes++;
          end else begin
            read_register(frame_address, value, mask);
            word.word = value;
            word.mask = mask;
            answered_reads++;
          end
          effect_pending = 1;
          effect_write = frame_write;
          effect_address = frame_address;
          effect_data = data;
          frame_open = 0;
        end
        default: ;
      endcase

      stage[2] = stage[1];
      stage[1] = stage[0];
      stage[0] = word;
    endfunction

    // Expect a copy after a core reset, once the node has seen have_config
    // fall. A copy launched while the fall crosses may or may not count
    // as that one, so one more copy is then allowed but not required.
    function void note_have_config_fall();
      fall_window = SYNC_EDGES + 1;
      copy_wanted = 1;
    endfunction

  endclass

endpackage
