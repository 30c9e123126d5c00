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
  input  logic [LANES-1:0] w0_first,
  input  logic [LANES-1:0][SLOTS/8-1:0] w0_slot_group,
  input  logic [LANES-1:0][7:0] w0_slot_member,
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

  logic [1:0][SLOTS-1:0][5:0] entry;
  logic [1:0][SLOTS-1:0] entry_write;
  logic [1:0][SLOTS-1:0] entry_clk;
  logic [5:0] write_value;

  logic write_switch;
  logic write_calendar;
  logic read_switch;
  logic read_calendar;
  logic [SLOTS-1:0][5:0] write_entry;
  logic [WALK_SLOTS-1:0][5:0] walk_entry;

  // clear every entry in reset through the write data
  assign write_value = rst_n ? calendar_write_data : 6'd0;

  // store entries under clock gates, one for each entry
  // A gate for each entry leaves the 960 entry flops without a hold multiplexer, at the cost of
  // 160 gates instead of 40.
  for (genvar calendar = 0; calendar < 2; calendar++) begin : g_calendar
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
      logic [5:0] value;

      assign entry_write[calendar][slot] = calendar_write && (calendar_write_b == 1'(calendar)) && (calendar_write_slot == SLOT_BITS'(slot));

      // run the clock in reset too, so that the clear is taken
      fxrx_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_write[calendar][slot] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[calendar][slot])
      );

      always_ff @(posedge entry_clk[calendar][slot]) begin
        value <= write_value;
      end

      assign entry[calendar][slot] = value;
    end
  end

  // choose this cycle's calendars
  // W0 flags each valid lane at slot 0, which keeps the write side's choice a few gates from flops
  assign write_switch = |w0_first && calendar_select != active_write_calendar;
  assign write_calendar = write_switch ? calendar_select : active_write_calendar;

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

  // look up the write side's slots in the calendar in force
  // The calendar is chosen per entry ahead of the eight lookups, so that each lane searches 80
  // entries, not 160. Each lane selects the member within every group of eight slots, then the
  // group. An entry is usable when it is valid and names an existing client.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_entry[slot] = write_calendar ? entry[1][slot] : entry[0][slot];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] found;

      found = '0;
      for (int group = 0; group < SLOTS / 8; group++) begin
        logic [5:0] member_found;

        member_found = '0;
        for (int member = 0; member < 8; member++) begin
          member_found |= write_entry[8*group+member] & {6{w0_slot_member[lane][member]}};
        end
        found |= member_found & {6{w0_slot_group[lane][group]}};
      end
      lookup_valid[lane] = found[5] && found[4:0] < CLIENT_BITS'(CLIENTS);
      lookup_client[lane] = found[4:0];
    end
  end

  // look up the walker's slots in both calendars, then choose
  always_comb begin
    for (int member = 0; member < WALK_SLOTS; member++) begin
      logic [1:0][5:0] found;

      found = '0;
      for (int group = 0; group < WALK_GROUPS; group++) begin
        for (int calendar = 0; calendar < 2; calendar++) begin
          found[calendar] |= entry[calendar][WALK_SLOTS*group+member] & {6{walk_group == 4'(group)}};
        end
      end
      walk_entry[member] = found[read_calendar];
      walk_entry_valid[member] = walk_entry[member][5] && walk_entry[member][4:0] < CLIENT_BITS'(CLIENTS);
      walk_entry_client[member] = walk_entry[member][4:0];
    end
  end

  // read an entry for the registers
  // Both calendars are read and the page bit chooses last, to keep it off the 160 entries.
  always_comb begin
    logic [1:0][5:0] found;

    found = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int calendar = 0; calendar < 2; calendar++) begin
        found[calendar] |= entry[calendar][slot] & {6{calendar_read_slot == SLOT_BITS'(slot)}};
      end
    end
    calendar_read_data = found[calendar_read_b];
  end

endmodule
