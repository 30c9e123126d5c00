// Qufu-FXRX constants

package fxrx_pkg;

  // lanes, slots, clients
  localparam int LANES = 8;
  localparam int SLOTS = 80;
  localparam int SLOT_BITS = 7;
  localparam int CLIENT_BITS = 5;
  localparam int WALK_SLOTS = 5;
  localparam int WALK_GROUPS = 16;

  // blocks
  localparam int BLOCK_BITS = 66;
  localparam int KIND_BITS = 3;
  localparam logic [2:0] KIND_DATA = 3'd0;
  localparam logic [2:0] KIND_IDLE = 3'd1;
  localparam logic [2:0] KIND_ORDERED = 3'd2;
  localparam logic [2:0] KIND_START = 3'd3;
  localparam logic [2:0] KIND_TERMINATE = 3'd4;
  localparam logic [2:0] KIND_CONTROL = 3'd5;

  // buffer
  localparam int BANKS = 7;
  localparam int BANK_BITS = 3;
  localparam int ROW_BITS = 8;
  localparam int PAYLOAD_BITS = 128;
  localparam int SIDE_BITS = 32;
  localparam int QUEUE_BITS = 6;
  localparam int WRITE_PORTS = 4;

  // read side
  localparam int GRANTS = 4;
  localparam int GRANT_COUNT_BITS = 3;
  localparam int READABLE_BITS = 4;
  localparam int PACE_BITS = 6;
  localparam int PACE_LIMIT_MIN = 16;
  localparam int PACE_ADD_BITS = 3;

  // client context
  localparam int EPOCH_BITS = 2;
  localparam int LAP_BITS = 9;
  localparam int FILL_BITS = 11;
  localparam int CREDIT_BITS = 8;
  localparam logic [1:0] STATE_DISABLED = 2'd0;
  localparam logic [1:0] STATE_FILLING = 2'd1;
  localparam logic [1:0] STATE_RUNNING = 2'd2;
  localparam logic [1:0] STATE_FAULT = 2'd3;

  // register access
  localparam int ADDRESS_BITS = 16;
  localparam int DATA_BITS = 32;
  localparam logic [1:0] ACCESS_DONE = 2'd0;
  localparam logic [1:0] ACCESS_BAD_ADDRESS = 2'd1;
  localparam logic [1:0] ACCESS_REFUSED = 2'd2;

  // memory BIST
  localparam int MACROS = 14;

endpackage
