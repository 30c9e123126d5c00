// Credit returns

module fxrx_credit_input
  import fxrx_pkg::*;
#(
  parameter int CLIENTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [GRANTS-1:0] credit_valid,
  input  logic [GRANTS-1:0][CLIENT_BITS-1:0] credit_client,
  output logic [CLIENTS-1:0][2:0] credit_add,
  output logic [CLIENTS-1:0] credit_returning
);

  logic [GRANTS-1:0] valid_q;
  logic [GRANTS-1:0][CLIENT_BITS-1:0] client_q;
  logic [CLIENTS-1:0][2:0] add_next;

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      client_q <= '0;
    end else begin
      valid_q <= credit_valid;
      client_q <= credit_client;
    end
  end

  // count the returns of each client
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      add_next[c] = '0;
      for (int k = 0; k < GRANTS; k++) begin
        if (valid_q[k] && client_q[k] == CLIENT_BITS'(c)) begin
          add_next[c] = add_next[c] + 3'd1;
        end
      end
    end
  end

  // The arbiter's pick only asks whether a client has a return, so that
  // flag is registered beside the count rather than decoded from it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_add <= '0;
      credit_returning <= '0;
    end else begin
      credit_add <= add_next;
      for (int c = 0; c < CLIENTS; c++) begin
        credit_returning[c] <= |add_next[c];
      end
    end
  end

endmodule
