// Read calendar walker

module fxrx_pacer
  import fxrx_pkg::*;
#(
  parameter int CLIENTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  output logic [3:0] walk_group,
  output logic walk_wrap,
  input  logic [WALK_SLOTS-1:0] walk_entry_valid,
  input  logic [WALK_SLOTS-1:0][CLIENT_BITS-1:0] walk_entry_client,
  output logic [CLIENTS-1:0][PACE_ADD_BITS-1:0] pace_add
);

  logic [WALK_SLOTS-1:0] entry_valid;
  logic [WALK_SLOTS-1:0][CLIENT_BITS-1:0] entry_client;
  logic [CLIENTS-1:0][PACE_ADD_BITS-1:0] add_next;

  // step one group of five slots a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_group <= '0;
    end else begin
      walk_group <= walk_group + 4'd1;
    end
  end

  assign walk_wrap = (walk_group == '0);

  // register the group's entries
  // The lookup spans both calendars, so its entries are held for a cycle before they are
  // counted. Every addition then comes one cycle later, which leaves the rate unchanged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= walk_entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_client <= walk_entry_client;
  end

  // count the group's blocks for each client
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      add_next[c] = '0;
      for (int s = 0; s < WALK_SLOTS; s++) begin
        if (entry_valid[s] && entry_client[s] == CLIENT_BITS'(c)) begin
          add_next[c] = add_next[c] + PACE_ADD_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_add <= '0;
    end else begin
      pace_add <= add_next;
    end
  end

endmodule
