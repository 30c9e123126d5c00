// Register ring master

module fxrx_ring_master
  import fxrx_tb_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [7:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // response window after the last request byte, with one cycle for the output register
  localparam int RESPONSE_CYCLES = 17;
  localparam int TIMEOUT_CYCLES = 64;

  // packets seen on ring_out, byte 0 in bits [63:56]
  logic [63:0] received[$];
  longint received_first_cycle[$];
  longint ring_cycle = 0;
  logic [63:0] assembling = '0;
  int assembled = 0;
  longint assembling_first_cycle = 0;
  int truncated = 0;
  int errors = 0;
  int accesses = 0;
  int worst_latency = 0;
  longint last_request_cycle = 0;
  realtime last_request_time = 0.0;
  longint last_send_first_cycle = 0;
  bit reset_seen = 1'b0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  // Collect whole packets from ring_out
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      reset_seen <= 1'b1;
      if (assembled != 0) begin
        truncated <= truncated + 1;
      end
      assembled <= 0;
    end else if (ring_out_valid === 1'b1) begin
      if (assembled == 0) begin
        assembling_first_cycle <= ring_cycle;
      end
      if (assembled == 7) begin
        received.push_back({assembling[55:0], ring_out_data});
        received_first_cycle.push_back(assembling_first_cycle);
        assembled <= 0;
      end else begin
        assembling <= {assembling[55:0], ring_out_data};
        assembled <= assembled + 1;
      end
    end else begin
      if (assembled != 0) begin
        truncated <= truncated + 1;
        $display("[ring] ERROR: packet cut after %0d bytes at %0.1f ns", assembled, $realtime);
        errors <= errors + 1;
      end
      if (ring_out_valid !== 1'b0) begin
        $display("[ring] ERROR: ring_out_valid is %b at %0.1f ns", ring_out_valid, $realtime);
        errors <= errors + 1;
      end
      assembled <= 0;
    end
  end

  // Send one packet on eight consecutive cycles
  task automatic send_packet(input logic [63:0] packet);
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[63 - 8 * i -: 8];
      if (i == 0) begin
        last_send_first_cycle = ring_cycle;
      end
    end
    last_request_cycle = ring_cycle;
    last_request_time = $realtime;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // Wait for one packet on ring_out, found stays 0 on a timeout or ring reset
  task automatic wait_packet(input int timeout, output logic [63:0] packet, output bit found,
                            output longint first_cycle);
    int waited = 0;
    found = 1'b0;
    packet = '0;
    first_cycle = 0;
    while (!found && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
      if (received.size() != 0) begin
        packet = received.pop_front();
        first_cycle = received_first_cycle.pop_front();
        found = 1'b1;
      end else if (!ring_rst_n) begin
        return;
      end
    end
  endtask

  // One register access: request, then wait for its response
  task automatic access(input logic [7:0] operation, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] read_data);
    logic [63:0] response;
    bit found;
    int latency;
    int waited;
    status = STATUS_NONE;
    read_data = '0;
    if (received.size() != 0) begin
      $display("[ring] ERROR: unexpected packet %016h before access at %0.1f ns", received[0], $realtime);
      errors++;
      received.delete();
      received_first_cycle.delete();
    end
    reset_seen = 1'b0;
    send_packet({8'h00, operation, address, data});
    accesses++;
    found = 1'b0;
    waited = 0;
    while (!found && waited < TIMEOUT_CYCLES) begin
      @(negedge ring_clk);
      waited++;
      if (received.size() != 0) begin
        response = received.pop_front();
        latency = int'(received_first_cycle.pop_front() - last_request_cycle);
        found = 1'b1;
      end else if (reset_seen) begin
        return;
      end
    end
    if (!found) begin
      return;
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (latency > RESPONSE_CYCLES) begin
      $display("[ring] ERROR: response to %04h came %0d cycles after the request", address, latency);
      errors++;
    end
    if (response[63:56] != 8'h00 || response[55] != 1'b1 || response[47:32] != address) begin
      $display("[ring] ERROR: response %016h does not answer request %02h %04h", response, operation, address);
      errors++;
    end
    status = response[55:48];
    read_data = response[31:0];
    if ((operation != OP_READ || status != STATUS_DONE) && read_data != 32'd0) begin
      $display("[ring] ERROR: response %016h to %02h %04h carries data", response, operation, address);
      errors++;
    end
  endtask

  function automatic void clear_received();
    received.delete();
    received_first_cycle.delete();
  endfunction

endmodule
