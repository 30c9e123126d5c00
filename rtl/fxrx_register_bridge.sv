// Register crossing, core side

module fxrx_register_bridge
  import fxrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ring side
  input  logic bridge_request,
  input  logic bridge_write,
  input  logic [ADDRESS_BITS-1:0] bridge_address,
  input  logic [DATA_BITS-1:0] bridge_write_data,
  output logic bridge_acknowledge,
  output logic [DATA_BITS-1:0] bridge_read_data,
  output logic [1:0] bridge_status,

  // register access
  output logic access_valid,
  output logic access_write,
  output logic [ADDRESS_BITS-1:0] access_address,
  output logic [DATA_BITS-1:0] access_write_data,
  input  logic access_ready,
  input  logic [DATA_BITS-1:0] access_read_data,
  input  logic [1:0] access_status
);

  logic request_sync;
  logic in_flight;
  logic issue;

  fxrx_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_request),
    .q     (request_sync)
  );

  assign issue = request_sync && !bridge_acknowledge && !in_flight;

  // Issue one access a request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      in_flight <= 1'b0;
      bridge_acknowledge <= 1'b0;
    end else begin
      access_valid <= issue;
      if (issue) begin
        in_flight <= 1'b1;
      end else if (access_ready) begin
        in_flight <= 1'b0;
      end
      if (access_ready) begin
        bridge_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        bridge_acknowledge <= 1'b0;
      end
    end
  end

  // Sample the held fields
  // The ring side holds them while the request is high, and the crossing
  // constraints settle them a cycle before the request leaves the synchronizer.
  always_ff @(posedge clk) begin
    if (issue) begin
      access_write <= bridge_write;
      access_address <= bridge_address;
      access_write_data <= bridge_write_data;
    end
  end

  // Hold the answer while acknowledging
  always_ff @(posedge clk) begin
    if (access_ready) begin
      bridge_read_data <= access_read_data;
      bridge_status <= access_status;
    end
  end

  // Check the access sequence
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (issue) begin
        assert (!in_flight && !access_valid);
      end
      if (access_ready) begin
        assert (in_flight && !access_valid);
      end
    end
  end

endmodule
