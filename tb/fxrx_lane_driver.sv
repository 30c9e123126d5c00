// Block lane driver

module fxrx_lane_driver
  import fxrx_tb_pkg::*;
(
  input  logic core_clk,
  output logic [7:0] lane_valid,
  output logic [55:0] lane_slot,
  output logic [527:0] lane_block
);
  timeunit 1ns;
  timeprecision 1ps;

  // stream contents
  localparam int MODE_PACKETS = 0;
  localparam int MODE_IDLE = 1;
  localparam int MODE_REMOTE_FAULT = 2;
  localparam int MODE_DATA = 3;
  localparam int MODE_SLOT_TABLE = 4;

  localparam int PHASE_GAP = 0;
  localparam int PHASE_START = 1;
  localparam int PHASE_DATA = 2;
  localparam int PHASE_TERMINATE = 3;

  // group stream
  bit running = 1'b0;
  int slot_client[SLOTS];
  int slot_pointer = 0;
  int positions_per_cycle = 5;
  int positions_queue[$];
  int gap_period = 0;
  int extra_period = 0;
  longint position_count = 0;
  bit scatter = 1'b0;
  bit pack_high = 1'b0;
  bit toggle_payload = 1'b0;
  logic [63:0] toggle_pattern = 64'h5A5A_A5A5_3C3C_C3C3;
  bit inject_unassigned = 1'b0;
  int high_slot_per_mille = 0;
  int probe_blocks = 0;
  int unsigned random_state = 32'h1234_5678;

  // client streams
  int mode[CLIENTS];
  int phase[CLIENTS];
  int phase_count[CLIENTS];
  int packet_min[CLIENTS];
  int packet_max[CLIENTS];
  int gap_min[CLIENTS];
  int gap_max[CLIENTS];
  int ordered_per_mille[CLIENTS];
  int bad_per_mille[CLIENTS];
  int budget[CLIENTS];
  bit stopped[CLIENTS];
  int unsigned block_number[CLIENTS];

  // fixed block of each slot, sent by clients in MODE_SLOT_TABLE
  logic [65:0] slot_block[SLOTS];

  // counts
  longint cycle = 0;
  longint unassigned_sent = 0;
  longint high_slots_sent = 0;
  longint bad_sent = 0;
  int errors = 0;

  // At most one block of a slot in 16 cycles, and at most 5k + 3 blocks in
  // any k cycles, kept as a bucket of 8 that refills by 5 a cycle
  longint slot_last_cycle[SLOTS];
  int tokens = 8;

  // A far end 200 ppm fast sends one position more every extra_period cycles, within the
  // 5k + 3 + ceil(k / 1300) blocks of the interface guide (Block lanes in). For 16 cycles after
  // such a cycle a slot may come back after 15 cycles.
  longint extra_cycle = -100;

  initial begin
    lane_valid = '0;
    lane_slot = '0;
    lane_block = '0;
    foreach (slot_client[s]) begin
      slot_client[s] = NO_CLIENT;
      slot_last_cycle[s] = -100;
      slot_block[s] = idle_block();
    end
    for (int c = 0; c < CLIENTS; c++) begin
      mode[c] = MODE_PACKETS;
      phase[c] = PHASE_GAP;
      phase_count[c] = 2;
      packet_min[c] = 8;
      packet_max[c] = 40;
      gap_min[c] = 1;
      gap_max[c] = 4;
      ordered_per_mille[c] = 0;
      bad_per_mille[c] = 0;
      budget[c] = -1;
      stopped[c] = 1'b0;
      block_number[c] = 0;
    end
  end

  function automatic void seed(int unsigned value);
    random_state = (value == 0) ? 32'h1234_5678 : value;
  endfunction

  // Set a client's stream
  function automatic void set_packets(int client, int length_min, int length_max, int idle_min, int idle_max,
                                      int ordered = 0);
    mode[client] = MODE_PACKETS;
    packet_min[client] = length_min;
    packet_max[client] = length_max;
    gap_min[client] = idle_min;
    gap_max[client] = idle_max;
    ordered_per_mille[client] = ordered;
  endfunction

  function automatic void set_mode(int client, int new_mode);
    mode[client] = new_mode;
  endfunction

  // Restart a stream with a start block or with idles
  function automatic void restart_stream(int client, bit with_start, int idles = 2);
    phase[client] = with_start ? PHASE_START : PHASE_GAP;
    phase_count[client] = with_start ? 0 : idles;
  endfunction

  // One round of 80 slots that starts with 8 blocks in one cycle, after an
  // empty cycle so that no slot comes back within 16 cycles
  function automatic void queue_burst_round();
    positions_queue.push_back(0);
    positions_queue.push_back(8);
    for (int i = 0; i < 14; i++) begin
      positions_queue.push_back(5);
    end
    positions_queue.push_back(2);
  endfunction

  function automatic logic [63:0] payload(int client);
    logic [63:0] value;
    if (toggle_payload) begin
      // Complement every bit from one cycle to the next on every lane, and keep a
      // short tag so that order is still checked.
      value = (cycle[0] ? ~toggle_pattern : toggle_pattern) ^ {48'd0, 5'(client), 11'(block_number[client])};
    end else begin
      value = {next_random(random_state), 5'(client), 27'(block_number[client])};
    end
    return value;
  endfunction

  function automatic logic [55:0] control_tag(int client);
    return {5'(client), 3'd0, 16'(next_random(random_state)), 32'(block_number[client])};
  endfunction

  // Next block of a client's stream
  function automatic logic [65:0] next_block(int client);
    logic [65:0] block;
    block_number[client]++;
    if (mode[client] == MODE_IDLE) begin
      return idle_block();
    end
    if (mode[client] == MODE_REMOTE_FAULT) begin
      return remote_fault_block();
    end
    if (mode[client] == MODE_DATA) begin
      // Send the idles left by a restart, then data of all ones and all zeros in turn
      if (phase_count[client] > 0) begin
        phase_count[client]--;
        return idle_block();
      end
      return data_block(block_number[client][0] ? '1 : '0);
    end
    case (phase[client])
      PHASE_GAP: begin
        if (phase_count[client] > 0) begin
          phase_count[client]--;
          if (random_range(random_state, 1, 1000) <= ordered_per_mille[client]) begin
            block = ordered_set_block(8'(client), 8'h00, 8'h00, 4'h0);
          end else begin
            block = idle_block();
          end
          if (phase_count[client] == 0) begin
            phase[client] = PHASE_START;
          end
          return block;
        end
        phase[client] = PHASE_START;
        return next_block_start(client);
      end
      PHASE_START: begin
        return next_block_start(client);
      end
      PHASE_DATA: begin
        phase_count[client]--;
        if (phase_count[client] <= 0) begin
          phase[client] = PHASE_TERMINATE;
        end
        return data_block(payload(client));
      end
      default: begin
        phase[client] = PHASE_GAP;
        phase_count[client] = random_range(random_state, gap_min[client], gap_max[client]);
        if (phase_count[client] == 0) begin
          phase[client] = PHASE_START;
        end
        return terminate_block(int'(next_random(random_state) % 8), control_tag(client));
      end
    endcase
  endfunction

  function automatic logic [65:0] next_block_start(int client);
    phase[client] = PHASE_DATA;
    phase_count[client] = random_range(random_state, packet_min[client], packet_max[client]);
    if (phase_count[client] <= 0) begin
      phase[client] = PHASE_TERMINATE;
    end
    return start_block(control_tag(client));
  endfunction

  // Replace a block by one that fails the block check
  function automatic logic [65:0] bad_block(logic [65:0] block);
    logic [7:0] block_type;
    case (next_random(random_state) % 3)
      0: return {block[65:2], 2'b00};
      1: return {block[65:2], 2'b11};
      default: begin
        do begin
          block_type = 8'(next_random(random_state));
        end while (valid_control_type(block_type));
        return {block[65:10], block_type, 2'b01};
      end
    endcase
  endfunction

  // Drive one cycle of lanes
  always @(negedge core_clk) begin
    int positions;
    int count;
    int slots[LANES];
    logic [65:0] blocks[LANES];
    int lanes[LANES];
    int client;
    int slot;
    logic [65:0] block;

    count = 0;
    tokens = (tokens + 5 > 8) ? 8 : tokens + 5;
    if (running) begin
      positions = (positions_queue.size() != 0) ? positions_queue.pop_front() : positions_per_cycle;
      if (extra_period > 0 && cycle % extra_period == extra_period - 1) begin
        positions++;
        tokens++;
        extra_cycle = cycle;
      end
      for (int p = 0; p < positions; p++) begin
        position_count++;
        if (gap_period > 0 && position_count % gap_period == 0) begin
          continue;
        end
        slot = slot_pointer;
        slot_pointer = (slot_pointer + 1) % SLOTS;
        client = slot_client[slot];
        if (client != NO_CLIENT) begin
          if (stopped[client] || budget[client] == 0) begin
            continue;
          end
          block = (mode[client] == MODE_SLOT_TABLE) ? slot_block[slot] : next_block(client);
          if (budget[client] > 0) begin
            budget[client]--;
          end
          if (bad_per_mille[client] > 0 && random_range(random_state, 1, 1000) <= bad_per_mille[client]) begin
            block = bad_block(block);
            bad_sent++;
          end
        end else if (inject_unassigned) begin
          block = data_block({next_random(random_state), next_random(random_state)});
          // A corrupted slot number above 79 takes the place of some blocks
          if (random_range(random_state, 1, 1000) <= high_slot_per_mille) begin
            slot = random_range(random_state, SLOTS, 127);
            high_slots_sent++;
          end else begin
            unassigned_sent++;
          end
        end else begin
          continue;
        end
        if (slot < SLOTS) begin
          if (cycle - slot_last_cycle[slot] < ((cycle - extra_cycle < 16) ? 15 : 16)) begin
            $display("[lanes] ERROR: slot %0d sent twice within 16 cycles at %0.1f ns", slot, $realtime);
            errors++;
          end
          slot_last_cycle[slot] = cycle;
        end
        slots[count] = slot;
        blocks[count] = block;
        count++;
      end
    end else begin
      // Blocks on slot 127 while the stream is off, to see which edges take lanes
      for (int i = 0; i < probe_blocks && i < LANES; i++) begin
        slots[count] = 127;
        blocks[count] = data_block({next_random(random_state), next_random(random_state)});
        count++;
      end
    end
    if (count > tokens) begin
      $display("[lanes] ERROR: %0d blocks in one cycle break the 5k+3 limit at %0.1f ns", count, $realtime);
      errors++;
    end
    tokens -= count;

    // Place blocks in order, on the top lanes when packed high, on any lanes when scattered
    for (int i = 0, l = 0; i < count; i++) begin
      if (pack_high) begin
        l = LANES - count + i;
      end else if (scatter) begin
        while (l < LANES - (count - i) && random_range(random_state, 0, 2) == 0) begin
          l++;
        end
      end
      lanes[i] = l;
      l++;
    end
    lane_valid = '0;
    for (int i = 0; i < count; i++) begin
      lane_valid[lanes[i]] = 1'b1;
      lane_slot[7 * lanes[i] +: 7] = 7'(slots[i]);
      lane_block[66 * lanes[i] +: 66] = blocks[i];
    end
    cycle++;
  end

endmodule
