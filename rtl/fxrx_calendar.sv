// Calendars A and B

module fxrx_calendar
  import fxrx_pkg::*;
#(
  parameter int CLIENTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // write side lookups
  input  logic [LANES-1:0] w0_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] w0_slot,
  output logic [LANES-1:0] lookup_valid,
  output logic [LANES-1:0][CLIENT_BITS-1:0] lookup_client,

  // read side walk
  input  logic [3:0] walk_group,
  input  logic walk_wrap,
  output logic [WALK_SLOTS-1:0] walk_entry_valid,
  output logic [WALK_SLOTS-1:0][CLIENT_BITS-1:0] walk_entry_client,

  // configuration
  input  logic calendar_select,
  input  logic calendar_write,
  input  logic calendar_write_b,
  input  logic [SLOT_BITS-1:0] calendar_write_slot,
  input  logic [5:0] calendar_write_data,
  input  logic calendar_read_b,
  input  logic [SLOT_BITS-1:0] calendar_read_slot,
  output logic [5:0] calendar_read_data,
  output logic calendar_write_refused,
  output logic active_write_calendar,
  output logic active_read_calendar,
  output logic switch_pending
);

  localparam int GROUPS = SLOTS / 4;

  logic [1:0][SLOTS-1:0][5:0] entry;
  logic [1:0][SLOTS-1:0] usable;
  logic [1:0][GROUPS-1:0] group_write;
  logic [1:0][GROUPS-1:0] group_clk;

  logic write_switch;
  logic write_calendar;
  logic read_switch;
  logic read_calendar;

  // store entries under clock gates
  for (genvar calendar = 0; calendar < 2; calendar++) begin : g_calendar
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign group_write[calendar][group] = calendar_write && (calendar_write_b == 1'(calendar)) && (calendar_write_slot[SLOT_BITS-1:2] == (SLOT_BITS-2)'(group));

      // run the clock in reset too, so that the synchronous clear is taken
      fxrx_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (group_write[calendar][group] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (group_clk[calendar][group])
      );

      for (genvar member = 0; member < 4; member++) begin : g_entry
        logic [5:0] value;

        always_ff @(posedge group_clk[calendar][group]) begin
          if (!rst_n) begin
            value <= '0;
          end else if (group_write[calendar][group] && calendar_write_slot[1:0] == 2'(member)) begin
            value <= calendar_write_data;
          end
        end

        assign entry[calendar][4*group+member] = value;
      end
    end
  end

  // choose this cycle's calendars
  always_comb begin
    write_switch = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      write_switch |= w0_valid[lane] && w0_slot[lane] == '0;
    end
    write_switch &= calendar_select != active_write_calendar;
    write_calendar = write_switch ? calendar_select : active_write_calendar;
  end

  assign read_switch = walk_wrap && calendar_select != active_read_calendar;
  assign read_calendar = read_switch ? calendar_select : active_read_calendar;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_write_calendar <= 1'b0;
      active_read_calendar <= 1'b0;
    end else begin
      active_write_calendar <= write_calendar;
      active_read_calendar <= read_calendar;
    end
  end

  assign switch_pending = calendar_select != active_write_calendar || calendar_select != active_read_calendar;
  assign calendar_write_refused = calendar_write_b == active_write_calendar || calendar_write_b == active_read_calendar || calendar_write_b == calendar_select;

  // mark entries that name an existing client
  always_comb begin
    for (int calendar = 0; calendar < 2; calendar++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        usable[calendar][slot] = entry[calendar][slot][5] && entry[calendar][slot][4:0] < CLIENT_BITS'(CLIENTS);
      end
    end
  end

  // look up the write side's slots in both calendars, then choose
  // The choice comes last because the switch depends on this cycle's slots, and the slot drop
  // count in the lane input follows lookup_valid within the same cycle.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0][5:0] found;

      found = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int calendar = 0; calendar < 2; calendar++) begin
          found[calendar] |= {usable[calendar][slot], entry[calendar][slot][4:0]} & {6{w0_slot[lane] == SLOT_BITS'(slot)}};
        end
      end
      lookup_valid[lane] = found[write_calendar][5];
      lookup_client[lane] = found[write_calendar][4:0];
    end
  end

  // look up the walker's slots
  always_comb begin
    for (int member = 0; member < WALK_SLOTS; member++) begin
      logic [5:0] found;

      found = '0;
      for (int group = 0; group < WALK_GROUPS; group++) begin
        found |= {usable[read_calendar][WALK_SLOTS*group+member], entry[read_calendar][WALK_SLOTS*group+member][4:0]} & {6{walk_group == 4'(group)}};
      end
      walk_entry_valid[member] = found[5];
      walk_entry_client[member] = found[4:0];
    end
  end

  // read an entry for the registers
  always_comb begin
    calendar_read_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      calendar_read_data |= entry[calendar_read_b][slot] & {6{calendar_read_slot == SLOT_BITS'(slot)}};
    end
  end

endmodule
