// Block lane input, W0 and W1

module fxrx_lane_input
  import fxrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES*SLOT_BITS-1:0] lane_slot,
  input  logic [LANES*BLOCK_BITS-1:0] lane_block,

  output logic [LANES-1:0] w0_valid,
  output logic [LANES-1:0] w0_first,
  output logic [LANES-1:0][SLOTS/8-1:0] w0_slot_group,
  output logic [LANES-1:0][7:0] w0_slot_member,
  input  logic [LANES-1:0] lookup_valid,
  input  logic [LANES-1:0][CLIENT_BITS-1:0] lookup_client,

  output logic [LANES-1:0] w1_valid,
  output logic [LANES-1:0][CLIENT_BITS-1:0] w1_client,
  output logic [LANES-1:0][KIND_BITS-1:0] w1_kind,
  output logic [LANES-1:0][BLOCK_BITS-1:0] w1_block,
  output logic [3:0] slot_drop_count,
  output logic [3:0] bad_block_count
);

  logic [LANES-1:0][BLOCK_BITS-1:0] w0_block;
  logic [LANES-1:0][BLOCK_BITS-1:0] checked_block;
  logic [LANES-1:0][KIND_BITS-1:0] kind;
  logic [LANES-1:0] bad;
  logic [LANES-1:0] slot_drop;
  logic [3:0] bad_blocks;
  logic [LANES-1:0][SLOT_BITS-1:0] slot;
  logic [LANES-1:0][SLOTS/8-1:0] slot_group;
  logic [LANES-1:0][7:0] slot_member;
  logic [LANES-1:0] first;

  // add as a tree
  function automatic logic [3:0] count_lanes(input logic [LANES-1:0] mask);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int pair = 0; pair < 4; pair++) begin
      pairs[pair] = 2'(mask[2*pair]) + 2'(mask[2*pair+1]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      quads[quad] = 3'(pairs[2*quad]) + 3'(pairs[2*quad+1]);
    end
    return 4'(quads[0]) + 4'(quads[1]);
  endfunction

  // decode the slots as they enter
  // W0 holds each slot as a group of eight and a member one-hot, so that the calendar lookup
  // in W0 starts from flops. A slot above 79 decodes to no group and is dropped.
  assign slot = lane_slot;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < SLOTS / 8; group++) begin
        slot_group[lane][group] = slot[lane][SLOT_BITS-1:3] == 4'(group);
      end
      for (int member = 0; member < 8; member++) begin
        slot_member[lane][member] = slot[lane][2:0] == 3'(member);
      end
      first[lane] = lane_valid[lane] && slot[lane] == '0;
    end
  end

  // register the ports (W0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w0_valid <= '0;
      w0_first <= '0;
    end else begin
      w0_valid <= lane_valid;
      w0_first <= first;
    end
  end

  // Hold the slot decode as a complement. The flops have an inverted output only, so the
  // outputs then need no inverter, and the inverted input is folded into the decode.
  logic [LANES-1:0][SLOTS/8-1:0] slot_group_inverted;
  logic [LANES-1:0][7:0] slot_member_inverted;

  always_ff @(posedge clk) begin
    slot_group_inverted <= ~slot_group;
    slot_member_inverted <= ~slot_member;
    w0_block <= lane_block;
  end

  assign w0_slot_group = ~slot_group_inverted;
  assign w0_slot_member = ~slot_member_inverted;

  // check each block
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    fxrx_block_check u_block_check (
      .block         (w0_block[lane]),
      .checked_block (checked_block[lane]),
      .kind          (kind[lane]),
      .bad           (bad[lane])
    );
  end

  // count bad blocks
  assign bad_blocks = count_lanes(w0_valid & bad);

  // register W1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= '0;
      slot_drop <= '0;
      bad_block_count <= '0;
    end else begin
      w1_valid <= w0_valid & lookup_valid;
      slot_drop <= w0_valid & ~lookup_valid;
      bad_block_count <= bad_blocks;
    end
  end

  // count slot drops a cycle after W1
  // The count is a status count, so the calendar lookup only has to reach the drop flags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_drop_count <= '0;
    end else begin
      slot_drop_count <= count_lanes(slot_drop);
    end
  end

  // hold the checked blocks as complements too
  logic [LANES-1:0][KIND_BITS-1:0] kind_inverted;
  logic [LANES-1:0][BLOCK_BITS-1:0] block_inverted;

  always_ff @(posedge clk) begin
    w1_client <= lookup_client;
    kind_inverted <= ~kind;
    block_inverted <= ~checked_block;
  end

  assign w1_kind = ~kind_inverted;
  assign w1_block = ~block_inverted;

endmodule
