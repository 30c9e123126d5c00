// Testbench constants and block functions

package fxrx_tb_pkg;

  // sizes of this build
`ifdef FXRX_TB_CLIENTS
  localparam int CLIENTS = `FXRX_TB_CLIENTS;
`else
  localparam int CLIENTS = 16;
`endif
  localparam int LANES = 8;
  localparam int PAIRS = 4;
  localparam int SLOTS = 80;
  localparam int NO_CLIENT = -1;

  // ring operations and status
  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] STATUS_NONE = 8'h00;
  localparam logic [7:0] STATUS_DONE = 8'h80;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h81;
  localparam logic [7:0] STATUS_REFUSED = 8'h82;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h83;
  localparam logic [7:0] STATUS_BAD_OPERATION = 8'h84;

  // registers
  localparam logic [15:0] REG_RING_ID = 16'h0000;
  localparam logic [15:0] REG_RING_STATUS = 16'h0001;
  localparam logic [15:0] REG_CONTROL = 16'h0100;
  localparam logic [15:0] REG_STATUS = 16'h0101;
  localparam logic [15:0] REG_SLOT_DROPS = 16'h0102;
  localparam logic [15:0] REG_BAD_BLOCKS = 16'h0103;
  localparam logic [15:0] REG_PARITY_ERRORS = 16'h0104;
  localparam logic [15:0] REG_QUEUE_LOST = 16'h0105;
  localparam logic [15:0] REG_QUEUE_PEAK = 16'h0106;
  localparam logic [15:0] REG_BIST_CONTROL = 16'h0108;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0109;
  localparam logic [15:0] REG_CALENDAR_A = 16'h0200;
  localparam logic [15:0] REG_CALENDAR_B = 16'h0300;
  localparam int CLIENT_CONTROL = 0;
  localparam int CLIENT_REGION = 1;
  localparam int CLIENT_THRESHOLD = 2;
  localparam int CLIENT_START = 3;
  localparam int CREDIT_POOL = 4;
  localparam int CLIENT_STATUS = 5;
  localparam int CLIENT_FAULTS = 6;
  localparam logic [31:0] RING_ID_VALUE = {24'h465852, 8'(CLIENTS)};

  // client states in CLIENT_STATUS
  localparam int STATE_DISABLED = 0;
  localparam int STATE_FILLING = 1;
  localparam int STATE_RUNNING = 2;
  localparam int STATE_FAULT = 3;

  // block types
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_ORDERED = 8'h4B;

  function automatic logic [15:0] client_register(int client, int offset);
    return 16'(16'h0400 + 8 * client + offset);
  endfunction

  function automatic logic [15:0] calendar_register(bit calendar_b, int slot);
    return (calendar_b ? REG_CALENDAR_B : REG_CALENDAR_A) + 16'(slot);
  endfunction

  // block builders
  function automatic logic [65:0] data_block(logic [63:0] payload);
    return {payload, 2'b10};
  endfunction

  function automatic logic [65:0] control_block(logic [7:0] block_type, logic [55:0] rest);
    return {rest, block_type, 2'b01};
  endfunction

  function automatic logic [65:0] idle_block();
    return control_block(TYPE_IDLE, 56'd0);
  endfunction

  function automatic logic [65:0] error_block();
    return control_block(TYPE_IDLE, {8{7'h1E}});
  endfunction

  function automatic logic [65:0] ordered_set_block(logic [7:0] d1, logic [7:0] d2, logic [7:0] d3, logic [3:0] o_code);
    return control_block(TYPE_ORDERED, {28'd0, o_code, d3, d2, d1});
  endfunction

  function automatic logic [65:0] local_fault_block();
    return ordered_set_block(8'h00, 8'h00, 8'h01, 4'h0);
  endfunction

  function automatic logic [65:0] remote_fault_block();
    return ordered_set_block(8'h00, 8'h00, 8'h02, 4'h0);
  endfunction

  function automatic logic [65:0] start_block(logic [55:0] data);
    return control_block(TYPE_START, data);
  endfunction

  function automatic logic [7:0] terminate_type(int index);
    case (index % 8)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic logic [65:0] terminate_block(int index, logic [55:0] data);
    return control_block(terminate_type(index), data);
  endfunction

  // block classes
  function automatic bit is_control(logic [65:0] block);
    return block[1:0] == 2'b01;
  endfunction

  function automatic bit valid_control_type(logic [7:0] block_type);
    case (block_type)
      8'h1E, 8'h78, 8'h4B, 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_idle(logic [65:0] block);
    return is_control(block) && block[9:2] == TYPE_IDLE && block[65:10] == 56'd0;
  endfunction

  function automatic bit is_ordered_set(logic [65:0] block);
    return is_control(block) && block[9:2] == TYPE_ORDERED;
  endfunction

  function automatic bit is_start(logic [65:0] block);
    return is_control(block) && block[9:2] == TYPE_START;
  endfunction

  function automatic bit is_terminate(logic [65:0] block);
    if (!is_control(block)) begin
      return 1'b0;
    end
    case (block[9:2])
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_local_fault(logic [65:0] block);
    return block === local_fault_block();
  endfunction

  function automatic bit is_boundary(logic [65:0] block);
    return is_idle(block) || is_ordered_set(block) || is_start(block);
  endfunction

  // Insertion may follow an idle, a terminate or an ordered set
  function automatic bit is_insertion_anchor(logic [65:0] block);
    return is_idle(block) || is_terminate(block) || is_ordered_set(block);
  endfunction

  // Apply the input block check
  function automatic logic [65:0] checked_block(logic [65:0] block);
    if (block[1:0] == 2'b10) begin
      return block;
    end
    if (block[1:0] == 2'b01 && valid_control_type(block[9:2])) begin
      return block;
    end
    return error_block();
  endfunction

  function automatic bit is_bad_block(logic [65:0] block);
    return checked_block(block) !== block;
  endfunction

  function automatic string block_text(logic [65:0] block);
    if (block[1:0] == 2'b10) begin
      return $sformatf("data %016h", block[65:2]);
    end
    if (is_idle(block)) begin
      return "idle";
    end
    if (is_local_fault(block)) begin
      return "local fault";
    end
    if (block === error_block()) begin
      return "error";
    end
    return $sformatf("control %02h %014h (sync %b)", block[9:2], block[65:10], block[1:0]);
  endfunction

  // xorshift generator, seeded per run
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(ref int unsigned state, input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random(state) % 32'(high - low + 1));
  endfunction

  function automatic int popcount66(logic [65:0] value);
    int count = 0;
    for (int i = 0; i < 66; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

endpackage
