// Register ring stop

module fxrx_ring_stop
  import fxrx_pkg::*;
#(
  parameter int CLIENTS = 16
) (
  input  logic clk,
  input  logic rst_n,

  // ring
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // core side
  input  logic core_reset_n,
  output logic bridge_request,
  output logic bridge_write,
  output logic [ADDRESS_BITS-1:0] bridge_address,
  output logic [DATA_BITS-1:0] bridge_write_data,
  input  logic bridge_acknowledge,
  input  logic [DATA_BITS-1:0] bridge_read_data,
  input  logic [1:0] bridge_status
);

  localparam logic [7:0] OPERATION_READ = 8'h01;
  localparam logic [7:0] OPERATION_WRITE = 8'h02;
  localparam logic [7:0] STATUS_DONE = 8'h80;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h81;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h83;
  localparam logic [7:0] STATUS_BAD_OPERATION = 8'h84;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_RING_ID = 16'h0000;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_RING_STATUS = 16'h0001;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_CORE_FIRST = 16'h0100;
  localparam logic [23:0] RING_ID_TAG = 24'h465852;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_WAIT_IDLE,
    STATE_REQUEST,
    STATE_RELEASE,
    STATE_RESPOND
  } stop_state_t;

  stop_state_t state;

  logic in_valid;
  logic [7:0] in_data;
  logic [2:0] in_index;
  logic [2:0] port_index;
  logic packet_start;
  logic packet_end;
  logic busy;
  logic start_take;
  logic start_forward;
  logic start_drop;
  logic forwarding;
  logic taking;

  logic operation_valid;
  logic acknowledge_sync;
  logic core_reset_sync;
  logic core_in_reset;
  logic dropped;
  logic clear_dropped;

  logic [7:0] response_status;
  logic [DATA_BITS-1:0] response_data;
  logic [2:0] response_index;
  logic [7:0] response_byte;

  // Synchronize the acknowledge and the core reset
  fxrx_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_acknowledge),
    .q     (acknowledge_sync)
  );

  fxrx_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_reset_sync)
  );

  assign core_in_reset = !core_reset_sync;

  // Register the ring input
  assign port_index = (in_valid && in_index != 3'd7) ? in_index + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_index <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_index <= port_index;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // Classify a packet at its first byte
  // Byte 0 alone cannot tell a response from a request with hop count 0, so
  // the decision also looks at bit 7 of byte 1 on the port. A forwarded byte
  // therefore passes the input register and the output register.
  assign packet_start = in_valid && in_index == 3'd0;
  assign packet_end = in_valid && in_index == 3'd7;
  assign busy = state != STATE_IDLE;
  assign start_take = packet_start && !busy && in_data == 8'd0 && !ring_in_data[7];
  assign start_forward = packet_start && !busy && !start_take;
  assign start_drop = packet_start && busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarding <= 1'b0;
      taking <= 1'b0;
    end else if (packet_start) begin
      forwarding <= start_forward;
      taking <= start_take;
    end else if (!in_valid || packet_end) begin
      forwarding <= 1'b0;
      taking <= 1'b0;
    end
  end

  // Capture the request fields
  // The fields have no reset, so that a ring reset cannot change them under a
  // request that the core side may still sample.
  always_ff @(posedge clk) begin
    if (taking && in_valid) begin
      case (in_index)
        3'd1: begin
          operation_valid <= in_data == OPERATION_READ || in_data == OPERATION_WRITE;
          bridge_write <= in_data == OPERATION_WRITE;
        end
        3'd2: bridge_address[15:8] <= in_data;
        3'd3: bridge_address[7:0] <= in_data;
        3'd4: bridge_write_data[31:24] <= in_data;
        3'd5: bridge_write_data[23:16] <= in_data;
        3'd6: bridge_write_data[15:8] <= in_data;
        default: bridge_write_data[7:0] <= in_data;
      endcase
    end
  end

  // Run the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      bridge_request <= 1'b0;
      response_index <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (taking && packet_end) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          response_index <= '0;
          if (!operation_valid || bridge_address < ADDRESS_CORE_FIRST || core_in_reset) begin
            state <= STATE_RESPOND;
          end else if (acknowledge_sync) begin
            state <= STATE_WAIT_IDLE;
          end else begin
            bridge_request <= 1'b1;
            state <= STATE_REQUEST;
          end
        end

        STATE_WAIT_IDLE: begin
          if (core_in_reset) begin
            state <= STATE_RESPOND;
          end else if (!acknowledge_sync) begin
            bridge_request <= 1'b1;
            state <= STATE_REQUEST;
          end
        end

        STATE_REQUEST: begin
          if (core_in_reset || acknowledge_sync) begin
            bridge_request <= 1'b0;
          end
          if (core_in_reset) begin
            state <= STATE_RESPOND;
          end else if (acknowledge_sync) begin
            state <= STATE_RELEASE;
          end
        end

        STATE_RELEASE: begin
          if (!acknowledge_sync) begin
            state <= STATE_RESPOND;
          end
        end

        default: begin
          response_index <= response_index + 3'd1;
          if (response_index == 3'd7) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Choose the response status and data
  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      response_data <= '0;
      if (!operation_valid) begin
        response_status <= STATUS_BAD_OPERATION;
      end else if (bridge_address == ADDRESS_RING_ID) begin
        response_status <= STATUS_DONE;
        if (!bridge_write) begin
          response_data <= {RING_ID_TAG, 8'(CLIENTS)};
        end
      end else if (bridge_address == ADDRESS_RING_STATUS) begin
        response_status <= STATUS_DONE;
        if (!bridge_write) begin
          response_data <= {30'd0, dropped, core_in_reset};
        end
      end else if (bridge_address < ADDRESS_CORE_FIRST) begin
        response_status <= STATUS_BAD_ADDRESS;
      end else begin
        response_status <= STATUS_CORE_RESET;
      end
    end else if (state == STATE_REQUEST && !core_in_reset && acknowledge_sync) begin
      response_status <= {6'b100000, bridge_status};
      response_data <= bridge_read_data;
    end
  end

  // Keep the dropped flag
  assign clear_dropped = state == STATE_DECODE && operation_valid && bridge_write
                         && bridge_address == ADDRESS_RING_STATUS && bridge_write_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (start_drop) begin
      dropped <= 1'b1;
    end else if (clear_dropped) begin
      dropped <= 1'b0;
    end
  end

  // Drive the ring output
  always_comb begin
    case (response_index)
      3'd0: response_byte = 8'd0;
      3'd1: response_byte = response_status;
      3'd2: response_byte = bridge_address[15:8];
      3'd3: response_byte = bridge_address[7:0];
      3'd4: response_byte = response_data[31:24];
      3'd5: response_byte = response_data[23:16];
      3'd6: response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else if (state == STATE_RESPOND) begin
      ring_out_valid <= 1'b1;
    end else if (packet_start) begin
      ring_out_valid <= start_forward;
    end else begin
      ring_out_valid <= in_valid && forwarding;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_RESPOND) begin
      ring_out_data <= response_byte;
    end else if (packet_start && !ring_in_data[7]) begin
      ring_out_data <= in_data - 8'd1;
    end else begin
      ring_out_data <= in_data;
    end
  end

  // Check the handshake
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (state == STATE_DECODE || state == STATE_WAIT_IDLE) begin
        assert (!bridge_request);
      end
      if (bridge_request) begin
        assert (state == STATE_REQUEST);
      end
      if (state == STATE_RESPOND) begin
        assert (!forwarding);
      end
    end
  end

endmodule
