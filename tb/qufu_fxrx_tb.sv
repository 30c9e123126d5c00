// Qufu-FXRX top-level testbench

module qufu_fxrx_tb;
  import fxrx_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD = 10.0;
  localparam real RESET_LENGTH = 80.0;

  // clocks and resets
  real core_period = 0.8;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  bit ring_clock_on = 1'b1;

  // The ring master follows core_clk in test mode, as the ring stop does
  wire ring_master_clk = test_mode ? core_clk : ring_clk;

  // design ports
  logic [7:0] lane_valid;
  logic [55:0] lane_slot;
  logic [527:0] lane_block;
  logic [3:0] out_valid;
  logic [19:0] out_client;
  logic [527:0] out_block;
  logic [3:0] credit_valid;
  logic [19:0] credit_client;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;

  // run
  string test_name = "virus";
  int unsigned seed = 0;
  int unsigned random_state = 1;
  int errors = 0;
  real watchdog_ns = 400000.0;

  // client configuration as written over the ring
  int client_slots[CLIENTS][$];
  int client_first_row[CLIENTS];
  int client_rows[CLIENTS];
  int client_low[CLIENTS];
  int client_start_level[CLIENTS];
  int client_high[CLIENTS];
  int client_limit[CLIENTS];
  int client_pool[CLIENTS];
  bit client_enabled[CLIENTS];

  // Pass the client count only to a build that sets it, because the
  // sign-off bench may not override the design's parameters
`ifdef FXRX_TB_CLIENTS
  qufu_fxrx #(
    .CLIENTS (CLIENTS)
  ) dut (
`else
  qufu_fxrx dut (
`endif
    .lane_valid     (lane_valid),
    .lane_slot      (lane_slot),
    .lane_block     (lane_block),
    .out_valid      (out_valid),
    .out_client     (out_client),
    .out_block      (out_block),
    .credit_valid   (credit_valid),
    .credit_client  (credit_client),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  fxrx_ring_master u_ring (
    .ring_clk       (ring_master_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  fxrx_lane_driver u_lanes (
    .core_clk   (core_clk),
    .lane_valid (lane_valid),
    .lane_slot  (lane_slot),
    .lane_block (lane_block)
  );

  fxrx_credit_driver u_credits (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .out_valid     (out_valid),
    .out_client    (out_client),
    .credit_valid  (credit_valid),
    .credit_client (credit_client)
  );

  fxrx_scoreboard u_score (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_valid    (lane_valid),
    .lane_slot     (lane_slot),
    .lane_block    (lane_block),
    .out_valid     (out_valid),
    .out_client    (out_client),
    .out_block     (out_block),
    .credit_valid  (credit_valid),
    .credit_client (credit_client)
  );

  // Core clock from +period_ns, ring clock at 100 MHz with an offset
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.8;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ring_clock_on ? ~ring_clk : 1'b1;
    end
  end

  // Messages and checks

  function automatic void note(string text);
    $display("[%s] %0.1f ns: %s", test_name, $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) begin
      errors++;
      $display("[%s] ERROR at %0.1f ns: %s", test_name, $realtime, text);
    end
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Register access

  task automatic register_access(input logic [7:0] operation, input logic [15:0] address, input logic [31:0] data,
                                 input logic [7:0] expected, output logic [31:0] read_data);
    logic [7:0] status;
    u_ring.access(operation, address, data, status, read_data);
    check(status == expected, $sformatf("access %02h to %04h answered %02h, expected %02h", operation, address, status,
                                        expected));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(OP_WRITE, address, data, STATUS_DONE, unused);
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(OP_WRITE, address, data, STATUS_REFUSED, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    register_access(OP_READ, address, 32'd0, STATUS_DONE, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    check((data & mask) == (expected & mask), $sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected,
                                                        mask));
  endtask

  // Client configuration

  // Pace limit in blocks: 16 up to 5 slots, rising to 48 at 80 slots
  function automatic int pace_limit(int slot_count);
    return minimum(63, 16 + (maximum(0, slot_count - 5) * 32 + 74) / 75);
  endfunction

  function automatic void plan_client(int client, int slots[$], int first_row);
    int words;
    client_slots[client] = slots;
    client_rows[client] = 3 * slots.size();
    client_first_row[client] = first_row;
    client_limit[client] = pace_limit(slots.size());
    words = 7 * client_rows[client];
    client_low[client] = maximum(client_limit[client] / 2 + 1, maximum(9, words / 8));
    client_start_level[client] = maximum(client_low[client] + 2, words / 4);
    client_high[client] = minimum(maximum(client_start_level[client] + 2, 3 * words / 4), words - 8);
    client_pool[client] = minimum(255, 32 + slots.size());
  endfunction

  function automatic void set_thresholds(int client, int low, int start, int high);
    client_low[client] = low;
    client_start_level[client] = start;
    client_high[client] = high;
  endfunction

  // Slots c, c + 16, c + 32, ... spread the client over the round
  function automatic void plan_spread(int client, int slot_count, int first_row);
    int slots[$];
    for (int j = 0; j < slot_count; j++) begin
      slots.push_back(client + 16 * j);
    end
    plan_client(client, slots, first_row);
  endfunction

  function automatic void map_client(int client, bit on);
    foreach (client_slots[client][i]) begin
      u_lanes.slot_client[client_slots[client][i]] = on ? client : NO_CLIENT;
      u_score.map_slot(client_slots[client][i], on ? client : NO_CLIENT);
    end
  endfunction

  task automatic write_calendar(input int client, input bit calendar_b);
    foreach (client_slots[client][i]) begin
      write_register(calendar_register(calendar_b, client_slots[client][i]), {26'd0, 1'b1, 5'(client)});
    end
  endtask

  function automatic logic [31:0] threshold_value(int client);
    return {5'd0, 11'(client_high[client]), 5'd0, 11'(client_low[client])};
  endfunction

  function automatic logic [31:0] start_value(int client);
    return {10'd0, 6'(client_limit[client]), 5'd0, 11'(client_start_level[client])};
  endfunction

  task automatic write_client(input int client);
    write_register(client_register(client, CLIENT_REGION),
                   {16'd0, 8'(client_rows[client]), 8'(client_first_row[client])});
    write_register(client_register(client, CLIENT_THRESHOLD), threshold_value(client));
    write_register(client_register(client, CLIENT_START), start_value(client));
  endtask

  task automatic load_pool(input int client, input int value);
    u_score.credit_load(client, value);
    write_register(client_register(client, CREDIT_POOL), {24'd0, 8'(value)});
  endtask

  task automatic enable_client(input int client);
    u_score.client_start(client);
    write_register(client_register(client, CLIENT_CONTROL), 32'd1);
    client_enabled[client] = 1'b1;
  endtask

  task automatic disable_client(input int client);
    write_register(client_register(client, CLIENT_CONTROL), 32'd0);
    u_score.client_stop(client);
    client_enabled[client] = 1'b0;
  endtask

  // Calendar A, region, thresholds and credits of a planned client
  task automatic bring_up(input int client);
    map_client(client, 1'b1);
    write_calendar(client, 1'b0);
    write_client(client);
    load_pool(client, client_pool[client]);
  endtask

  // Clients 0 to count - 1, each with slot_count slots spread over the round
  task automatic bring_up_spread(input int count, input int slot_count);
    for (int c = 0; c < count; c++) begin
      plan_spread(c, slot_count, c * 3 * slot_count);
      bring_up(c);
    end
  endtask

  task automatic read_client_status(input int client, output int state, output int epoch, output int fill);
    logic [31:0] data;
    read_register(client_register(client, CLIENT_STATUS), data);
    state = int'(data[1:0]);
    epoch = int'(data[3:2]);
    fill = int'(data[26:16]);
  endtask

  // Counters that must stay at 0 in a clean run, and each client's faults
  task automatic check_clean(input bit check_faults = 1'b1);
    expect_register(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS");
    expect_register(REG_QUEUE_LOST, 32'd0, "QUEUE_LOST");
    if (check_faults) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (client_enabled[c] && !u_score.model[c].fault_allowed) begin
          expect_register(client_register(c, CLIENT_FAULTS), 32'd0, $sformatf("CLIENT_FAULTS[%0d]", c));
        end
      end
    end
  endtask

  // Every enabled client has sent its stream up to what its buffer may hold
  function automatic void check_backlogs();
    for (int c = 0; c < CLIENTS; c++) begin
      if (client_enabled[c]) begin
        u_score.check_backlog(c, 2 * 7 * client_rows[c] + 48);
        check(u_score.model[c].pairs > u_score.model[c].local_fault_pairs, $sformatf("client %0d sent no data", c));
      end
    end
  endfunction

  function automatic void report_clients();
    for (int c = 0; c < CLIENTS; c++) begin
      if (client_enabled[c]) begin
        note($sformatf("client %0d: %0d blocks in, %0d pairs out, %0d matched, %0d inserted, %0d deleted, %0d dropped, %0d local-fault pairs",
                       c, u_score.blocks_in_client[c], u_score.pairs_client[c], u_score.model[c].matched,
                       u_score.model[c].inserted, u_score.model[c].deleted, u_score.model[c].dropped,
                       u_score.model[c].local_fault_pairs));
      end
    end
  endfunction

  // Resets

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    u_lanes.running = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      client_enabled[c] = 1'b0;
    end
  endtask

  task automatic start_run();
    for (int c = 0; c < CLIENTS; c++) begin
      client_enabled[c] = 1'b0;
      client_rows[c] = 0;
      client_first_row[c] = 0;
      client_pool[c] = 0;
      client_limit[c] = 16;
    end
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH + 20.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    u_lanes.running = 1'b1;
    expect_register(REG_RING_ID, RING_ID_VALUE, "RING_ID");
  endtask

  // The request's first byte is sampled at the next ring edge but one after this call
  task automatic align_ring();
    @(posedge ring_clk);
  endtask

  // virus: every slot, every bank, every payload bit

  task automatic test_virus();
    // A whole number of 32-cycle periods of the read calendar's grants
    localparam int WINDOW = 4000;
    longint in_start;
    longint pairs_start;
    longint bits_start;
    longint transitions_start;
    longint lane_bits_start;
    longint lane_transitions_start;
    longint adapted_start;
    longint adapted_end;
    real start_ns;
    real end_ns;
    real in_rate;
    real out_rate;
    real toggle_pct;
    int words;
    logic [31:0] data;

    u_lanes.toggle_payload = 1'b1;
    for (int c = 0; c < CLIENTS; c++) begin
      u_lanes.set_packets(c, 150, 250, 1, 2);
    end
    note("configuring 16 clients of 5 slots, slot s to client s mod 16");
    bring_up_spread(CLIENTS, 5);
    for (int c = 0; c < CLIENTS; c++) begin
      enable_client(c);
    end
    note("all clients enabled, warming up");
    cycles(400);

    // Pack three rounds on lanes 3 to 7. Every client then completes words
    // and keeps half-words on each of the upper lanes, and a word lost there
    // stalls its client in the steady window.
    note("three rounds packed on the upper lanes");
    u_lanes.pack_high = 1'b1;
    cycles(48);
    u_lanes.pack_high = 1'b0;
    cycles(352);

    // Measure the steady window
    start_ns = $realtime;
    in_start = u_score.blocks_in;
    pairs_start = u_score.pairs_out;
    bits_start = u_score.toggled_bits;
    transitions_start = u_score.toggle_transitions;
    lane_bits_start = u_score.lane_toggled_bits;
    lane_transitions_start = u_score.lane_transitions;
    adapted_start = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      adapted_start += u_score.model[c].inserted + u_score.model[c].deleted + u_score.model[c].local_fault_pairs;
    end
    note("steady window starts");
    cycles(WINDOW);
    end_ns = $realtime;
    note("steady window ends");
    adapted_end = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      adapted_end += u_score.model[c].inserted + u_score.model[c].deleted + u_score.model[c].local_fault_pairs;
    end

    in_rate = real'(u_score.blocks_in - in_start) / WINDOW;
    out_rate = 2.0 * real'(u_score.pairs_out - pairs_start) / WINDOW;
    toggle_pct = 100.0 * real'(u_score.toggled_bits - bits_start)
                 / (132.0 * real'(maximum(1, int'(u_score.toggle_transitions - transitions_start))));
    figure("blocks_in_per_cycle", in_rate);
    figure("blocks_out_per_cycle", out_rate);
    figure("out_toggle_pct", toggle_pct);
    figure("in_toggle_pct", 100.0 * real'(u_score.lane_toggled_bits - lane_bits_start)
                            / (66.0 * real'(maximum(1, int'(u_score.lane_transitions - lane_transitions_start)))));
    figure("virus_start_ns", start_ns);
    figure("virus_end_ns", end_ns);
    figure("cycles", WINDOW);
    check(in_rate >= 4.99, $sformatf("%0.4f blocks in a cycle, below 4.99", in_rate));
    check(out_rate >= 4.99, $sformatf("%0.4f blocks out a cycle, below 4.99", out_rate));
    check(toggle_pct >= 40.0, $sformatf("out_block toggles %0.1f%% between pairs, below 40%%", toggle_pct));
    check(adapted_end == adapted_start,
          $sformatf("%0d idle insertions, deletions or local-fault pairs in the steady window", adapted_end - adapted_start));

    // Send remote fault on every slot for 256 cycles, with every fill between its thresholds.
    // Every block may take an idle and the token meets every slot within 128 cycles, so a client
    // that took its fill for one below the low threshold would insert one. The window's blocks
    // leave some 300 cycles later.
    note("remote fault on every slot for 256 cycles");
    adapted_start = adapted_end;
    for (int c = 0; c < CLIENTS; c++) begin
      u_lanes.set_mode(c, u_lanes.MODE_REMOTE_FAULT);
    end
    cycles(256);
    for (int c = 0; c < CLIENTS; c++) begin
      u_lanes.set_mode(c, u_lanes.MODE_PACKETS);
    end
    cycles(600);
    adapted_end = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      adapted_end += u_score.model[c].inserted + u_score.model[c].deleted + u_score.model[c].local_fault_pairs;
    end
    check(adapted_end == adapted_start,
          $sformatf("%0d idle insertions, deletions or local-fault pairs around the remote fault", adapted_end - adapted_start));

    // Restart every client holding a half-word whose next word lies in bank
    // 0. The calendar then sends five waves a round (second halves, first
    // halves, and so on), which is where the queue peaks.
    note("aligning 16 clients on bank 0");
    for (int c = 0; c < CLIENTS; c++) begin
      disable_client(c);
      u_lanes.budget[c] = 0;
      u_lanes.set_packets(c, 5000, 5000, 2, 2);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      enable_client(c);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      words = (7 - (3 * c) % 7) % 7 + 7;
      u_lanes.restart_stream(c, 1'b1);
      u_lanes.budget[c] = 2 * words + 1;
    end
    cycles(300);
    write_register(REG_QUEUE_PEAK, 32'd0);

    // Rounds that start with 8 blocks in one cycle
    for (int c = 0; c < CLIENTS; c++) begin
      u_lanes.budget[c] = -1;
    end
    note("bursts of 5k + 3 blocks");
    for (int round = 0; round < 8; round++) begin
      @(posedge core_clk iff u_lanes.slot_pointer == 0);
      u_lanes.queue_burst_round();
      cycles(17);
    end
    cycles(40);

    // The aligned wave at 16 clients peaks at 25 held entries, and no run
    // within the burst limit went above 27
    read_register(REG_QUEUE_PEAK, data);
    figure("queue_peak", data[5:0]);
    check(data[31:6] == 26'd0 && data[5:0] > 0 && data[5:0] <= 27,
          $sformatf("QUEUE_PEAK %08h, above the 27 entries simulated at 16 clients", data));
    expect_register(REG_QUEUE_LOST, 32'd0, "QUEUE_LOST");
    cycles(200);

    check_clean(1'b0);
    check_backlogs();
    report_clients();
  endtask

  // bist: memory BIST over the ring

  task automatic wait_bist(output logic [31:0] status);
    int polls = 0;
    do begin
      read_register(REG_BIST_STATUS, status);
      polls++;
    end while (!status[1] && polls < 60);
    check(status[1] == 1'b1, $sformatf("BIST not done after %0d polls", polls));
    note($sformatf("BIST_STATUS %08h after %0d polls", status, polls));
  endtask

  // Ordered sets against the client's blocks of the previous cycle
  task automatic ordered_set_deletion(input int client, input int first_row);
    localparam int POOL = 2;
    localparam int ROWS = 48;
    localparam int HOLD = 100;
    localparam int DRAIN = 600;
    localparam int LEAST_DELETED = 16;
    int slots[$];
    logic [65:0] other_set;
    logic [65:0] repeated_set;
    logic [65:0] merged_set;
    int state;
    int epoch;
    int fill;

    // Place two sets in one cycle and one in the next
    // The driver takes five slots a cycle from slot 0, so slots 2 and 3 share a cycle and slot 6 comes in
    // the next, as do 18, 19 and 22. The lanes above them keep slot 0 from reset, which is not the client's.
    slots = '{2, 3, 6, 18, 19, 22};
    plan_client(client, slots, first_row);
    set_thresholds(client, client_limit[client] / 2 + 1, client_limit[client] / 2 + 2, client_limit[client] / 2 + 4);
    // Take 48 rows, because the fill goes on rising while the ring reads the status
    client_rows[client] = ROWS;
    client_pool[client] = POOL;
    check_plan();
    note($sformatf("client %0d on slots %s, thresholds %0d, %0d and %0d, pool %0d", client, slot_runs(client),
                   client_low[client], client_start_level[client], client_high[client], POOL));

    // Enable the client on idles with the returns held
    // The sets start only once the client is enabled. The model takes up a stream at the first stored
    // boundary equal to the first block out, and a set sent before the enable would match too early.
    foreach (slots[i]) begin
      u_lanes.slot_block[slots[i]] = idle_block();
    end
    u_lanes.set_mode(client, u_lanes.MODE_SLOT_TABLE);
    u_credits.set_policy(client, u_credits.POLICY_HOLD);
    bring_up(client);
    enable_client(client);

    // Repeat the set of slot 3 on slot 6, and send on slot 22 the bits of both sets before it
    // Above the high threshold slot 6 must be deleted and slot 22 kept, because only a copy of the
    // previous block may go.
    other_set = ordered_set_block(8'h01, 8'h00, 8'h00, 4'h0);
    repeated_set = remote_fault_block();
    merged_set = ordered_set_block(8'h01, 8'h00, 8'h02, 4'h0);
    u_lanes.slot_block[2] = other_set;
    u_lanes.slot_block[3] = repeated_set;
    u_lanes.slot_block[6] = repeated_set;
    u_lanes.slot_block[18] = other_set;
    u_lanes.slot_block[19] = repeated_set;
    u_lanes.slot_block[22] = merged_set;

    // Fill past the high threshold
    cycles(HOLD);
    read_client_status(client, state, epoch, fill);
    note($sformatf("client %0d in state %0d with fill %0d, credits held", client, state, fill));
    check(state == STATE_RUNNING && fill >= client_high[client],
          $sformatf("client %0d in state %0d with fill %0d, not running at or above %0d", client, state, fill,
                    client_high[client]));

    // Return the credits and read the stored sets out
    u_credits.set_policy(client, u_credits.POLICY_AT_ONCE);
    cycles(DRAIN);
    note($sformatf("client %0d deleted %0d ordered sets in %0d pairs", client, u_score.model[client].deleted,
                   u_score.pairs_client[client]));
    check(u_score.model[client].deleted >= LEAST_DELETED,
          $sformatf("client %0d deleted %0d repeated ordered sets, at least %0d expected", client,
                    u_score.model[client].deleted, LEAST_DELETED));
  endtask

  task automatic test_bist();
    logic [31:0] data;

    expect_register(REG_BIST_STATUS, 32'd0, "BIST_STATUS after reset");
    note("starting memory BIST with every client disabled");
    write_register(REG_BIST_CONTROL, 32'd1);
    read_register(REG_STATUS, data);
    check(data[3] == 1'b1, $sformatf("STATUS %08h does not show BIST running", data));
    read_register(REG_BIST_STATUS, data);
    check(data[0] == 1'b1 && data[1] == 1'b0, $sformatf("BIST_STATUS %08h does not show running", data));

    // A start while BIST runs is refused
    write_refused(REG_BIST_CONTROL, 32'd1);
    read_register(REG_BIST_STATUS, data);
    check(data[2] == 1'b1, $sformatf("BIST_STATUS %08h does not show the refused start", data));

    wait_bist(data);
    check(data[0] == 1'b0, "BIST still running when done");
    check(data[29:16] == 14'd0, $sformatf("macros failed BIST: %04h", data[29:16]));
    check(data[31:30] == 2'd0 && data[15:3] == 13'd0, $sformatf("reserved BIST_STATUS bits set: %08h", data));
    expect_register(REG_STATUS, 32'd0, "STATUS after BIST", 32'h0000_0008);

    // A start with a client enabled is refused and keeps the result
    bring_up_spread(2, 5);
    enable_client(0);
    enable_client(1);
    cycles(100);
    note("BIST start with clients enabled");
    write_refused(REG_BIST_CONTROL, 32'd1);
    read_register(REG_BIST_STATUS, data);
    check(data[2:0] == 3'b110 && data[29:16] == 14'd0,
          $sformatf("BIST_STATUS %08h after a refused start, expected done, refused and no failure", data));
    read_register(REG_STATUS, data);
    check(data[3] == 1'b0, "STATUS shows BIST running after a refused start");

    // The buffer carries traffic after BIST
    cycles(1200);
    check_clean();
    check_backlogs();
    report_clients();

    // BIST again over a buffer that held data
    disable_client(0);
    disable_client(1);
    cycles(40);
    note("second BIST after traffic");
    write_register(REG_BIST_CONTROL, 32'd1);
    wait_bist(data);
    check(data[29:16] == 14'd0, $sformatf("macros failed the second BIST: %04h", data[29:16]));

    // Rate adaptation on ordered sets after the second BIST
    ordered_set_deletion(5, 30);
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // core_reset: core reset alone in mid-traffic

  task automatic test_core_reset();
    logic [7:0] status;
    logic [31:0] data;

    bring_up_spread(2, 3);
    for (int c = 0; c < 2; c++) begin
      enable_client(c);
    end
    cycles(800);
    note("traffic running on 2 clients");

    // A core register read whose last byte arrives during the reset. Blocks
    // sent at the first two edges after the release must be ignored and
    // those at the fourth taken. The third edge is left empty because the
    // release may or may not take effect there.
    align_ring();
    fork
      begin
        u_ring.access(OP_READ, client_register(0, CLIENT_THRESHOLD), 32'd0, status, data);
      end
      begin
        #33.37;
        assert_core_reset();
        u_lanes.probe_blocks = 5;
        note("core reset asserted");
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        note("core reset released");
        repeat (2) @(posedge core_clk);
        u_lanes.probe_blocks = 0;
        @(posedge core_clk);
        u_lanes.probe_blocks = 8;
        u_credits.force_returns(4'hF, 0, 1, 2, 3);
        @(posedge core_clk);
        u_lanes.probe_blocks = 0;
      end
    join
    check(status == STATUS_CORE_RESET, $sformatf("read during the core reset answered %02h, expected 83", status));
    cycles(20);

    // Everything is back at its reset value
    expect_register(REG_RING_STATUS, 32'd0, "RING_STATUS");
    expect_register(REG_CONTROL, 32'd0, "CONTROL");
    expect_register(REG_STATUS, 32'd0, "STATUS");
    expect_register(REG_SLOT_DROPS, 32'd8, "SLOT_DROPS from the fourth edge only");
    expect_register(REG_BAD_BLOCKS, 32'd0, "BAD_BLOCKS");
    expect_register(REG_QUEUE_PEAK, 32'd0, "QUEUE_PEAK");
    expect_register(REG_BIST_STATUS, 32'd0, "BIST_STATUS");
    expect_register(calendar_register(1'b0, 17), 32'd0, "CALENDAR_A[17]");
    expect_register(client_register(0, CLIENT_REGION), 32'd0, "CLIENT_REGION[0]");
    expect_register(client_register(0, CLIENT_THRESHOLD), 32'd0, "CLIENT_THRESHOLD[0]");
    expect_register(client_register(0, CLIENT_START), 32'h0010_0000, "CLIENT_START[0], pace limit 16");
    expect_register(client_register(0, CLIENT_FAULTS), 32'd0, "CLIENT_FAULTS[0]");
    expect_register(client_register(0, CLIENT_STATUS), 32'd0, "CLIENT_STATUS[0]");
    for (int c = 0; c < 2; c++) begin
      expect_register(client_register(c, CLIENT_CONTROL), 32'd0, $sformatf("CLIENT_CONTROL[%0d]", c));
      expect_register(client_register(c, CREDIT_POOL), 32'd0, $sformatf("CREDIT_POOL[%0d], counter 0 and unarmed", c));
    end

    // Check addresses without a register and an unknown operation
    note("bad addresses, a bad operation and read-only fields");
    register_access(OP_READ, 16'h0002, 32'd0, STATUS_BAD_ADDRESS, data);
    register_access(OP_READ, 16'h0107, 32'd0, STATUS_BAD_ADDRESS, data);
    register_access(OP_READ, client_register(0, 7), 32'd0, STATUS_BAD_ADDRESS, data);
    register_access(OP_WRITE, client_register(CLIENTS, CLIENT_CONTROL), 32'd1, STATUS_BAD_ADDRESS, data);
    register_access(8'h03, REG_CONTROL, 32'd0, STATUS_BAD_OPERATION, data);
    expect_register(client_register(0, CLIENT_CONTROL), 32'd0, "CLIENT_CONTROL[0] after a write past the last client");

    // Write RING_ID, which is read-only, and a pace limit below 16
    u_ring.access(OP_WRITE, REG_RING_ID, 32'h1234_5678, status, data);
    check(status == STATUS_DONE || status == STATUS_REFUSED, $sformatf("write to RING_ID answered %02h", status));
    expect_register(REG_RING_ID, RING_ID_VALUE, "RING_ID after a write");
    write_register(client_register(0, CLIENT_START), 32'h0005_000B);
    expect_register(client_register(0, CLIENT_START), 32'h0010_000B, "CLIENT_START[0] with a pace limit of 5");

    // A second pulse at rest, with a core access in the first ring cycle after it
    #0.29;
    assert_core_reset();
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    note("second core reset released, core access follows at once");
    expect_register(client_register(1, CLIENT_REGION), 32'd0, "CLIENT_REGION[1] right after the reset");
    write_register(REG_SLOT_DROPS, 32'd0);
    expect_register(REG_SLOT_DROPS, 32'd0, "SLOT_DROPS after clear");

    // Reconfigure and resume with the credit pools loaded again
    note("reconfiguring");
    for (int c = 0; c < 2; c++) begin
      u_lanes.restart_stream(c, 1'b0);
      bring_up(c);
    end
    u_lanes.running = 1'b1;
    for (int c = 0; c < 2; c++) begin
      expect_register(client_register(c, CREDIT_POOL), {23'd0, 1'b1, 8'(client_pool[c])},
                      $sformatf("CREDIT_POOL[%0d] after the load", c));
      enable_client(c);
    end
    cycles(1000);
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // ring_reset: ring reset alone in mid-traffic and mid-access

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    note("ring reset asserted");
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    note("ring reset released");
  endtask

  // First request at the fourth ring edge after the release
  task automatic first_ring_access();
    repeat (3) @(posedge ring_clk);
    expect_register(REG_RING_ID, RING_ID_VALUE, "RING_ID in the first ring cycle after the reset");
  endtask

  // The same, with a core register read as the first request
  task automatic first_ring_read(input logic [15:0] address, output logic [31:0] data);
    repeat (3) @(posedge ring_clk);
    read_register(address, data);
  endtask

  task automatic wait_stalled(input int client);
    longint pairs;
    int waited = 0;
    do begin
      pairs = u_score.pairs_client[client];
      cycles(64);
      waited += 64;
    end while ((u_score.credits_left(client) != 0 || u_score.pairs_client[client] != pairs) && waited < 20000);
    check(u_score.credits_left(client) == 0, $sformatf("client %0d did not use up its credits", client));
  endtask

  task automatic test_ring_reset();
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [63:0] packet;
    longint first_cycle;
    longint sent_cycle;
    bit found;
    longint pairs_after_load;

    // Client 3 carries idles, so that long credit stalls end in deletion
    u_lanes.set_mode(3, u_lanes.MODE_IDLE);
    for (int c = 0; c < 4; c++) begin
      plan_spread(c, 2, 6 * c);
    end
    client_pool[3] = 12;
    for (int c = 0; c < 4; c++) begin
      bring_up(c);
    end
    for (int c = 0; c < 4; c++) begin
      enable_client(c);
    end
    cycles(300);
    note("traffic running on 4 clients");

    // Reset in the middle of the request bytes
    old_value = threshold_value(1);
    new_value = old_value - 32'h0001_0000;
    align_ring();
    fork
      u_ring.access(OP_WRITE, client_register(1, CLIENT_THRESHOLD), new_value, status, data);
      begin
        #(45.0 + 2.7);
        ring_reset_pulse();
      end
    join
    check(status == STATUS_NONE, $sformatf("access cut in its request was answered %02h", status));
    first_ring_access();
    read_register(client_register(1, CLIENT_THRESHOLD), data);
    check(data == old_value || data == new_value, $sformatf("CLIENT_THRESHOLD[1] reads %08h", data));

    // Reset while the response leaves: the write has been done
    new_value = threshold_value(2) - 32'h0002_0000;
    fork
      u_ring.access(OP_WRITE, client_register(2, CLIENT_THRESHOLD), new_value, status, data);
      begin
        @(posedge ring_clk iff ring_out_valid === 1'b1);
        repeat (2) @(posedge ring_clk);
        #1.3;
        ring_reset_pulse();
      end
    join
    check(status == STATUS_NONE, $sformatf("response cut by the reset was taken with status %02h", status));
    first_ring_access();
    expect_register(client_register(2, CLIENT_THRESHOLD), new_value, "CLIENT_THRESHOLD[2] written before the reset");

    // The configuration is kept
    for (int c = 0; c < 4; c++) begin
      expect_register(client_register(c, CLIENT_CONTROL), 32'd1, $sformatf("CLIENT_CONTROL[%0d]", c));
    end
    expect_register(client_register(3, CLIENT_REGION), {16'd0, 8'(client_rows[3]), 8'(client_first_row[3])},
                    "CLIENT_REGION[3]");
    expect_register(calendar_register(1'b0, 16), {26'd0, 1'b1, 5'd0}, "CALENDAR_A[16]");
    expect_register(client_register(0, CLIENT_STATUS), STATE_RUNNING, "CLIENT_STATUS[0] running", 32'h3);

    // A write cut by the reset is never repeated: a stalled client spends
    // one CREDIT_POOL load, never two
    for (int round = 0; round < 2; round++) begin
      u_credits.set_policy(3, u_credits.POLICY_HOLD);
      wait_stalled(3);
      note($sformatf("client 3 stalled on credits, loading 12 with a ring reset (%0d)", round));
      u_score.credit_load(3, 12);
      align_ring();
      fork
        u_ring.access(OP_WRITE, client_register(3, CREDIT_POOL), 32'd12, status, data);
        begin
          if (round == 0) begin
            #(85.0 + 0.9);
          end else begin
            @(posedge ring_clk iff ring_out_valid === 1'b1);
            #0.6;
          end
          ring_reset_pulse();
        end
      join
      first_ring_access();
      cycles(300);
      pairs_after_load = u_score.pairs_since_load[3];
      note($sformatf("client 3 sent %0d pairs after the load", pairs_after_load));
      if (round == 0) begin
        check(pairs_after_load == 0 || pairs_after_load == 12, $sformatf("%0d pairs on one load of 12", pairs_after_load));
        if (pairs_after_load == 0) begin
          note("the cut write was not done");
          u_score.credit_load(3, 0);
        end
      end else begin
        check(pairs_after_load == 12, $sformatf("%0d pairs on a completed load of 12", pairs_after_load));
      end
      expect_register(client_register(3, CREDIT_POOL), 32'h0000_0100, "CREDIT_POOL[3] armed and spent");
      u_credits.set_policy(3, u_credits.POLICY_AT_ONCE);
      cycles(100);
    end

    // Forwarding takes two cycles. A request for a later stop loses one hop,
    // and a response passes unchanged.
    u_ring.clear_received();
    u_ring.send_packet({8'h02, OP_READ, REG_RING_ID, 32'd0});
    sent_cycle = u_ring.last_send_first_cycle;
    u_ring.wait_packet(20, packet, found, first_cycle);
    check(found && packet == {8'h01, OP_READ, REG_RING_ID, 32'd0},
          $sformatf("forwarded request reads %016h", packet));
    check(first_cycle == sent_cycle + 2,
          $sformatf("request forwarded %0d cycles later, expected 2", first_cycle - sent_cycle));
    u_ring.send_packet({8'h00, STATUS_DONE, 16'h1234, 32'hCAFE_F00D});
    sent_cycle = u_ring.last_send_first_cycle;
    u_ring.wait_packet(20, packet, found, first_cycle);
    check(found && packet == {8'h00, STATUS_DONE, 16'h1234, 32'hCAFE_F00D},
          $sformatf("forwarded response reads %016h", packet));
    check(first_cycle == sent_cycle + 2,
          $sformatf("response forwarded %0d cycles later, expected 2", first_cycle - sent_cycle));

    // A request while the stop is busy is dropped and flagged
    u_ring.send_packet({8'h00, OP_READ, client_register(0, CLIENT_STATUS), 32'd0});
    u_ring.send_packet({8'h00, OP_READ, REG_CONTROL, 32'd0});
    u_ring.wait_packet(40, packet, found, first_cycle);
    check(found && packet[47:32] == client_register(0, CLIENT_STATUS),
          $sformatf("response to the first request reads %016h", packet));
    u_ring.wait_packet(40, packet, found, first_cycle);
    check(!found, $sformatf("the request sent while busy was answered: %016h", packet));
    expect_register(REG_RING_STATUS, 32'h2, "RING_STATUS with DROPPED");
    write_register(REG_RING_STATUS, 32'h2);
    expect_register(REG_RING_STATUS, 32'h0, "RING_STATUS after clearing DROPPED");

    cycles(100);
    check_clean();
    check_backlogs();
    report_clients();

    // In test mode the ring stop runs on core_clk. Stop ring_clk high, so that
    // the stop sees no edge unless the mux takes core_clk.
    note("forwarding a packet in test mode with ring_clk stopped");
    ring_clock_on = 1'b0;
    wait (ring_clk === 1'b1);
    #(RING_PERIOD);
    test_mode = 1'b1;
    repeat (4) @(posedge core_clk);
    u_ring.clear_received();
    u_ring.send_packet({8'h03, OP_READ, REG_CONTROL, 32'd0});
    sent_cycle = u_ring.last_send_first_cycle;
    u_ring.wait_packet(20, packet, found, first_cycle);
    check(found && packet == {8'h02, OP_READ, REG_CONTROL, 32'd0},
          $sformatf("request forwarded in test mode reads %016h (found %0d)", packet, found));
    check(!found || first_cycle == sent_cycle + 2,
          $sformatf("request forwarded %0d core cycles later in test mode, expected 2", first_cycle - sent_cycle));

    // Leave test mode and reset both domains
    test_mode = 1'b0;
    ring_clock_on = 1'b1;
    assert_core_reset();
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    first_ring_access();
    expect_register(REG_CONTROL, 32'd0, "CONTROL after leaving test mode");
  endtask

  // both_resets: resets swept across a register transfer, and together

  task automatic test_both_resets();
    localparam int SWEEP_FIRST = 7;
    localparam int SWEEP_DENSE = 12;
    localparam int SWEEP_LAST = 18;
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    int completed;
    int points;
    real offset;

    bring_up_spread(2, 2);
    enable_client(0);
    enable_client(1);
    cycles(400);

    // Ring reset alone across a write, from its last request byte to its
    // first response bytes. Step every ring cycle until the core has taken
    // the write, then every second cycle, where the outcome no longer changes.
    note("ring reset swept across a register write");
    old_value = threshold_value(0);
    completed = 0;
    points = 0;
    for (int i = SWEEP_FIRST; i <= SWEEP_LAST; i += (i < SWEEP_DENSE) ? 1 : 2) begin
      points++;
      value = {5'd0, 11'(client_high[0] - 1 - (i % 5)), 5'd0, 11'(client_low[0])};
      offset = 5.0 + RING_PERIOD * i + 0.37 * (i % 27);
      align_ring();
      fork
        u_ring.access(OP_WRITE, client_register(0, CLIENT_THRESHOLD), value, status, data);
        begin
          #(offset);
          ring_rst_n = 1'b0;
          #(RESET_LENGTH);
          ring_rst_n = 1'b1;
        end
      join
      first_ring_read(client_register(0, CLIENT_THRESHOLD), data);
      note($sformatf("ring reset %0.1f ns into the write: status %02h, register %08h", offset, status, data));
      if (status == STATUS_DONE) begin
        completed++;
        check(data == value, $sformatf("ring reset at %0.1f ns into the access: answered write reads back %08h",
                                       offset, data));
      end else begin
        check(status == STATUS_NONE, $sformatf("ring reset at %0.1f ns: status %02h", offset, status));
        check(data == value || data == old_value,
              $sformatf("ring reset at %0.1f ns: CLIENT_THRESHOLD[0] reads %08h", offset, data));
      end
      old_value = data;
    end
    note($sformatf("%0d of %0d writes answered before the ring reset", completed, points));
    check_backlogs();

    // Core reset alone at each ring cycle of a write
    note("core reset swept across a register write");
    completed = 0;
    points = 0;
    for (int i = SWEEP_FIRST; i <= SWEEP_LAST; i += (i < SWEEP_DENSE) ? 1 : 2) begin
      points++;
      value = 32'h0040_0020 + 32'(i);
      offset = 5.0 + RING_PERIOD * i + 0.41 * (i % 23);
      align_ring();
      fork
        u_ring.access(OP_WRITE, client_register(0, CLIENT_THRESHOLD), value, status, data);
        begin
          #(offset);
          assert_core_reset();
          #(RESET_LENGTH);
          core_rst_n = 1'b1;
        end
      join
      note($sformatf("core reset %0.1f ns into the write: status %02h", offset, status));
      check(status == STATUS_DONE || status == STATUS_CORE_RESET,
            $sformatf("core reset at %0.1f ns into the access: status %02h", offset, status));
      if (status == STATUS_DONE) begin
        completed++;
      end
      expect_register(client_register(0, CLIENT_THRESHOLD), 32'd0,
                      $sformatf("CLIENT_THRESHOLD[0] after a core reset at %0.1f ns", offset));
      if (i % 4 == 0) begin
        write_register(client_register(0, CLIENT_THRESHOLD), value);
        expect_register(client_register(0, CLIENT_THRESHOLD), value, "CLIENT_THRESHOLD[0] written after the reset");
      end
    end
    note($sformatf("%0d of %0d writes done before the core reset", completed, points));

    // Both resets together from a running state
    for (int round = 0; round < 1; round++) begin
      for (int c = 0; c < 2; c++) begin
        u_lanes.restart_stream(c, 1'b0);
        bring_up(c);
      end
      u_lanes.running = 1'b1;
      enable_client(0);
      enable_client(1);
      cycles(random_range(random_state, 300, 600));
      offset = 5.0 + real'(random_range(random_state, 0, 2500)) / 10.0;
      note($sformatf("both resets %0.1f ns into a write", offset));
      align_ring();
      fork
        u_ring.access(OP_WRITE, client_register(1, CLIENT_THRESHOLD), threshold_value(1), status, data);
        begin
          #(offset);
          assert_core_reset();
          ring_rst_n = 1'b0;
          #(RESET_LENGTH);
          core_rst_n = 1'b1;
          ring_rst_n = 1'b1;
        end
      join
      first_ring_access();
      expect_register(REG_CONTROL, 32'd0, "CONTROL after both resets");
      expect_register(client_register(0, CLIENT_CONTROL), 32'd0, "CLIENT_CONTROL[0] after both resets");
      expect_register(client_register(1, CLIENT_THRESHOLD), 32'd0, "CLIENT_THRESHOLD[1] after both resets");
      expect_register(client_register(0, CREDIT_POOL), 32'd0, "CREDIT_POOL[0] after both resets");
    end

    // Configure again and carry traffic
    for (int c = 0; c < 2; c++) begin
      u_lanes.restart_stream(c, 1'b0);
      bring_up(c);
    end
    u_lanes.running = 1'b1;
    enable_client(0);
    enable_client(1);
    cycles(800);
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // ppm: rate adaptation against the read pace

  // Send a terminate and a start at the start of a round, exactly 57 rounds after the previous
  // call, and read the fill 60 cycles later. With whole rounds of 16 cycles the terminate takes
  // one lane at one calendar cycle, and the insertion token stands one lane further there on each
  // call, so any eight calls in a row meet it once. Gaps in the lanes may have left the round
  // start anywhere in the first cycle.
  task automatic send_terminate(input int client, inout longint round_start, output int fill);
    localparam longint SPACING = 57 * 16;
    int state;
    int epoch;
    @(posedge core_clk iff u_lanes.slot_pointer < 5 && (round_start < 0 || u_lanes.cycle >= round_start + SPACING));
    check(round_start < 0 || u_lanes.cycle == round_start + SPACING,
          $sformatf("terminate %0d cycles after the previous one, expected %0d", u_lanes.cycle - round_start, SPACING));
    round_start = u_lanes.cycle;
    u_lanes.phase[client] = u_lanes.PHASE_TERMINATE;
    u_lanes.budget[client] = 2;
    cycles(60);
    read_client_status(client, state, epoch, fill);
  endtask

  task automatic test_ppm();
    localparam int FAST = 0;
    localparam int SLOW = 1;
    localparam int FAST_FAULT = 4;
    localparam int SLOW_FAULT = 3;
    localparam int EDGE = 11;
    int slots[CLIENTS][$];
    int state;
    int epoch;
    int fill;
    int fills[CLIENTS];
    int clients[4] = '{FAST, SLOW, FAST_FAULT, SLOW_FAULT};
    int client;
    int hidden;
    int tries;
    longint inserted_mark;
    longint round_start;

    // Slots by s mod 8: 2 + 2 + 1 + 1 of each 8, and 1 of each 16 for the
    // client probed at its low threshold
    for (int s = 0; s < SLOTS; s++) begin
      case (s % 8)
        0, 1: slots[FAST].push_back(s);
        2, 3: slots[SLOW].push_back(s);
        4: slots[FAST_FAULT].push_back(s);
        5: slots[SLOW_FAULT].push_back(s);
        6: if (s % 16 == 6) slots[EDGE].push_back(s);
        default: ;
      endcase
    end
    plan_client(FAST, slots[FAST], 0);
    plan_client(SLOW, slots[SLOW], 60);
    plan_client(FAST_FAULT, slots[FAST_FAULT], 120);
    plan_client(SLOW_FAULT, slots[SLOW_FAULT], 150);
    plan_client(EDGE, slots[EDGE], 180);
    set_thresholds(FAST, 30, 50, 52);
    set_thresholds(SLOW, 48, 50, 90);
    set_thresholds(FAST_FAULT, 20, 40, 42);
    set_thresholds(SLOW_FAULT, 38, 40, 80);
    u_lanes.set_packets(FAST, 8, 30, 1, 1);
    u_lanes.set_packets(SLOW, 8, 30, 0, 1, 200);
    u_lanes.set_mode(FAST_FAULT, u_lanes.MODE_REMOTE_FAULT);
    u_lanes.set_mode(SLOW_FAULT, u_lanes.MODE_REMOTE_FAULT);

    // FlexE overhead (49 ppm) and a far end 200 ppm slow on the whole group
    u_lanes.gap_period = 4016;

    // The packet side of the fast clients drains 449 ppm below the pace, so
    // their input runs 200 ppm above what is read
    u_credits.set_policy(FAST, u_credits.POLICY_RATE, 20.0 / 32.0 * (1.0 - 449e-6));
    u_credits.set_policy(FAST_FAULT, u_credits.POLICY_RATE, 10.0 / 32.0 * (1.0 - 449e-6));
    foreach (clients[i]) begin
      client_pool[clients[i]] = 64;
      bring_up(clients[i]);
    end

    // Set up the edge client's calendar now, while every client is
    // disabled. It is enabled at the end with its input and credits by hand.
    u_lanes.budget[EDGE] = 0;
    u_credits.set_policy(EDGE, u_credits.POLICY_HOLD);
    client_pool[EDGE] = 0;
    bring_up(EDGE);
    foreach (clients[i]) begin
      enable_client(clients[i]);
    end
    cycles(600);

    // A short stall takes the fast clients to their high threshold, where the
    // 200 ppm keeps them
    u_credits.set_policy(FAST, u_credits.POLICY_HOLD);
    u_credits.set_policy(FAST_FAULT, u_credits.POLICY_HOLD);
    cycles(80);
    u_credits.set_policy(FAST, u_credits.POLICY_RATE, 20.0 / 32.0 * (1.0 - 449e-6));
    u_credits.set_policy(FAST_FAULT, u_credits.POLICY_RATE, 10.0 / 32.0 * (1.0 - 449e-6));
    cycles(1000);

    // Stop the slow packet client's input for 8 cycles, some five words. Its input stays below
    // its pace, so only inserted idles bring the fill back to the low threshold.
    u_lanes.budget[SLOW] = 0;
    cycles(8);
    u_lanes.budget[SLOW] = -1;

    for (int step = 0; step < 3; step++) begin
      cycles(1200);
      foreach (clients[i]) begin
        client = clients[i];
        read_client_status(client, state, epoch, fill);
        fills[client] = fill;
        check(state == STATE_RUNNING, $sformatf("client %0d in state %0d", client, state));
        check(fill >= client_low[client] - 4 && fill <= client_high[client] + 4,
              $sformatf("client %0d fill %0d outside %0d to %0d", client, fill, client_low[client],
                        client_high[client]));
        if (step == 2) begin
          note($sformatf("client %0d fill %0d (thresholds %0d, %0d)", client, fill, client_low[client],
                         client_high[client]));
        end
      end
    end

    check(u_score.model[FAST].deleted > 0, "the fast packet client had no idle deleted");
    check(u_score.model[SLOW].inserted > 0, "the slow packet client had no idle inserted");
    // Identical ordered sets match in order whichever was deleted, so the
    // deleted ones stay in the model's backlog beyond the stored fill and
    // the few words in flight
    hidden = u_score.model[FAST_FAULT].expected.size() - 2 * fills[FAST_FAULT];
    note($sformatf("the fast remote-fault client holds %0d blocks more than its fill", hidden));
    check(hidden >= 24, "the fast remote-fault client had no ordered set deleted");
    check(u_score.model[SLOW_FAULT].inserted > 0, "the slow remote-fault client had no idle inserted");

    // Repeated ordered sets are deleted at the high threshold, so a stall on
    // the fast remote-fault client must leave its fill there. Its blocks are
    // packed on lanes 3 to 7 meanwhile, so that it deletes on each of them.
    note("withholding credits of the fast remote-fault client, blocks on the upper lanes");
    u_credits.set_policy(FAST_FAULT, u_credits.POLICY_HOLD);
    u_lanes.pack_high = 1'b1;
    cycles(400);
    u_lanes.pack_high = 1'b0;
    read_client_status(FAST_FAULT, state, epoch, fill);
    note($sformatf("client %0d fill %0d after 400 cycles without credits", FAST_FAULT, fill));
    check(state == STATE_RUNNING && fill >= client_high[FAST_FAULT] - 1 && fill <= client_high[FAST_FAULT] + 2,
          $sformatf("client %0d state %0d fill %0d during the stall, high threshold %0d", FAST_FAULT, state, fill,
                    client_high[FAST_FAULT]));
    u_credits.set_policy(FAST_FAULT, u_credits.POLICY_RATE, 10.0 / 32.0 * (1.0 - 449e-6));
    cycles(300);

    // Fill the edge client to its start threshold with one long packet,
    // which has no block that an idle may follow. The lanes drop the gap
    // from here, so that every calendar round takes exactly 16 cycles.
    note($sformatf("client %0d: terminate blocks at fill %0d and %0d, low threshold %0d", EDGE, client_low[EDGE],
                   client_low[EDGE] - 1, client_low[EDGE]));
    u_lanes.gap_period = 0;
    u_lanes.set_packets(EDGE, 5000, 5000, 0, 0);
    u_lanes.restart_stream(EDGE, 1'b1);
    enable_client(EDGE);
    u_lanes.budget[EDGE] = 2 * client_start_level[EDGE] + 1;
    cycles(40 + 16 * (2 * client_start_level[EDGE] + 1) / 5);
    read_client_status(EDGE, state, epoch, fill);
    check(state == STATE_RUNNING && fill == client_start_level[EDGE],
          $sformatf("client %0d in state %0d with %0d words, expected running with %0d", EDGE, state, fill,
                    client_start_level[EDGE]));
    inserted_mark = u_score.model[EDGE].inserted;

    // Read down to the low threshold and send a terminate and a start, eight
    // times so that the token meets the terminate once. The fill is not below
    // the threshold, so no idle may go between them.
    return_credits(EDGE, client_start_level[EDGE] - client_low[EDGE]);
    cycles(80);
    read_client_status(EDGE, state, epoch, fill);
    check(fill == client_low[EDGE], $sformatf("client %0d read down to %0d words, expected %0d", EDGE, fill,
                                              client_low[EDGE]));
    round_start = -1;
    for (int i = 0; i < 8; i++) begin
      send_terminate(EDGE, round_start, fill);
      check(fill == client_low[EDGE] + 1,
            $sformatf("client %0d holds %0d words after terminate %0d at fill %0d, expected %0d with no idle inserted",
                      EDGE, fill, i, client_low[EDGE], client_low[EDGE] + 1));
      return_credits(EDGE, 1);
      cycles(40);
    end

    // Read down to one word below it and repeat until one idle follows a
    // terminate, which completes one word more. Eight terminates must do.
    return_credits(EDGE, 1);
    cycles(40);
    read_client_status(EDGE, state, epoch, fill);
    check(fill == client_low[EDGE] - 1, $sformatf("client %0d read down to %0d words, expected %0d", EDGE, fill,
                                                  client_low[EDGE] - 1));
    tries = 0;
    do begin
      send_terminate(EDGE, round_start, fill);
      tries++;
      if (fill == client_low[EDGE]) begin
        return_credits(EDGE, 1);
        cycles(40);
      end
    end while (fill == client_low[EDGE] && tries < 8);
    note($sformatf("client %0d: an idle followed terminate %0d below the low threshold", EDGE, tries));
    check(fill == client_low[EDGE] + 1,
          $sformatf("client %0d holds %0d words after %0d terminates at fill %0d, expected %0d with one idle inserted",
                    EDGE, fill, tries, client_low[EDGE] - 1, client_low[EDGE] + 1));

    // Resume the packet before the credits, so that the saved pace cannot
    // empty the client into an underflow, and read the terminates out
    u_lanes.budget[EDGE] = -1;
    cycles(40);
    u_credits.owed[EDGE] = 0;
    load_pool(EDGE, 64);
    u_credits.set_policy(EDGE, u_credits.POLICY_AT_ONCE);
    cycles(300);
    note($sformatf("client %0d: %0d idles inserted at the low-threshold edge", EDGE,
                   u_score.model[EDGE].inserted - inserted_mark));
    check(u_score.model[EDGE].inserted - inserted_mark == 1,
          $sformatf("client %0d sent %0d inserted idles for the terminates at and below its low threshold, expected 1",
                    EDGE, u_score.model[EDGE].inserted - inserted_mark));

    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // calendar_switch: calendar B mid-traffic

  task automatic test_calendar_switch();
    localparam int UNCHANGED = 2;
    int moved_slots[$];
    int new_slots[$];
    longint losses[UNCHANGED];

    // Calendar A: clients 0, 1, 4 and 5 of 3 slots
    for (int c = 0; c < 6; c++) begin
      if (c < UNCHANGED || c >= 4) begin
        plan_spread(c, 3, 9 * c);
        bring_up(c);
      end
    end
    for (int c = 0; c < 6; c++) begin
      if (c < UNCHANGED || c >= 4) begin
        enable_client(c);
      end
    end
    cycles(600);
    note("traffic on calendar A");

    // Entries of the active calendar are refused while clients are enabled
    write_refused(calendar_register(1'b0, 79), {26'd0, 1'b1, 5'd0});
    expect_register(calendar_register(1'b0, 79), 32'd0, "CALENDAR_A[79] after a refused write");

    // Calendar B: clients 0 and 1 unchanged, client 4 on 4 new slots, client 5
    // gone, client 6 on the old slots of 4, two of 5 and slot 60
    for (int c = 0; c < UNCHANGED; c++) begin
      write_calendar(c, 1'b1);
    end
    moved_slots = '{6, 22, 38, 54};
    new_slots = '{4, 20, 36, 5, 21, 60};
    foreach (moved_slots[i]) begin
      write_register(calendar_register(1'b1, moved_slots[i]), {26'd0, 1'b1, 5'd4});
    end
    foreach (new_slots[i]) begin
      write_register(calendar_register(1'b1, new_slots[i]), {26'd0, 1'b1, 5'd6});
    end
    expect_register(calendar_register(1'b1, 6), {26'd0, 1'b1, 5'd4}, "CALENDAR_B[6]");

    // Changed clients stop before the switch
    for (int c = 0; c < UNCHANGED; c++) begin
      losses[c] = u_score.model[c].dropped + u_score.model[c].resyncs + u_score.model[c].local_fault_pairs;
    end
    disable_client(4);
    disable_client(5);
    map_client(4, 1'b0);
    map_client(5, 1'b0);
    note("switching to calendar B");
    write_register(REG_CONTROL, 32'd1);
    cycles(40);
    expect_register(REG_STATUS, 32'h3, "STATUS after the switch");
    expect_register(REG_CONTROL, 32'h1, "CONTROL");

    // B is now in use, A is free
    write_refused(calendar_register(1'b1, 79), {26'd0, 1'b1, 5'd0});
    write_register(calendar_register(1'b0, 79), {26'd0, 1'b1, 5'd2});
    expect_register(calendar_register(1'b0, 79), {26'd0, 1'b1, 5'd2}, "CALENDAR_A[79] once A is free");

    // Client 4 keeps its credits across disable and enable
    expect_register(client_register(4, CREDIT_POOL), {23'd0, 1'b1, 8'(client_pool[4])}, "CREDIT_POOL[4] kept");

    // Changed clients restart with new regions
    plan_client(4, moved_slots, 54);
    plan_client(6, new_slots, 66);
    map_client(4, 1'b1);
    map_client(6, 1'b1);
    write_client(4);
    write_client(6);
    load_pool(6, client_pool[6]);
    u_score.credit_load(4, client_pool[4]);
    enable_client(4);
    enable_client(6);
    cycles(1000);

    for (int c = 0; c < UNCHANGED; c++) begin
      check(u_score.model[c].dropped + u_score.model[c].resyncs + u_score.model[c].local_fault_pairs == losses[c],
            $sformatf("unchanged client %0d lost blocks over the switch", c));
    end
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // bad_blocks: bad headers, bad types, unassigned and high slots

  task automatic test_bad_blocks();
    longint bad_start;
    longint drops_start;
    longint bad_count;
    longint drop_count;

    for (int c = 0; c < 4; c++) begin
      u_lanes.set_packets(c, 8, 40, 1, 4, 100);
    end
    bring_up_spread(4, 4);
    for (int c = 0; c < 4; c++) begin
      enable_client(c);
    end
    cycles(600);
    write_register(REG_SLOT_DROPS, 32'd0);
    write_register(REG_BAD_BLOCKS, 32'd0);

    // Inject between register accesses, so the counts are exact
    note("injecting bad blocks and dropped slots");
    bad_start = u_lanes.bad_sent;
    drops_start = u_lanes.unassigned_sent + u_lanes.high_slots_sent;
    u_lanes.scatter = 1'b1;
    for (int c = 0; c < 4; c++) begin
      u_lanes.bad_per_mille[c] = 25;
    end
    u_lanes.inject_unassigned = 1'b1;
    u_lanes.high_slot_per_mille = 40;
    cycles(1800);
    for (int c = 0; c < 4; c++) begin
      u_lanes.bad_per_mille[c] = 0;
    end
    u_lanes.inject_unassigned = 1'b0;
    u_lanes.high_slot_per_mille = 0;
    cycles(40);
    bad_count = u_lanes.bad_sent - bad_start;
    drop_count = u_lanes.unassigned_sent + u_lanes.high_slots_sent - drops_start;
    note($sformatf("%0d bad blocks, %0d blocks on unassigned slots and %0d above slot 79", bad_count,
                   u_lanes.unassigned_sent, u_lanes.high_slots_sent));
    check(bad_count > 20 && u_lanes.high_slots_sent > 20, "too few bad blocks or high slots injected");
    expect_register(REG_BAD_BLOCKS, 32'(bad_count), "BAD_BLOCKS");
    expect_register(REG_SLOT_DROPS, 32'(drop_count), "SLOT_DROPS");

    // Any write clears
    write_register(REG_BAD_BLOCKS, 32'h1234_5678);
    write_register(REG_SLOT_DROPS, 32'hFFFF_FFFF);
    expect_register(REG_BAD_BLOCKS, 32'd0, "BAD_BLOCKS after a write");
    expect_register(REG_SLOT_DROPS, 32'd0, "SLOT_DROPS after a write");

    // Blocks of a disabled client are dropped without a count
    disable_client(3);
    cycles(300);
    expect_register(REG_SLOT_DROPS, 32'd0, "SLOT_DROPS with client 3 disabled");
    expect_register(REG_BAD_BLOCKS, 32'd0, "BAD_BLOCKS with client 3 disabled");

    cycles(200);
    check(u_score.error_blocks_out > 0, "no error block reached the output");
    note($sformatf("%0d error blocks sent", u_score.error_blocks_out));
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // fault: overflow and underflow

  task automatic test_fault();
    localparam int OVERFLOW = 1;
    localparam int UNDERFLOW = 2;
    localparam int START_ONLY = 14;
    int dry_clients[4] = '{7, 10, 12, 13};
    int dry_slots[4] = '{7, 4, 9, 13};
    int slot_list[$];
    int client;
    int state;
    int epoch_overflow;
    int epoch_underflow;
    int epoch;
    int fill;
    real expected_pairs;
    real seen_pairs;

    // The overflow client starts on idles, then carries one long packet with
    // nothing to delete. Blocks go on any lanes.
    u_lanes.scatter = 1'b1;
    u_lanes.set_packets(OVERFLOW, 1300, 1300, 2, 2);
    bring_up_spread(4, 5);
    u_score.model[OVERFLOW].fault_allowed = 1'b1;
    u_score.model[UNDERFLOW].fault_allowed = 1'b1;

    // Set up 1-slot clients that run dry with client 2, spread over the client
    // IDs. Slot 4 is the last of its cycle, so its blocks reach the upper lanes.
    foreach (dry_clients[i]) begin
      slot_list = '{dry_slots[i]};
      plan_client(dry_clients[i], slot_list, 60 + 3 * i);
      bring_up(dry_clients[i]);
      u_score.model[dry_clients[i]].fault_allowed = 1'b1;
    end

    // Give one client that stays disabled a start register to be reset later
    client_limit[START_ONLY] = 20;
    client_start_level[START_ONLY] = 11;
    write_register(client_register(START_ONLY, CLIENT_START), start_value(START_ONLY));

    // Enable the 1-slot clients first, so that client 1 still meets the
    // credit stall below in its long packet
    foreach (dry_clients[i]) begin
      enable_client(dry_clients[i]);
    end
    for (int c = 0; c < 4; c++) begin
      if (c == OVERFLOW) begin
        u_lanes.restart_stream(c, 1'b0, 150);
      end
      enable_client(c);
    end
    cycles(600);
    read_client_status(OVERFLOW, state, epoch_overflow, fill);
    check(state == STATE_RUNNING, $sformatf("client %0d in state %0d before the fault", OVERFLOW, state));
    read_client_status(UNDERFLOW, state, epoch_underflow, fill);
    check(state == STATE_RUNNING, $sformatf("client %0d in state %0d before the fault", UNDERFLOW, state));

    // Withhold credits on one client and stop the input of another
    note("withholding credits of client 1, stopping the input of client 2");
    u_credits.set_policy(OVERFLOW, u_credits.POLICY_HOLD);
    u_lanes.stopped[UNDERFLOW] = 1'b1;
    foreach (dry_clients[i]) begin
      u_lanes.stopped[dry_clients[i]] = 1'b1;
    end
    cycles(700);
    expect_register(client_register(OVERFLOW, CLIENT_FAULTS), 32'h0000_0001, "CLIENT_FAULTS[1], one overflow");
    expect_register(client_register(UNDERFLOW, CLIENT_FAULTS), 32'h0001_0000, "CLIENT_FAULTS[2], one underflow");
    read_client_status(OVERFLOW, state, epoch, fill);
    check(state == STATE_FILLING, $sformatf("client 1 in state %0d after the overflow", state));
    check(epoch == (epoch_overflow + 1) % 4, $sformatf("client 1 epoch %0d after %0d", epoch, epoch_overflow));
    read_client_status(UNDERFLOW, state, epoch, fill);
    check(state == STATE_FILLING, $sformatf("client 2 in state %0d after the underflow", state));
    check(epoch == (epoch_underflow + 1) % 4, $sformatf("client 2 epoch %0d after %0d", epoch, epoch_underflow));

    // Local fault at the pace of each client, 5 slots giving one pair in 6.4
    // cycles, measured past the burst of saved pace
    u_credits.set_policy(OVERFLOW, u_credits.POLICY_AT_ONCE);
    cycles(100);
    u_score.mark_faults(OVERFLOW);
    u_score.mark_faults(UNDERFLOW);
    cycles(600);
    for (int c = OVERFLOW; c <= UNDERFLOW; c++) begin
      seen_pairs = real'(u_score.fault_pairs[c] - 1);
      expected_pairs = real'(u_score.fault_last_cycle[c] - u_score.fault_first_cycle[c]) * 5.0 / 32.0;
      note($sformatf("client %0d sent %0.0f local-fault pairs over %0d cycles", c, seen_pairs + 1.0,
                     u_score.fault_last_cycle[c] - u_score.fault_first_cycle[c]));
      check(expected_pairs >= 50.0, $sformatf("client %0d sent local fault for too short a time", c));
      check(seen_pairs >= 0.9 * expected_pairs - 1.0 && seen_pairs <= 1.1 * expected_pairs + 1.0,
            $sformatf("client %0d sent %0.0f local-fault pairs, its pace gives %0.0f", c, seen_pairs, expected_pairs));
    end

    // Both refill and resume at a packet boundary. The clients without input
    // hold nothing, so each must restart at the first boundary it is sent.
    // Client 10 restarts with ordered sets on lane 7, the last lane of its
    // cycle when the blocks are packed on the top lanes.
    note("resuming the input of client 2 and the 1-slot clients on the top lanes");
    u_lanes.pack_high = 1'b1;
    u_lanes.ordered_per_mille[10] = 1000;
    u_lanes.restart_stream(10, 1'b0, 2);
    u_score.model[UNDERFLOW].restart_exact();
    foreach (dry_clients[i]) begin
      u_score.model[dry_clients[i]].restart_exact();
    end
    u_lanes.stopped[UNDERFLOW] = 1'b0;
    foreach (dry_clients[i]) begin
      u_lanes.stopped[dry_clients[i]] = 1'b0;
    end
    cycles(200);
    u_lanes.pack_high = 1'b0;
    cycles(1000);
    for (int i = 0; i < 2 + $size(dry_clients); i++) begin
      client = (i < 2) ? OVERFLOW + i : dry_clients[i - 2];
      read_client_status(client, state, epoch, fill);
      check(state == STATE_RUNNING, $sformatf("client %0d in state %0d after refilling", client, state));
      check(u_score.model[client].resyncs == 1 && !u_score.model[client].resync,
            $sformatf("client %0d: %0d restarts, waiting %0d", client, u_score.model[client].resyncs,
                      u_score.model[client].resync));
    end
    foreach (dry_clients[i]) begin
      expect_register(client_register(dry_clients[i], CLIENT_FAULTS), 32'h0001_0000,
                      $sformatf("CLIENT_FAULTS[%0d], one underflow", dry_clients[i]));
    end
    expect_register(client_register(OVERFLOW, CLIENT_FAULTS), 32'h0000_0001, "CLIENT_FAULTS[1] at the end");
    expect_register(client_register(UNDERFLOW, CLIENT_FAULTS), 32'h0001_0000, "CLIENT_FAULTS[2] at the end");
    write_register(client_register(OVERFLOW, CLIENT_FAULTS), 32'd0);
    expect_register(client_register(OVERFLOW, CLIENT_FAULTS), 32'd0, "CLIENT_FAULTS[1] after a write");
    check_clean();
    check_backlogs();
    report_clients();

    // Overflow client 2 as well, on one long packet with its credits
    // withheld. Its credits in hand last about 250 cycles, and from its low
    // threshold it then passes 105 words within 600 more.
    note("overflowing client 2");
    u_lanes.set_packets(UNDERFLOW, 5000, 5000, 2, 2);
    u_lanes.restart_stream(UNDERFLOW, 1'b1);
    u_credits.set_policy(UNDERFLOW, u_credits.POLICY_HOLD);
    cycles(1000);
    expect_register(client_register(UNDERFLOW, CLIENT_FAULTS), 32'h0001_0001,
                    "CLIENT_FAULTS[2], one underflow and one overflow");

    // Read back the start and fault registers of every configured client
    // after a core reset. Each of them held a written value or a fault count.
    note("core reset, reading back CLIENT_START and CLIENT_FAULTS");
    assert_core_reset();
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    for (int c = 0; c < CLIENTS; c++) begin
      if (client_rows[c] != 0 || c == START_ONLY) begin
        expect_register(client_register(c, CLIENT_START), 32'h0010_0000,
                        $sformatf("CLIENT_START[%0d] after reset", c));
        expect_register(client_register(c, CLIENT_FAULTS), 32'd0, $sformatf("CLIENT_FAULTS[%0d] after reset", c));
      end
    end
  endtask

  // backpressure: long credit stalls, pace limit, credit counting

  task automatic test_backpressure();
    localparam int IDLES = 0;
    localparam int SPARSE = 9;
    localparam int REFERENCE = 2;
    localparam int PROBE = 3;
    localparam int COUNTER = 4;
    localparam int ONE_SLOT = 5;
    int spread_clients[5] = '{SPARSE, IDLES, REFERENCE, PROBE, COUNTER};
    int stalled[3] = '{IDLES, SPARSE, ONE_SLOT};
    int trickled[5] = '{IDLES, SPARSE, REFERENCE, PROBE, ONE_SLOT};
    longint trickle_marks[5];
    int trickle_batches[5];
    int trickle_left[5];
    int trickle_starts[5];
    logic [3:0] return_valid;
    int return_clients[4];
    int lane;
    int index;
    logic [7:0] status;
    logic [31:0] data;
    longint burst_pairs;
    longint one_slot_burst;
    longint pairs_mark;
    longint one_slot_mark;
    int saved;
    int latency;
    int shortest;
    int longest;
    int state;
    int epoch;
    int fill;
    longint returns_after;
    bit access_done;
    longint data_words;

    // Credits start at 0 and unarmed, and returns before the load are lost
    expect_register(client_register(0, CREDIT_POOL), 32'd0, "CREDIT_POOL[0] after reset");
    u_credits.force_returns(4'hF, 0, 0, 0, 0);
    u_credits.force_returns(4'hF, 0, 0, 4, 4);
    cycles(10);
    expect_register(client_register(0, CREDIT_POOL), 32'd0, "CREDIT_POOL[0] after returns while unarmed");

    // Clients: all idles, sparse packets, reference, latency probe, credit
    // counter, and a 1-slot client of idles
    u_lanes.set_mode(IDLES, u_lanes.MODE_IDLE);
    u_lanes.set_mode(ONE_SLOT, u_lanes.MODE_IDLE);
    u_lanes.set_packets(SPARSE, 1, 4, 16, 24);
    u_lanes.set_packets(PROBE, 4, 12, 2, 6);

    // Place the sparse client at row 0. Its reads wrap many times in the run,
    // and a first row with every bit clear shows a wrap to any other row.
    foreach (spread_clients[i]) begin
      plan_spread(spread_clients[i], 5, 15 * i);
    end
    plan_spread(ONE_SLOT, 1, 75);
    client_pool[ONE_SLOT] = 8;

    // Give the idle client twice the default pace limit, so that the cap is
    // seen to follow the register field
    client_limit[IDLES] = 32;
    set_thresholds(IDLES, 17, 24, 40);
    set_thresholds(SPARSE, 13, 20, 40);
    set_thresholds(ONE_SLOT, 9, 11, 13);
    foreach (spread_clients[i]) begin
      bring_up(spread_clients[i]);
    end
    bring_up(ONE_SLOT);
    foreach (spread_clients[i]) begin
      if (spread_clients[i] != COUNTER) begin
        enable_client(spread_clients[i]);
      end
    end
    enable_client(ONE_SLOT);
    cycles(600);

    // Long stall on the idle, sparse and 1-slot clients
    note($sformatf("withholding credits of clients %0d, %0d and %0d for 1000 cycles", IDLES, SPARSE, ONE_SLOT));
    foreach (stalled[i]) begin
      u_credits.set_policy(stalled[i], u_credits.POLICY_HOLD);
    end
    cycles(300);
    pairs_mark = u_score.pairs_client[IDLES] + u_score.pairs_client[SPARSE] + u_score.pairs_client[ONE_SLOT];
    cycles(700);
    check(u_score.pairs_client[IDLES] + u_score.pairs_client[SPARSE] + u_score.pairs_client[ONE_SLOT] == pairs_mark,
          "pairs sent during the stall");
    foreach (stalled[i]) begin
      read_client_status(stalled[i], state, epoch, fill);
      note($sformatf("client %0d fill %0d at the end of the stall", stalled[i], fill));
      check(state == STATE_RUNNING && fill <= 7 * client_rows[stalled[i]],
            $sformatf("client %0d state %0d fill %0d", stalled[i], state, fill));
      // Deletion holds an idle stream at its high threshold
      if (stalled[i] != SPARSE) begin
        check(fill >= client_high[stalled[i]] - 1 && fill <= client_high[stalled[i]] + 2,
              $sformatf("idle client %0d fill %0d during the stall, high threshold %0d", stalled[i], fill,
                        client_high[stalled[i]]));
      end
    end

    // Saved pace is capped at each client's limit and leaves when credits
    // return. The 1-slot client must not run dry on its burst.
    pairs_mark = u_score.pairs_client[IDLES];
    one_slot_mark = u_score.pairs_client[ONE_SLOT];
    foreach (stalled[i]) begin
      u_credits.set_policy(stalled[i], u_credits.POLICY_AT_ONCE);
    end
    cycles(48);
    burst_pairs = u_score.pairs_client[IDLES] - pairs_mark;
    one_slot_burst = u_score.pairs_client[ONE_SLOT] - one_slot_mark;
    note($sformatf("clients 0 and 5 sent %0d and %0d pairs in the 48 cycles after the stall", burst_pairs,
                   one_slot_burst));
    saved = client_limit[IDLES] / 2;
    check(burst_pairs >= saved && burst_pairs <= saved + 8,
          $sformatf("client 0 sent %0d pairs after the stall, saved pace allows %0d plus 7.5", burst_pairs, saved));
    saved = client_limit[ONE_SLOT] / 2;
    check(one_slot_burst >= saved && one_slot_burst <= saved + 2,
          $sformatf("client 5 sent %0d pairs after the stall, saved pace allows %0d plus 1.5", one_slot_burst, saved));
    cycles(800);
    expect_register(client_register(IDLES, CLIENT_FAULTS), 32'd0, "CLIENT_FAULTS[0] after the stall");
    expect_register(client_register(SPARSE, CLIENT_FAULTS), 32'd0,
                    $sformatf("CLIENT_FAULTS[%0d] after the stall", SPARSE));
    expect_register(client_register(ONE_SLOT, CLIENT_FAULTS), 32'd0, "CLIENT_FAULTS[5], no underflow after the stall");

    // Credit return to pair on a stalled client
    u_credits.set_policy(PROBE, u_credits.POLICY_HOLD);
    wait_stalled(PROBE);
    cycles(100);
    // Both ends are taken from the scoreboard's samples of the ports. A write
    // to the client's next bank can hold a grant back, so the least of several
    // probes is the pipeline's latency.
    shortest = 1000;
    longest = 0;
    for (int probe = 0; probe < 6; probe++) begin
      pairs_mark = u_score.pairs_client[PROBE];
      u_credits.force_returns(4'h1, PROBE, 0, 0, 0);
      cycles(40 + probe);
      check(u_score.pairs_client[PROBE] == pairs_mark + 1,
            $sformatf("%0d pairs for one credit", u_score.pairs_client[PROBE] - pairs_mark));
      latency = int'(u_score.last_pair_cycle[PROBE] - u_score.last_return_cycle[PROBE]);
      shortest = minimum(shortest, latency);
      longest = maximum(longest, latency);
    end
    note($sformatf("credit return to pair: %0d to %0d cycles", shortest, longest));
    figure("credit_to_pair_cycles", shortest);
    check(shortest <= 11, $sformatf("credit-to-pair latency at least %0d, the read pipeline gives 11", shortest));
    u_credits.set_policy(PROBE, u_credits.POLICY_AT_ONCE);

    // Several returns for one client in one cycle each count
    load_pool(COUNTER, 10);
    u_credits.force_returns(4'hF, COUNTER, COUNTER, COUNTER, COUNTER);
    u_credits.force_returns(4'hF, COUNTER, 5, COUNTER, 6);
    u_credits.force_returns(4'hE, 7, COUNTER, COUNTER, COUNTER);
    cycles(10);
    expect_register(client_register(COUNTER, CREDIT_POOL), 32'h0000_0100 | 32'd19, "CREDIT_POOL[4] after 9 returns");

    // Returns past 255 are lost and flag CREDIT_OVERRUN until the next load
    load_pool(COUNTER, 250);
    u_credits.force_returns(4'hF, COUNTER, COUNTER, COUNTER, COUNTER);
    u_credits.force_returns(4'hF, COUNTER, COUNTER, COUNTER, COUNTER);
    cycles(10);
    expect_register(client_register(COUNTER, CREDIT_POOL), 32'h0000_01FF, "CREDIT_POOL[4] saturated");
    expect_register(client_register(COUNTER, CLIENT_STATUS), 32'h10, "CREDIT_OVERRUN set", 32'h10);
    load_pool(COUNTER, 100);
    expect_register(client_register(COUNTER, CLIENT_STATUS), 32'h0, "CREDIT_OVERRUN cleared by the load", 32'h10);

    // A load meets a return in its cycle: the loaded value wins
    u_score.credit_load(COUNTER, 7);
    access_done = 1'b0;
    returns_after = 0;
    fork
      begin
        u_ring.access(OP_WRITE, client_register(COUNTER, CREDIT_POOL), 32'd7, status, data);
        access_done = 1'b1;
      end
      begin
        while (!access_done) begin
          u_credits.force_returns(4'h1, COUNTER, 0, 0, 0);
          @(posedge core_clk);
          if (u_ring.last_request_time > 0.0 && $realtime > u_ring.last_request_time) begin
            returns_after++;
          end
        end
      end
    join
    check(status == STATUS_DONE, $sformatf("CREDIT_POOL write answered %02h", status));
    cycles(10);
    read_register(client_register(COUNTER, CREDIT_POOL), data);
    note($sformatf("CREDIT_POOL[4] reads %08h after a load of 7 among %0d returns", data, returns_after));
    check(data[8] == 1'b1 && data[7:0] >= 7 && int'(data[7:0]) <= 7 + returns_after,
          $sformatf("CREDIT_POOL[4] %08h after a load of 7 met returns, at most %0d", data, 7 + returns_after));
    expect_register(client_register(COUNTER, CLIENT_STATUS), 32'h0, "no CREDIT_OVERRUN after the load", 32'h10);

    // Return one or three credits at a time to five stalled clients. They are
    // read candidates in consecutive cycles and in changing order, and each
    // must send exactly the pairs it was given credits for. The 1-slot client
    // is held back by its pace, so only the credit limit applies to it.
    note("returning small credit batches to five stalled clients");
    u_lanes.set_mode(REFERENCE, u_lanes.MODE_IDLE);
    u_lanes.set_mode(PROBE, u_lanes.MODE_IDLE);
    foreach (trickled[i]) begin
      u_credits.set_policy(trickled[i], u_credits.POLICY_HOLD);
    end
    foreach (trickled[i]) begin
      wait_stalled(trickled[i]);
    end
    for (int round = 0; round < 24; round++) begin
      foreach (trickled[i]) begin
        trickle_marks[i] = u_score.pairs_client[trickled[i]];
        trickle_batches[i] = 2 * random_range(random_state, 0, 1) + 1;
        trickle_left[i] = trickle_batches[i];
        trickle_starts[i] = random_range(random_state, 0, 3);
        u_credits.owed[trickled[i]] -= trickle_batches[i];
      end

      // Queue one return entry a cycle, each client from its start cycle and
      // at random spread over cycles
      for (int delay = 0; delay < 12; delay++) begin
        return_valid = '0;
        return_clients = '{0, 0, 0, 0};
        lane = 0;
        for (int j = 0; j < $size(trickled); j++) begin
          index = (j + round) % $size(trickled);
          while (trickle_left[index] > 0 && delay >= trickle_starts[index] && lane < PAIRS) begin
            return_valid[lane] = 1'b1;
            return_clients[lane] = trickled[index];
            lane++;
            trickle_left[index]--;
            if (random_range(random_state, 0, 1) == 0) begin
              break;
            end
          end
        end
        u_credits.force_returns(return_valid, return_clients[0], return_clients[1], return_clients[2],
                                return_clients[3]);
      end
      cycles(30);
      foreach (trickled[i]) begin
        if (trickled[i] == ONE_SLOT) begin
          continue;
        end
        check(u_score.pairs_client[trickled[i]] - trickle_marks[i] == trickle_batches[i],
              $sformatf("client %0d sent %0d pairs for %0d credits", trickled[i],
                        u_score.pairs_client[trickled[i]] - trickle_marks[i], trickle_batches[i]));
      end
    end
    foreach (trickled[i]) begin
      u_credits.set_policy(trickled[i], u_credits.POLICY_AT_ONCE);
    end
    cycles(300);

    // Count the sparse client's laps of its region
    data_words = u_score.pairs_client[SPARSE] - u_score.model[SPARSE].local_fault_pairs;
    note($sformatf("client %0d read %0d words, %0d laps of its region from row %0d", SPARSE, data_words,
                   data_words / (7 * client_rows[SPARSE]), client_first_row[SPARSE]));
    check(data_words > 2 * 7 * client_rows[SPARSE],
          $sformatf("client %0d read %0d words, too few to wrap its region twice", SPARSE, data_words));
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // Queue credit returns for one client, up to four a cycle
  task automatic return_credits(input int client, input int count);
    for (int left = count; left > 0; left -= PAIRS) begin
      u_credits.force_returns(4'((1 << minimum(left, PAIRS)) - 1), client, client, client, client);
    end
  endtask

  // Flood credits onto 0 to 12 stored words at every read column, while the
  // input resumes at five blocks a cycle. The client must be running on
  // credits returned by hand with its input stopped, no half-word held, and
  // fill words stored from read column column. The reads cross into columns
  // already read in the lap while new words are marked, which is where a
  // wrong window test lets the readable count fall by more than its reads
  // and trips the arbiter's readable assertion.
  task automatic flood_stored_words(input int client, input int fill, input int column);
    localparam int INPUT_WORDS = 20;
    localparam int LEFT = 2;
    int emptying;
    int hold;
    int extra;
    int credits;
    int lag;
    longint pairs_mark;

    // Start one long packet, so that no idle is inserted or deleted
    u_lanes.set_packets(client, 20000, 20000, 2, 2);
    u_lanes.restart_stream(client, 1'b1);

    for (int start = 0; start < 7; start++) begin
      note($sformatf("flooding credits onto 0 to 12 stored words from read column %0d", start));
      for (int stored = 0; stored <= 12; stored++) begin
        // An empty buffer with the input stopped would underflow, so with
        // nothing stored the flood's first four credits read the last four
        // words while the input resumes.
        emptying = (stored == 0) ? PAIRS : 0;
        hold = stored + emptying;
        extra = ((start - emptying - column) % 7 + 14) % 7;
        while (hold + extra < fill) begin
          extra += 7;
        end

        // Refill, then read down to the held words
        if (hold + extra > fill) begin
          u_lanes.budget[client] = 2 * (hold + extra - fill);
          cycles(14 + (hold + extra - fill) / 2);
        end
        pairs_mark = u_score.pairs_client[client];
        return_credits(client, extra);
        cycles(16 + extra / PAIRS);
        check(u_score.pairs_client[client] - pairs_mark == extra,
              $sformatf("client %0d sent %0d pairs for %0d credits before the flood", client,
                        u_score.pairs_client[client] - pairs_mark, extra));
        column = (column + extra) % 7;

        // Resume the input and flood credits, some cycles apart
        credits = hold + INPUT_WORDS - LEFT;
        lag = (start + stored) % 3;
        pairs_mark = u_score.pairs_client[client];
        u_lanes.budget[client] = 2 * INPUT_WORDS;
        return_credits(client, emptying);
        repeat (lag) begin
          u_credits.force_returns(4'h0, 0, 0, 0, 0);
        end
        return_credits(client, credits - emptying);
        cycles(40);
        check(u_score.pairs_client[client] - pairs_mark == credits,
              $sformatf("client %0d sent %0d pairs for %0d credits with %0d words stored from column %0d", client,
                        u_score.pairs_client[client] - pairs_mark, credits, stored, start));
        fill = LEFT;
        column = (column + credits) % 7;
      end
    end
  endtask

  // one_client: one client of 80 slots at full rate

  task automatic test_one_client();
    localparam int WINDOW = 2400;
    localparam int CLIENT = 12;
    int slots[$];
    longint in_start;
    longint pairs_start;
    longint cycle_start;
    real in_rate;
    real out_rate;
    int state;
    int epoch;
    int fill;
    longint pairs_mark;
    longint pairs_seen;
    int widest;
    longint blocks_mark;
    longint rounds_in;
    longint rounds_out;
    longint rounds_paced;

    for (int s = 0; s < SLOTS; s++) begin
      slots.push_back(s);
    end
    plan_client(CLIENT, slots, 0);
    client_pool[CLIENT] = 96;
    u_lanes.set_packets(CLIENT, 20, 200, 1, 3, 50);
    u_lanes.scatter = 1'b1;
    note($sformatf("client %0d on all 80 slots, pace limit %0d", CLIENT, client_limit[CLIENT]));
    bring_up(CLIENT);
    enable_client(CLIENT);
    cycles(800);

    // Five blocks a cycle in and out
    in_start = u_score.blocks_in;
    pairs_start = u_score.pairs_out;
    cycle_start = u_score.cycle;
    cycles(WINDOW);
    in_rate = real'(u_score.blocks_in - in_start) / real'(u_score.cycle - cycle_start);
    out_rate = 2.0 * real'(u_score.pairs_out - pairs_start) / real'(u_score.cycle - cycle_start);
    figure("one_client_blocks_in_per_cycle", in_rate);
    figure("one_client_blocks_out_per_cycle", out_rate);
    check(in_rate >= 4.99 && out_rate >= 4.99, $sformatf("one client at %0.3f in and %0.3f out a cycle", in_rate,
                                                         out_rate));

    // Rounds that start with 8 blocks in one cycle, 4 words of the client
    @(posedge core_clk iff u_lanes.slot_pointer == 0);
    blocks_mark = u_score.blocks_in;
    pairs_mark = u_score.pairs_client[CLIENT];
    cycle_start = u_score.cycle;
    for (int round = 0; round < 8; round++) begin
      @(posedge core_clk iff u_lanes.slot_pointer == 0);
      u_lanes.queue_burst_round();
      cycles(17);
    end
    cycles(100);

    // Check the rate over the rounds
    rounds_in = u_score.blocks_in - blocks_mark;
    rounds_out = 2 * (u_score.pairs_client[CLIENT] - pairs_mark);
    rounds_paced = 5 * (u_score.cycle - cycle_start);
    note($sformatf("burst rounds: %0d blocks in, %0d out, %0d paced in %0d cycles, up to %0d pairs in a cycle", rounds_in,
                   rounds_out, rounds_paced, u_score.cycle - cycle_start, u_score.max_pairs_in_cycle[CLIENT]));

    // Each round brings 80 blocks in 17 cycles against a pace of 85. A fourth
    // word can wait behind the client's own write, in a bank that the seed
    // sets, so only the pace withheld is bounded here.
    check(rounds_out + client_limit[CLIENT] >= rounds_paced,
          $sformatf("one client sent %0d blocks in burst rounds paced at %0d, more than its pace limit of %0d behind",
                    rounds_out, rounds_paced, client_limit[CLIENT]));

    // Restart the client with its input stopped at 26 words and no credits,
    // so that only pace, readable words and credits by hand limit its grants
    // and no write takes a bank
    note("restarting the client with 26 words and credits returned by hand");
    u_lanes.budget[CLIENT] = 0;
    u_credits.set_policy(CLIENT, u_credits.POLICY_HOLD);
    disable_client(CLIENT);
    set_thresholds(CLIENT, 25, 26, 60);
    write_client(CLIENT);
    load_pool(CLIENT, 0);
    u_lanes.set_packets(CLIENT, 5000, 5000, 2, 2);
    u_lanes.restart_stream(CLIENT, 1'b1);
    enable_client(CLIENT);
    u_lanes.budget[CLIENT] = 2 * 26 + 1;
    cycles(40);
    read_client_status(CLIENT, state, epoch, fill);
    check(state == STATE_RUNNING && fill == 26, $sformatf("client %0d in state %0d with %0d words, expected running with 26",
                                                          CLIENT, state, fill));

    // Read it down to 6 words
    for (int i = 0; i < 5; i++) begin
      u_credits.force_returns(4'hF, CLIENT, CLIENT, CLIENT, CLIENT);
    end
    cycles(40);

    // One credit, then four in one cycle a few cycles later. With the five
    // words ahead written, pace saved and no write in the way, the four
    // leave as four pairs in one cycle. Each probe starts five words on, so
    // the seven probes start at every column of a lap.
    for (int delay = 1; delay <= 7; delay++) begin
      pairs_mark = u_score.pairs_client[CLIENT];
      pairs_seen = pairs_mark;
      widest = 0;
      u_credits.force_returns(4'h1, CLIENT, 0, 0, 0);
      for (int i = 1; i < delay; i++) begin
        u_credits.force_returns(4'h0, 0, 0, 0, 0);
      end
      u_credits.force_returns(4'hF, CLIENT, CLIENT, CLIENT, CLIENT);
      repeat (30) begin
        @(negedge core_clk);
        widest = maximum(widest, int'(u_score.pairs_client[CLIENT] - pairs_seen));
        pairs_seen = u_score.pairs_client[CLIENT];
      end
      check(pairs_seen - pairs_mark == 5 && widest == 4,
            $sformatf("credits 1 and 4 apart by %0d cycles at 6 words gave %0d pairs, at most %0d in a cycle, expected 5 and 4",
                      delay, pairs_seen - pairs_mark, widest));

      // Refill five words
      u_lanes.budget[CLIENT] = 10;
      cycles(30);
    end

    // Flood credits onto stored words, from 6 words at column 6 (55 read)
    flood_stored_words(CLIENT, 6, 6);

    // Resume packets, and credits once the client holds words again, so that
    // its saved pace cannot empty it into an underflow
    u_lanes.set_packets(CLIENT, 20, 200, 1, 3, 50);
    u_lanes.restart_stream(CLIENT, 1'b0);
    u_lanes.budget[CLIENT] = -1;
    cycles(40);
    u_credits.owed[CLIENT] = 0;
    load_pool(CLIENT, client_pool[CLIENT]);
    u_credits.set_policy(CLIENT, u_credits.POLICY_AT_ONCE);
    cycles(400);
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // queue_worst: 1-slot and odd-slot clients across region wraps

  task automatic test_queue_worst();
    int wrap_slots[4][$];
    int wraps;
    longint wrap_pairs[4];

    // Clients on calendar B, which the write side takes on a lane that
    // carries slot 0
    note("1-slot and odd-slot clients on calendar B");
    wrap_slots[0] = '{0};
    wrap_slots[1] = '{16, 43, 70};
    wrap_slots[2] = '{1, 12, 23, 34, 45, 56, 67};
    wrap_slots[3] = '{40};
    for (int c = 0; c < 4; c++) begin
      foreach (wrap_slots[c][i]) begin
        write_register(calendar_register(1'b1, wrap_slots[c][i]), {26'd0, 1'b1, 5'(c)});
      end
    end
    for (int c = 0; c < 4; c++) begin
      client_slots[c] = wrap_slots[c];
      map_client(c, 1'b1);
    end
    write_register(REG_CONTROL, 32'd1);
    cycles(40);
    expect_register(REG_STATUS, 32'h3, "STATUS on calendar B");
    plan_client(0, wrap_slots[0], 0);
    plan_client(1, wrap_slots[1], 3);
    plan_client(2, wrap_slots[2], 12);
    plan_client(3, wrap_slots[3], 33);
    set_thresholds(1, 9, 15, 47);
    set_thresholds(2, 18, 36, 110);
    for (int c = 0; c < 4; c++) begin
      u_lanes.set_packets(c, 1, 2, 14, 20);
      u_lanes.restart_stream(c, 1'b0);
      write_client(c);
      load_pool(c, 8);
      wrap_pairs[c] = u_score.pairs_client[c];
      enable_client(c);
    end

    // Stall and release credits so that saved pace leaves in multi-word grants
    for (int period = 0; period < 2; period++) begin
      for (int c = 0; c < 4; c++) begin
        u_credits.set_policy(c, u_credits.POLICY_HOLD);
      end
      cycles(450);
      for (int c = 0; c < 4; c++) begin
        u_credits.set_policy(c, u_credits.POLICY_AT_ONCE);
      end
      cycles(250);
    end
    for (int c = 0; c < 4; c++) begin
      wraps = int'((u_score.pairs_client[c] - wrap_pairs[c]) / (7 * client_rows[c]));
      note($sformatf("client %0d: %0d region wraps, up to %0d pairs in a cycle", c, wraps,
                     u_score.max_pairs_in_cycle[c]));
      check(u_score.max_pairs_in_cycle[c] >= 3, $sformatf("client %0d had no multi-word grant", c));
    end
    check(u_score.pairs_client[0] - wrap_pairs[0] >= 4 * 21, "the 1-slot client wrapped its region fewer than 4 times");
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // review_queue_insert: idle insertion on 16 clients after a gap in the lanes

  // Stop the lanes for a number of cycles, then resume at five blocks a cycle
  task automatic lane_gap(input int length);
    u_lanes.running = 1'b0;
    cycles(length);
    u_lanes.running = 1'b1;
  endtask

  task automatic expect_queue_clean(input string when);
    logic [31:0] data;
    read_register(REG_QUEUE_PEAK, data);
    note($sformatf("QUEUE_PEAK %0d %s", data[5:0], when));
    check(data[31:6] == 26'd0 && data[5:0] <= 27,
          $sformatf("QUEUE_PEAK %08h %s, above the 27 entries of the depth table at 16 clients", data, when));
    expect_register(REG_QUEUE_LOST, 32'd0, $sformatf("QUEUE_LOST %s", when));
  endtask

  task automatic test_review_queue_insert();
    localparam int SHORT_GAP = 192;
    localparam int LONG_GAP = 480;
    int state;
    int epoch;
    int fill;
    int fill_before[CLIENTS];
    longint blocks_before[CLIENTS];
    longint pairs_before[CLIENTS];
    longint inserted;
    longint inserted_sum;

    // Regions of 15 rows hold data of earlier laps, so a stale row read shows in an idle stream
    note("configuring 16 clients of 5 slots, thresholds 32, 48 and 80");
    for (int c = 0; c < CLIENTS; c++) begin
      plan_spread(c, 5, 15 * c);
      set_thresholds(c, 32, 48, 80);
      bring_up(c);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      enable_client(c);
    end
    cycles(1800);

    // Switch every stream to idles and let the fills settle
    for (int c = 0; c < CLIENTS; c++) begin
      u_lanes.set_mode(c, u_lanes.MODE_IDLE);
    end
    cycles(200);
    for (int c = 0; c < CLIENTS; c++) begin
      read_client_status(c, state, epoch, fill_before[c]);
      blocks_before[c] = u_score.blocks_in_client[c];
      pairs_before[c] = u_score.pairs_client[c];
      check(state == STATE_RUNNING, $sformatf("client %0d in state %0d before the gap", c, state));
      if (c % 4 == 0) begin
        note($sformatf("client %0d fill %0d before the gap", c, fill_before[c]));
      end
    end
    write_register(REG_QUEUE_PEAK, 32'd0);

    // A gap takes every client below its low threshold, and the idles that follow are all doubled
    note($sformatf("no block for %0d cycles, then idles at five blocks a cycle", SHORT_GAP));
    lane_gap(SHORT_GAP);
    cycles(400);
    expect_queue_clean("after the short gap");

    // Identical idles hide the inserted ones from the stream model, so count
    // them from the fill, the blocks in and the pairs out
    inserted_sum = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      read_client_status(c, state, epoch, fill);
      inserted = 2 * (fill - fill_before[c] + u_score.pairs_client[c] - pairs_before[c])
                 - (u_score.blocks_in_client[c] - blocks_before[c]);
      inserted_sum += inserted;
      check(state == STATE_RUNNING, $sformatf("client %0d in state %0d after the short gap", c, state));
      check(inserted >= 8, $sformatf("client %0d had %0d idles inserted after the gap, fill %0d", c, inserted, fill));
    end
    note($sformatf("%0d idles inserted after the gap", inserted_sum));
    check_clean();

    // A longer gap faults every client, and all of them refill from 0 together
    note($sformatf("no block for %0d cycles, every client underflows", LONG_GAP));
    for (int c = 0; c < CLIENTS; c++) begin
      u_score.model[c].fault_allowed = 1'b1;
    end
    write_register(REG_QUEUE_PEAK, 32'd0);
    lane_gap(LONG_GAP);
    cycles(800);
    expect_queue_clean("after the long gap");
    for (int c = 0; c < CLIENTS; c++) begin
      read_client_status(c, state, epoch, fill);
      check(state == STATE_RUNNING, $sformatf("client %0d in state %0d after refilling", c, state));
      expect_register(client_register(c, CLIENT_FAULTS), 32'h0001_0000,
                      $sformatf("CLIENT_FAULTS[%0d], one underflow", c));
    end
    check_clean(1'b0);
    check_backlogs();
    report_clients();
  endtask

  // review_rescue: fast clients in step behind the write runs, data only

  task automatic rescue_run(input int count, input int limit, input int window);
    localparam int BURST_SPACING = 1280;
    int slot_count;
    int slots[$];
    int words;
    int state;
    int epoch;
    int fill;
    int start_fill[CLIENTS];
    longint pairs_mark[CLIENTS];
    longint cycle_mark;
    longint span;
    longint read_blocks;
    longint paced_blocks;

    slot_count = SLOTS / count;
    note($sformatf("%0d clients of %0d slots, pace limit %0d, one packet each", count, slot_count, limit));
    for (int c = 0; c < count; c++) begin
      slots.delete();
      for (int s = c; s < SLOTS; s += count) begin
        slots.push_back(s);
      end
      plan_client(c, slots, 3 * slot_count * c);
      client_limit[c] = limit;
      client_pool[c] = 128;
      u_lanes.set_packets(c, 1000000, 1000000, 2, 2);
      u_lanes.budget[c] = 0;
      bring_up(c);
    end
    for (int c = 0; c < count; c++) begin
      enable_client(c);
    end

    // Align every client on a half-word whose next word lies in bank 0
    for (int c = 0; c < count; c++) begin
      words = (7 - (3 * c) % 7) % 7 + 7;
      u_lanes.restart_stream(c, 1'b1);
      u_lanes.budget[c] = 2 * words + 1;
    end
    cycles(300);
    for (int c = 0; c < count; c++) begin
      u_lanes.budget[c] = -1;
    end
    for (int round = 0; round < 8; round++) begin
      @(posedge core_clk iff u_lanes.slot_pointer == 0);
      u_lanes.queue_burst_round();
      cycles(17);
    end
    cycles(400);

    // Measure the reads against the pace over the window
    for (int c = 0; c < count; c++) begin
      read_client_status(c, state, epoch, start_fill[c]);
      check(state == STATE_RUNNING, $sformatf("client %0d in state %0d at the window start", c, state));
    end
    cycle_mark = u_score.cycle;
    for (int c = 0; c < count; c++) begin
      pairs_mark[c] = u_score.pairs_client[c];
    end
    note($sformatf("window of %0d cycles with a burst round every %0d cycles", window, BURST_SPACING));
    for (int i = 0; i < window / BURST_SPACING; i++) begin
      @(posedge core_clk iff u_lanes.slot_pointer == 0);
      u_lanes.queue_burst_round();
      cycles(BURST_SPACING - 20);
    end
    span = u_score.cycle - cycle_mark;
    for (int c = 0; c < count; c++) begin
      read_blocks = 2 * (u_score.pairs_client[c] - pairs_mark[c]);
      paced_blocks = slot_count * span / 16;
      note($sformatf("client %0d read %0d blocks in %0d cycles, paced %0d", c, read_blocks, span, paced_blocks));
      check(read_blocks + limit + 32 >= paced_blocks,
            $sformatf("client %0d read %0d blocks against %0d paced, more than its pace limit %0d behind", c,
                      read_blocks, paced_blocks, limit));
    end
    for (int c = 0; c < count; c++) begin
      read_client_status(c, state, epoch, fill);
      note($sformatf("client %0d fill %0d at the window end, %0d at its start", c, fill, start_fill[c]));
      check(state == STATE_RUNNING && fill <= start_fill[c] + 8,
            $sformatf("client %0d in state %0d with fill %0d, up from %0d", c, state, fill, start_fill[c]));
    end
    check_clean();
    check_backlogs();
    report_clients();

    for (int c = 0; c < count; c++) begin
      disable_client(c);
      map_client(c, 1'b0);
    end
    cycles(100);
  endtask

  task automatic test_review_rescue();
    int count;
    int window;

    // Take the client count, 4 or 2 or both by default, and the window
    if (!$value$plusargs("clients=%d", count)) begin
      count = 0;
    end
    if (!$value$plusargs("window=%d", window)) begin
      window = 20000;
    end
    if ((count != 0 && count != 2 && count != 4) || window < 1280 || window > 20000) begin
      check(1'b0, $sformatf("+clients=%0d is not 2 or 4, or +window=%0d is outside 1280 to 20000", count, window));
      return;
    end

    if (count != 2) begin
      rescue_run(4, 24, window);
    end
    if (count != 4) begin
      rescue_run(2, pace_limit(40), window);
    end
  endtask

  // review_fast_far_end: the whole group 151 ppm fast, above the burst limit

  logic [7:0] fast_valid = '0;
  logic [55:0] fast_slot = '0;
  logic [527:0] fast_block = '0;

  // Drive the lanes from here with one block more every extra_period cycles.
  // The lane driver would flag every such block, so it is held off.
  task automatic drive_fast_lanes(input int length, input int extra_period, output longint first_break,
                                  output longint blocks_over, output longint slot_repeats);
    int tokens = 8;
    int count;
    int slot;
    int client;
    longint slot_last[SLOTS];

    first_break = -1;
    blocks_over = 0;
    slot_repeats = 0;
    foreach (slot_last[s]) begin
      slot_last[s] = -100;
    end
    u_lanes.running = 1'b0;
    @(negedge core_clk);
    slot = u_lanes.slot_pointer;
    force lane_valid = fast_valid;
    force lane_slot = fast_slot;
    force lane_block = fast_block;
    for (int i = 0; i < length; i++) begin
      count = (i % extra_period == extra_period - 1) ? 6 : 5;
      fast_valid = '0;
      for (int l = 0; l < count; l++) begin
        client = u_lanes.slot_client[slot];
        if (client != NO_CLIENT) begin
          fast_valid[l] = 1'b1;
          fast_slot[7 * l +: 7] = 7'(slot);
          fast_block[66 * l +: 66] = u_lanes.next_block(client);
        end
        if (i - slot_last[slot] < 16) begin
          slot_repeats++;
        end
        slot_last[slot] = i;
        slot = (slot + 1) % SLOTS;
      end

      // Count what breaks 5k + 3
      tokens = minimum(8, tokens + 5) - count;
      if (tokens < 0) begin
        if (first_break < 0) begin
          first_break = i;
        end
        blocks_over -= tokens;
        tokens = 0;
      end
      @(negedge core_clk);
    end
    fast_valid = '0;
    @(negedge core_clk);
    release lane_valid;
    release lane_slot;
    release lane_block;
    u_lanes.slot_pointer = slot;
    u_lanes.running = 1'b1;
  endtask

  task automatic test_review_fast_far_end();
    localparam int LENGTH = 60000;
    localparam int EXTRA_PERIOD = 1325;
    longint first_break;
    longint blocks_over;
    longint slot_repeats;
    longint deleted_mark;
    longint deleted_sum;
    int state;
    int epoch;
    int fill;

    note("configuring 16 clients of 5 slots, thresholds 24, 40 and 44");
    for (int c = 0; c < CLIENTS; c++) begin
      plan_spread(c, 5, 15 * c);
      set_thresholds(c, 24, 40, 44);
      bring_up(c);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      enable_client(c);
    end
    cycles(600);

    // Withhold credits briefly, so that every fill reaches the high threshold
    for (int c = 0; c < CLIENTS; c++) begin
      u_credits.set_policy(c, u_credits.POLICY_HOLD);
    end
    cycles(400);
    for (int c = 0; c < CLIENTS; c++) begin
      u_credits.set_policy(c, u_credits.POLICY_AT_ONCE);
    end
    cycles(300);
    write_register(REG_QUEUE_PEAK, 32'd0);

    // Run 5.000755 blocks a cycle
    deleted_mark = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      deleted_mark += u_score.model[c].deleted;
    end
    note($sformatf("%0d cycles with one block more every %0d cycles", LENGTH, EXTRA_PERIOD));
    drive_fast_lanes(LENGTH, EXTRA_PERIOD, first_break, blocks_over, slot_repeats);
    deleted_sum = -deleted_mark;
    for (int c = 0; c < CLIENTS; c++) begin
      deleted_sum += u_score.model[c].deleted;
    end
    note($sformatf("5k + 3 first broken after %0d cycles, %0d blocks above it, %0d slots twice within 16 cycles",
                   first_break, blocks_over, slot_repeats));
    note($sformatf("%0d blocks deleted while fast", deleted_sum));
    check(first_break > 0 && slot_repeats > 0, "the fast far end kept to the lane rules, so the case was not driven");
    check(deleted_sum > 0, "no block was deleted while the far end ran fast");

    // Every client holds its fill at the high threshold
    cycles(200);
    expect_queue_clean("after the fast far end");
    for (int c = 0; c < CLIENTS; c++) begin
      read_client_status(c, state, epoch, fill);
      check(state == STATE_RUNNING && fill >= client_low[c] && fill <= client_high[c] + 4,
            $sformatf("client %0d in state %0d with fill %0d, thresholds %0d and %0d", c, state, fill, client_low[c],
                      client_high[c]));
    end
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // review_reset_gates: a core reset over registers that were all written

  task automatic test_review_reset_gates();
    localparam int OVERFLOW = 3;
    localparam int WIDE = 15;
    int slots[$];
    int state;
    int epoch;
    int fill;
    logic [31:0] data;
    logic [31:0] first_entry;
    real phase;
    longint blocks_mark;

    // BIST leaves done set, which only a start or a core reset clears
    write_register(REG_BIST_CONTROL, 32'd1);
    wait_bist(data);

    // Clients 0 to 14 on 4 slots each, client 15 on its 4 and slots 64 to 79
    note("configuring 16 clients on calendars A and B, every entry valid");
    for (int c = 0; c < CLIENTS; c++) begin
      slots.delete();
      for (int j = 0; j < 4; j++) begin
        slots.push_back(c + 16 * j);
      end
      if (c == WIDE) begin
        for (int s = 64; s < SLOTS; s++) begin
          slots.push_back(s);
        end
      end
      plan_client(c, slots, 12 * c);
      client_limit[c] = (c == WIDE) ? 24 : 20;
      bring_up(c);
      write_calendar(c, 1'b1);
    end
    u_lanes.set_packets(OVERFLOW, 5000, 5000, 2, 2);

    // Select calendar B before any client is enabled
    write_register(REG_CONTROL, 32'd1);
    cycles(40);
    expect_register(REG_STATUS, 32'h3, "STATUS on calendar B");

    // Traffic with bad blocks. The long packet of the overflow client follows
    // 150 idles, so that it is enabled at a boundary.
    for (int c = 0; c < CLIENTS; c++) begin
      if (c == OVERFLOW) begin
        u_lanes.restart_stream(c, 1'b0, 150);
      end
      u_score.model[c].fault_allowed = 1'b1;
      enable_client(c);
    end
    u_lanes.bad_per_mille[0] = 100;
    cycles(600);
    u_lanes.bad_per_mille[0] = 0;

    // Drop some blocks on slot 127
    u_lanes.running = 1'b0;
    u_lanes.probe_blocks = 3;
    cycles(10);
    u_lanes.probe_blocks = 0;
    u_lanes.running = 1'b1;

    // Underflow every client once
    note("stopping every input, so that every client underflows");
    for (int c = 0; c < CLIENTS; c++) begin
      u_lanes.stopped[c] = 1'b1;
    end
    cycles(500);
    for (int c = 0; c < CLIENTS; c++) begin
      u_lanes.restart_stream(c, 1'b1);
      u_lanes.stopped[c] = 1'b0;
    end

    // Overflow one client on its long packet with credits withheld
    note($sformatf("withholding credits of client %0d to overflow it", OVERFLOW));
    u_credits.set_policy(OVERFLOW, u_credits.POLICY_HOLD);
    cycles(1300);
    u_credits.set_policy(OVERFLOW, u_credits.POLICY_AT_ONCE);
    cycles(200);

    // Confirm that the registers hold values other than their reset values
    expect_register(REG_CONTROL, 32'd1, "CONTROL before the reset");
    expect_register(REG_STATUS, 32'h3, "STATUS before the reset");
    expect_register(calendar_register(1'b0, 79), {26'd0, 1'b1, 5'(WIDE)}, "CALENDAR_A[79] before the reset");
    expect_register(calendar_register(1'b1, 0), {26'd0, 1'b1, 5'd0}, "CALENDAR_B[0] before the reset");
    read_register(REG_SLOT_DROPS, data);
    check(data != 0, "SLOT_DROPS is 0 before the reset");
    read_register(REG_BAD_BLOCKS, data);
    check(data != 0, "BAD_BLOCKS is 0 before the reset");
    read_register(REG_QUEUE_PEAK, data);
    check(data != 0, "QUEUE_PEAK is 0 before the reset");
    read_register(REG_BIST_STATUS, data);
    check(data[1] == 1'b1, "BIST_STATUS shows no done before the reset");
    for (int c = 0; c < CLIENTS; c++) begin
      read_register(client_register(c, CLIENT_FAULTS), data);
      check(data[31:16] != 0, $sformatf("CLIENT_FAULTS[%0d] %08h shows no underflow before the reset", c, data));
      if (c == OVERFLOW) begin
        check(data[15:0] != 0, $sformatf("CLIENT_FAULTS[%0d] %08h shows no overflow before the reset", c, data));
      end
    end
    read_client_status(WIDE, state, epoch, fill);
    check(state == STATE_RUNNING && epoch != 0,
          $sformatf("client %0d in state %0d epoch %0d before the reset", WIDE, state, epoch));

    // Hold the core reset for exactly 80 ns at a random phase of core_clk
    phase = real'(random_range(random_state, 0, 799)) / 1000.0;
    @(posedge core_clk);
    #(phase);
    note($sformatf("core reset for %0.1f ns, %0.3f ns after a core_clk edge", RESET_LENGTH, phase));
    assert_core_reset();
    #(RESET_LENGTH);
    core_rst_n = 1'b1;

    // The first access writes an entry of the active calendar, with every client disabled
    first_entry = {26'd0, 1'b1, 5'd0};
    write_register(calendar_register(1'b0, 0), first_entry);

    // Every core register at its reset value
    note("reading every core register");
    expect_register(REG_CONTROL, 32'd0, "CONTROL after the reset");
    expect_register(REG_STATUS, 32'd0, "STATUS after the reset");
    expect_register(REG_SLOT_DROPS, 32'd0, "SLOT_DROPS after the reset");
    expect_register(REG_BAD_BLOCKS, 32'd0, "BAD_BLOCKS after the reset");
    expect_register(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS after the reset");
    expect_register(REG_QUEUE_LOST, 32'd0, "QUEUE_LOST after the reset");
    expect_register(REG_QUEUE_PEAK, 32'd0, "QUEUE_PEAK after the reset");
    expect_register(REG_BIST_STATUS, 32'd0, "BIST_STATUS after the reset");
    for (int s = 0; s < SLOTS; s++) begin
      expect_register(calendar_register(1'b0, s), (s == 0) ? first_entry : 32'd0,
                      $sformatf("CALENDAR_A[%0d] after the reset", s));
      expect_register(calendar_register(1'b1, s), 32'd0, $sformatf("CALENDAR_B[%0d] after the reset", s));
    end
    for (int c = 0; c < CLIENTS; c++) begin
      expect_register(client_register(c, CLIENT_CONTROL), 32'd0, $sformatf("CLIENT_CONTROL[%0d] after the reset", c));
      expect_register(client_register(c, CLIENT_REGION), 32'd0, $sformatf("CLIENT_REGION[%0d] after the reset", c));
      expect_register(client_register(c, CLIENT_THRESHOLD), 32'd0,
                      $sformatf("CLIENT_THRESHOLD[%0d] after the reset", c));
      expect_register(client_register(c, CLIENT_START), 32'h0010_0000,
                      $sformatf("CLIENT_START[%0d] after the reset", c));
      expect_register(client_register(c, CREDIT_POOL), 32'd0, $sformatf("CREDIT_POOL[%0d] after the reset", c));
      expect_register(client_register(c, CLIENT_STATUS), 32'd0, $sformatf("CLIENT_STATUS[%0d] after the reset", c));
      expect_register(client_register(c, CLIENT_FAULTS), 32'd0, $sformatf("CLIENT_FAULTS[%0d] after the reset", c));
    end

    // Blocks on the slots that the reset made invalid are counted as drops
    u_lanes.slot_client[0] = NO_CLIENT;
    u_score.map_slot(0, NO_CLIENT);
    blocks_mark = u_score.blocks_in;
    u_lanes.running = 1'b1;
    cycles(160);
    u_lanes.running = 1'b0;
    cycles(10);
    note($sformatf("%0d blocks sent on slots 1 to 79", u_score.blocks_in - blocks_mark));
    check(u_score.blocks_in - blocks_mark > 700, "too few blocks sent after the reset");
    expect_register(REG_SLOT_DROPS, 32'(u_score.blocks_in - blocks_mark), "SLOT_DROPS after the reset");
  endtask

  // Read side tests

  // Check every planned client against the threshold and region rules
  function automatic void check_plan();
    bit taken[256];
    int words;
    for (int c = 0; c < CLIENTS; c++) begin
      if (client_rows[c] == 0) begin
        continue;
      end
      words = 7 * client_rows[c];
      check(client_limit[c] >= 16 && client_limit[c] <= 63 && client_limit[c] < 2 * client_low[c]
            && client_low[c] < client_start_level[c] && client_start_level[c] < client_high[c]
            && client_high[c] + 8 <= words,
            $sformatf("client %0d: pace limit %0d, thresholds %0d, %0d and %0d in %0d words break the rule", c,
                      client_limit[c], client_low[c], client_start_level[c], client_high[c], words));
      check(client_first_row[c] + client_rows[c] <= 256, $sformatf("client %0d region ends past row 255", c));
      for (int r = client_first_row[c]; r < client_first_row[c] + client_rows[c] && r < 256; r++) begin
        check(!taken[r], $sformatf("client %0d region overlaps another at row %0d", c, r));
        taken[r] = 1'b1;
      end
    end
  endfunction

  // Collect a client's slots from a table of slot owners, in slot order
  function automatic void owned_slots(input int owner[SLOTS], input int client, ref int slots[$]);
    slots.delete();
    foreach (owner[s]) begin
      if (owner[s] == client) begin
        slots.push_back(s);
      end
    end
  endfunction

  // Read pace of one client of many slots among small ones, data only

  // Name a client's slots as runs in a row
  function automatic string slot_runs(int client);
    bit owned[SLOTS];
    int first;
    int runs;
    int length;
    int start;
    string text;
    foreach (client_slots[client][i]) begin
      owned[client_slots[client][i]] = 1'b1;
    end
    if (client_slots[client].size() == 0) begin
      return "no slots";
    end
    if (client_slots[client].size() == SLOTS) begin
      return $sformatf("slots 0 to %0d", SLOTS - 1);
    end
    first = 0;
    while (!owned[first] || owned[(first + SLOTS - 1) % SLOTS]) begin
      first++;
    end
    runs = 0;
    text = "slots";
    for (int i = 0; i < SLOTS; i += length) begin
      length = 0;
      while (i + length < SLOTS && owned[(first + i + length) % SLOTS]) begin
        length++;
      end
      start = (first + i) % SLOTS;
      if (length > 0) begin
        text = {text, (runs > 0) ? "," : ""};
        if (start + length > SLOTS) begin
          text = {text, $sformatf(" %0d to %0d, 0 to %0d", start, SLOTS - 1, start + length - 1 - SLOTS)};
        end else begin
          text = {text, $sformatf(" %0d to %0d", start, start + length - 1)};
        end
        runs++;
      end else begin
        length = 1;
      end
    end
    if (runs > 3) begin
      text = $sformatf("%0d slots in %0d runs from slot %0d", client_slots[client].size(), runs, first);
    end
    return text;
  endfunction

  // Give the big client its slots from first_slot on, in a row or, when spread, the slots
  // first_slot + k at which floor(big_slots * k / 80) steps up before k + 1. Deal the other
  // slots in turn to the rest, from the slot after the big run. A client left without a slot gets
  // no region. The small regions are placed in the given order, at the given first rows or, with
  // none given, packed from row 0 and past the big region.
  function automatic void plan_read_pace(input int big, input int big_slots, input int big_limit,
                                         input int big_first_row, input int order[$], input int first_rows[$],
                                         input int first_slot = 0, input bit spread = 1'b0);
    int others[$];
    int owner[SLOTS];
    int slots[$];
    int placed[CLIENTS];
    int client;
    int row;
    int words;
    int offset;
    int dealt;

    // Deal the slots
    for (int c = 0; c < CLIENTS; c++) begin
      if (c != big) begin
        others.push_back(c);
      end
    end
    foreach (owner[s]) begin
      offset = (s - first_slot + SLOTS) % SLOTS;
      if (spread) begin
        owner[s] = ((big_slots * offset) / SLOTS != (big_slots * (offset + 1)) / SLOTS) ? big : NO_CLIENT;
      end else begin
        owner[s] = (offset < big_slots) ? big : NO_CLIENT;
      end
    end
    dealt = 0;
    for (int i = 0; i < SLOTS; i++) begin
      offset = (first_slot + big_slots + i) % SLOTS;
      if (owner[offset] == NO_CLIENT) begin
        owner[offset] = others[dealt % others.size()];
        dealt++;
      end
    end

    // Check the order names every small client once
    check(order.size() == others.size() && (first_rows.size() == 0 || first_rows.size() == order.size()),
          $sformatf("region order of %0d clients and %0d first rows for %0d small clients", order.size(),
                    first_rows.size(), others.size()));
    foreach (order[i]) begin
      check(order[i] >= 0 && order[i] < CLIENTS && order[i] != big && placed[order[i]] == 0,
            $sformatf("client %0d out of place in the region order", order[i]));
      if (order[i] >= 0 && order[i] < CLIENTS) begin
        placed[order[i]]++;
      end
    end

    // Plan regions of 3 rows a slot
    // Scale the big client's start level from 216 of 630 words, and keep its low level at 14 or
    // more, as in the plan of 30 slots.
    owned_slots(owner, big, slots);
    plan_client(big, slots, big_first_row);
    words = 7 * client_rows[big];
    client_limit[big] = big_limit;
    set_thresholds(big, maximum(14, big_limit / 2 + 1), (216 * words + 315) / 630, words - 8);
    row = 0;
    foreach (order[i]) begin
      client = order[i];
      owned_slots(owner, client, slots);
      if (slots.size() == 0) begin
        continue;
      end
      if (first_rows.size() > 0) begin
        row = first_rows[i];
      end else if (row < big_first_row + client_rows[big] && row + 3 * slots.size() > big_first_row) begin
        row = big_first_row + client_rows[big];
      end
      plan_client(client, slots, row);
      row += client_rows[client];
      client_limit[client] = 16;
      set_thresholds(client, 9, (21 * slots.size() + 1) / 2, 7 * client_rows[client] - 8);
    end
    check_plan();
  endfunction

  // Bring up every client that has slots on data only, with each stream held until all are
  // enabled, and start the streams in one cycle with the lanes phase cycles behind the walker
  task automatic start_read_streams(input int phase, output longint start_cycle);
    // Hold each stream, one idle and then data, until every client is enabled
    // A client that was dealt no slot stays disabled.
    for (int c = 0; c < CLIENTS; c++) begin
      client_pool[c] = 255;
      u_lanes.budget[c] = 0;
      u_lanes.restart_stream(c, 1'b0, 1);
      u_lanes.set_mode(c, u_lanes.MODE_DATA);
      u_credits.set_delay(c, 0, 20);
      if (client_rows[c] > 0) begin
        bring_up(c);
      end
    end
    for (int c = 0; c < CLIENTS; c++) begin
      if (client_rows[c] > 0) begin
        enable_client(c);
      end
    end

    // Delay the lanes against the calendar walker
    // Each empty cycle in the queue holds the lanes' slot pointer for one cycle. The shift is made while
    // every budget is still 0, so no client sees a block out of turn.
    if (phase > 0) begin
      for (int i = 0; i < phase; i++) begin
        u_lanes.positions_queue.push_back(0);
      end
      repeat (phase + 2) @(posedge core_clk);
    end

    // Start every stream in one cycle
    @(posedge core_clk);
    for (int c = 0; c < CLIENTS; c++) begin
      u_lanes.budget[c] = -1;
    end
    @(negedge core_clk);
    start_cycle = u_score.cycle;
  endtask

  // Run every stream from one cycle and judge the big client over a steady window of whole rounds
  // of the calendar walker
  task automatic run_read_pace(input int big, input int big_slots, input string figure_name, input int phase = 0,
                               input int window = 12000);
    localparam int WARM_UP = 600;
    localparam int STEP = 500;
    // Pace gained while a grant crosses the pipeline, ten cycles at five blocks a cycle
    localparam int PIPELINE_PACE = 50;
    int small_count;
    int small_least;
    int small_most;
    int state;
    int epoch;
    int fill;
    bit left_running;
    longint start_cycle;
    longint window_cycle;
    longint window_pairs;
    longint window_big_pairs;
    longint step_cycle;
    longint step_pairs;
    longint step_big_pairs;
    longint span;
    longint big_paced;
    real out_rate;
    real big_rate;

    // Start the streams
    small_count = 0;
    small_least = SLOTS;
    small_most = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (c != big && client_rows[c] > 0) begin
        small_count++;
        small_least = minimum(small_least, client_slots[c].size());
        small_most = maximum(small_most, client_slots[c].size());
      end
    end
    note($sformatf("client %0d on %s, %0d clients of %0d%s slots, %0d without a slot, data only", big, slot_runs(big),
                   small_count, small_least, (small_most > small_least) ? $sformatf(" or %0d", small_most) : "",
                   CLIENTS - 1 - small_count));
    start_read_streams(phase, start_cycle);
    window_cycle = start_cycle + WARM_UP;
    note($sformatf("streams started at cycle %0d, steady window from cycle %0d to %0d after it", start_cycle, WARM_UP,
                   WARM_UP + window));

    // Count the window's pairs while the big client's fill is sampled
    left_running = 1'b0;
    fork
      begin
        @(negedge core_clk iff u_score.cycle >= window_cycle);
        window_pairs = u_score.pairs_out;
        window_big_pairs = u_score.pairs_client[big];
        for (int c = 0; c < CLIENTS; c++) begin
          u_score.mark_faults(c);
        end
        @(negedge core_clk iff u_score.cycle >= window_cycle + window);
        window_pairs = u_score.pairs_out - window_pairs;
        window_big_pairs = u_score.pairs_client[big] - window_big_pairs;
      end
      begin
        step_cycle = start_cycle;
        step_pairs = u_score.pairs_out;
        step_big_pairs = u_score.pairs_client[big];
        while (step_cycle < window_cycle + window) begin
          read_client_status(big, state, epoch, fill);
          @(negedge core_clk iff u_score.cycle >= step_cycle + STEP);
          span = u_score.cycle - step_cycle;
          note($sformatf("progress at cycle %0d: client %0d state %0d fill %0d, granted %0.3f words a cycle, group out %0.3f blocks a cycle",
                         u_score.cycle - start_cycle, big, state, fill,
                         real'(u_score.pairs_client[big] - step_big_pairs) / real'(span),
                         2.0 * real'(u_score.pairs_out - step_pairs) / real'(span)));
          if (u_score.cycle > window_cycle && state != STATE_RUNNING && !left_running) begin
            left_running = 1'b1;
            check(1'b0, $sformatf("client %0d in state %0d with fill %0d at cycle %0d after the start", big, state, fill,
                                  u_score.cycle - start_cycle));
          end
          step_cycle = u_score.cycle;
          step_pairs = u_score.pairs_out;
          step_big_pairs = u_score.pairs_client[big];
        end
      end
    join

    // Judge the window
    out_rate = 2.0 * real'(window_pairs) / real'(window);
    big_rate = real'(window_big_pairs) / real'(window);
    figure($sformatf("%s_blocks_out_per_cycle", figure_name), out_rate);
    figure($sformatf("%s_words_per_cycle", figure_name), big_rate);
    note($sformatf("window of %0d cycles: group out %0.4f blocks a cycle, client %0d granted %0.4f words a cycle against %0.4f paced",
                   window, out_rate, big, big_rate, real'(big_slots) / 32.0));
    check(out_rate >= 4.99, $sformatf("group sent %0.4f blocks a cycle over the %0d-cycle window, below 4.99", out_rate,
                                      window));

    // Judge the big client's blocks against its pace
    // The walker gives it one block a slot every 16 cycles, and the read side saves at most its
    // pace limit, so over whole rounds it may lag only by that limit and the pipeline's pace.
    big_paced = longint'(big_slots) * longint'(window) / 16;
    note($sformatf("client %0d sent %0d blocks in the window against %0d paced, pace limit %0d", big,
                   2 * window_big_pairs, big_paced, client_limit[big]));
    check(2 * window_big_pairs + client_limit[big] + PIPELINE_PACE >= big_paced,
          $sformatf("client %0d sent %0d blocks in the %0d-cycle window against %0d paced, more than its pace limit %0d behind",
                    big, 2 * window_big_pairs, window, big_paced, client_limit[big]));
    for (int c = 0; c < CLIENTS; c++) begin
      check(u_score.fault_pairs[c] == 0,
            $sformatf("client %0d sent %0d local-fault pairs in the window, the first at cycle %0d after the start", c,
                      u_score.fault_pairs[c], u_score.fault_first_cycle[c] - start_cycle));
    end
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // read_pace_big_client: client 3 on rows 85 up, the small regions packed in client order

  task automatic test_read_pace_big_client();
    int order[$];
    int first_rows[$];
    for (int c = 0; c < CLIENTS; c++) begin
      if (c != 3) begin
        order.push_back(c);
      end
    end
    plan_read_pace(3, 30, 27, 85, order, first_rows);
    run_read_pace(3, 30, "big_client");
  endtask

  // read_pace_burst_client: a client, client 2 unless +client says another, on slots in a row from
  // slot 0 or +first, or spread over the round with +spread=1, on rows from 37 or lower, the small
  // regions around it

  task automatic test_read_pace_burst_client();
    int order[$];
    int first_rows[$];
    int big;
    int phase;
    int big_slots;
    int big_limit;
    int first_slot;
    int spread;
    int window;
    int plan_errors;

    if (CLIENTS < 16) begin
      check(1'b0, $sformatf("the test needs a build of 16 clients or more, not %0d", CLIENTS));
      return;
    end

    // Take the big client, its slot count and its pace limit
    if (!$value$plusargs("client=%d", big)) begin
      big = 2;
    end
    if (!$value$plusargs("slots=%d", big_slots)) begin
      big_slots = 30;
    end
    if (!$value$plusargs("limit=%d", big_limit)) begin
      big_limit = 27;
    end
    if (big < 0 || big >= CLIENTS) begin
      check(1'b0, $sformatf("+client=%0d outside 0 to %0d", big, CLIENTS - 1));
      return;
    end
    if (big_slots < 6 || big_slots > 77) begin
      check(1'b0, $sformatf("+slots=%0d outside 6 to 77", big_slots));
      return;
    end
    if (big_limit < 16 || big_limit > 63) begin
      check(1'b0, $sformatf("+limit=%0d outside 16 to 63", big_limit));
      return;
    end

    // Take the big client's first slot and whether its slots are spread
    if (!$value$plusargs("first=%d", first_slot)) begin
      first_slot = 0;
    end
    if (!$value$plusargs("spread=%d", spread)) begin
      spread = 0;
    end
    if (first_slot < 0 || first_slot >= SLOTS || spread < 0 || spread > 1) begin
      check(1'b0, $sformatf("+first=%0d outside 0 to %0d or +spread=%0d not 0 or 1", first_slot, SLOTS - 1, spread));
      return;
    end

    // Take the phase of the lanes against the calendar walker, in cycles of its 16-cycle round
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    if (phase < 0 || phase > 15) begin
      check(1'b0, $sformatf("phase %0d outside 0 to 15", phase));
      return;
    end

    // Take the length of the steady window, whole rounds of the walker
    if (!$value$plusargs("window=%d", window)) begin
      window = 12000;
    end
    if (window < 1600 || window > 12000 || window % 16 != 0) begin
      check(1'b0, $sformatf("+window=%0d is not a multiple of 16 from 1600 to 12000", window));
      return;
    end

    // Place the small regions of the 16-client build at fixed rows, with rows 0 to 8 and 21 to 27 free.
    // The 24-client build packs the same order, then clients 16 to 23, from row 0 and past the big
    // client. Any other slots or big client pack them too, because the fixed rows fit only the
    // 30-slot region of client 2 from slot 0 and the small clients' slot counts beside it. Another
    // big client trades places with client 2 in the order. The big region starts at row 37, or
    // lower so that it ends by row 255.
    order = '{1, 10, 5, 12, 14, 8, 6, 15, 3, 11, 7, 4, 13, 9, 0};
    if (CLIENTS == 16 && big_slots == 30 && big == 2 && first_slot == 0 && spread == 0) begin
      first_rows = '{9, 28, 127, 139, 148, 157, 166, 175, 184, 196, 205, 214, 226, 235, 244};
    end else begin
      for (int c = 16; c < CLIENTS; c++) begin
        order.push_back(c);
      end
    end
    foreach (order[i]) begin
      if (order[i] == big) begin
        order[i] = 2;
      end
    end
    plan_errors = errors;
    plan_read_pace(big, big_slots, big_limit, minimum(37, 256 - 3 * big_slots), order, first_rows, first_slot,
                   spread == 1);

    // Show the layout
    note($sformatf("client %0d on %s with pace limit %0d, rows %0d to %0d, low %0d, start %0d, high %0d, lanes at phase %0d against the calendar walker",
                   big, slot_runs(big), big_limit, client_first_row[big], client_first_row[big] + client_rows[big] - 1,
                   client_low[big], client_start_level[big], client_high[big], phase));
    foreach (order[i]) begin
      if (client_rows[order[i]] == 0) begin
        note($sformatf("client %0d on no slot, disabled", order[i]));
        continue;
      end
      note($sformatf("client %0d on %0d slots, rows %0d to %0d, start %0d, high %0d", order[i],
                     client_slots[order[i]].size(), client_first_row[order[i]],
                     client_first_row[order[i]] + client_rows[order[i]] - 1, client_start_level[order[i]],
                     client_high[order[i]]));
    end

    // Stop on a plan that breaks the region or threshold rules
    if (errors != plan_errors) begin
      check(1'b0, $sformatf("no legal plan for client %0d on %0d slots with pace limit %0d", big, big_slots,
                            big_limit));
      return;
    end

    run_read_pace(big, big_slots, "burst_client", phase, window);
  endtask

  // read_lead_fault: a client of 30 slots in a row, client 2 unless +client says another, beside five
  // clients of 4 slots including client 10, has its input stopped while it holds the lead, so it
  // underflows and must send local-fault pairs at its pace until its input resumes

  task automatic test_read_lead_fault();
    localparam int BIG_SLOTS = 30;
    localparam int BIG_LIMIT = 27;
    localparam int SMALL_SLOTS = 4;
    localparam int WARM_UP = 600;
    localparam int SETTLE = 96;
    localparam int STATE_WAIT = 2000;
    // Pace gained while a grant crosses the pipeline, as in run_read_pace
    localparam int PIPELINE_PACE = 50;
    int others[5] = '{1, 5, 10, 12, 14};
    int slots[$];
    int big;
    int phase;
    int window;
    int row;
    int words;
    int state;
    int epoch;
    int fill;
    int allowance;
    longint start_cycle;
    longint stop_cycle;
    longint resume_cycle;
    longint window_cycle;
    longint window_pairs[CLIENTS];
    longint paced;

    if (CLIENTS < 16) begin
      check(1'b0, $sformatf("the test needs a build of 16 clients or more, not %0d", CLIENTS));
      return;
    end

    // Take the big client, the phase of the lanes and the length of the fault window
    if (!$value$plusargs("client=%d", big)) begin
      big = 2;
    end
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    if (!$value$plusargs("window=%d", window)) begin
      window = 800;
    end
    if (big < 0 || big >= CLIENTS || phase < 0 || phase > 15) begin
      check(1'b0, $sformatf("+client=%0d outside 0 to %0d or +phase=%0d outside 0 to 15", big, CLIENTS - 1, phase));
      return;
    end
    if (window < 160 || window > 4000 || window % 16 != 0) begin
      check(1'b0, $sformatf("+window=%0d is not a multiple of 16 from 160 to 4000", window));
      return;
    end

    // Give the big client slots 0 to 29 and each small client 4 slots in a row after them
    // The other 30 slots stay unassigned, which keeps the bring-up short. A small client that is
    // the big one trades places with client 2.
    for (int s = 0; s < BIG_SLOTS; s++) begin
      slots.push_back(s);
    end
    plan_client(big, slots, 0);
    words = 7 * client_rows[big];
    client_limit[big] = BIG_LIMIT;
    set_thresholds(big, 14, 216, words - 8);
    row = client_rows[big];
    foreach (others[i]) begin
      if (others[i] == big) begin
        others[i] = 2;
      end
      slots.delete();
      for (int s = 0; s < SMALL_SLOTS; s++) begin
        slots.push_back(BIG_SLOTS + SMALL_SLOTS * i + s);
      end
      plan_client(others[i], slots, row);
      row += client_rows[others[i]];
      client_limit[others[i]] = 16;
      set_thresholds(others[i], 9, (21 * SMALL_SLOTS + 1) / 2, 7 * client_rows[others[i]] - 8);
    end
    check_plan();
    note($sformatf("client %0d on %s with pace limit %0d, start %0d, beside clients %0d, %0d, %0d, %0d and %0d of %0d slots, lanes at phase %0d",
                   big, slot_runs(big), BIG_LIMIT, client_start_level[big], others[0], others[1], others[2], others[3],
                   others[4], SMALL_SLOTS, phase));

    // Run every stream until the big client holds the lead
    u_score.model[big].fault_allowed = 1'b1;
    start_read_streams(phase, start_cycle);
    cycles(WARM_UP);
    read_client_status(big, state, epoch, fill);
    check(state == STATE_RUNNING, $sformatf("client %0d in state %0d with fill %0d before its input stops", big, state,
                                            fill));

    // Stop the big client's input and wait for its underflow
    note($sformatf("stopping the input of client %0d with fill %0d", big, fill));
    u_lanes.stopped[big] = 1'b1;
    stop_cycle = u_score.cycle;
    do begin
      read_client_status(big, state, epoch, fill);
    end while (state == STATE_RUNNING && u_score.cycle < stop_cycle + STATE_WAIT);
    check(state != STATE_RUNNING, $sformatf("client %0d still running %0d cycles after its input stopped", big,
                                            u_score.cycle - stop_cycle));
    note($sformatf("client %0d in state %0d with fill %0d, %0d cycles after its input stopped", big, state, fill,
                   u_score.cycle - stop_cycle));

    // Count the local-fault pairs over whole rounds of the walker, past the burst of saved pace
    // A client in fault or filling is owed local-fault pairs at its pace like reads, so it may
    // lag only by its pace limit and the pipeline's pace.
    cycles(SETTLE);
    window_cycle = u_score.cycle;
    for (int c = 0; c < CLIENTS; c++) begin
      u_score.mark_faults(c);
      window_pairs[c] = u_score.pairs_client[c];
    end
    @(negedge core_clk iff u_score.cycle >= window_cycle + window);
    paced = longint'(BIG_SLOTS) * longint'(window) / 32;
    allowance = (BIG_LIMIT + PIPELINE_PACE) / 2;
    note($sformatf("window of %0d cycles: client %0d sent %0d local-fault pairs of %0d paced, %0d pairs in all", window,
                   big, u_score.fault_pairs[big], paced, u_score.pairs_client[big] - window_pairs[big]));
    figure("lead_fault_pairs", real'(u_score.fault_pairs[big]));
    check(u_score.fault_pairs[big] + allowance >= paced && u_score.fault_pairs[big] <= paced + allowance,
          $sformatf("client %0d sent %0d local-fault pairs in %0d cycles, its pace gives %0d plus or minus %0d", big,
                    u_score.fault_pairs[big], window, paced, allowance));
    for (int c = 0; c < CLIENTS; c++) begin
      if (c != big) begin
        check(u_score.fault_pairs[c] == 0,
              $sformatf("client %0d sent %0d local-fault pairs in the window", c, u_score.fault_pairs[c]));
      end
    end

    // Resume the input with idles, the first of which the client must restart from
    note($sformatf("resuming the input of client %0d", big));
    u_score.model[big].restart_exact();
    u_lanes.restart_stream(big, 1'b0, 2);
    u_lanes.stopped[big] = 1'b0;
    resume_cycle = u_score.cycle;
    do begin
      read_client_status(big, state, epoch, fill);
    end while (state != STATE_RUNNING && u_score.cycle < resume_cycle + STATE_WAIT);
    check(state == STATE_RUNNING, $sformatf("client %0d in state %0d with fill %0d %0d cycles after its input resumed",
                                            big, state, fill, u_score.cycle - resume_cycle));
    cycles(WARM_UP);
    check(u_score.model[big].resyncs == 1 && !u_score.model[big].resync,
          $sformatf("client %0d: %0d restarts, waiting %0d", big, u_score.model[big].resyncs,
                    u_score.model[big].resync));
    expect_register(client_register(big, CLIENT_FAULTS), 32'h0001_0000,
                    $sformatf("CLIENT_FAULTS[%0d], one underflow", big));
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // read_pace_large_limit: a 4-slot client of pace limit 62 among 24 clients

  task automatic test_read_pace_large_limit();
    localparam int LARGE = 2;
    localparam int LARGE_FIRST_ROW = 12;
    localparam int LARGE_ROWS = 12;
    localparam int STEP = 10000;
    int run_length;
    logic [31:0] data;
    logic [31:0] faults;
    int order[SLOTS];
    int owner[SLOTS];
    int sizes[CLIENTS];
    int slots[$];
    int pick;
    int swap;
    int next;
    int row;
    int state;
    int epoch;
    int fill;
    int peak;
    longint peak_cycle;
    longint start_cycle;
    longint step_cycle;
    longint step_pairs;
    string slot_text;

    if (CLIENTS != 24) begin
      check(1'b0, $sformatf("the test needs a build of 24 clients, not %0d", CLIENTS));
      return;
    end
    if (!$value$plusargs("run_cycles=%d", run_length)) begin
      run_length = 120000;
    end

    // Eight clients of 4 slots, client 2 among them, and sixteen of 3, on random slots
    foreach (sizes[c]) begin
      sizes[c] = 3;
    end
    sizes[LARGE] = 4;
    for (int n = 1; n < 8;) begin
      pick = random_range(random_state, 0, CLIENTS - 1);
      if (sizes[pick] == 3) begin
        sizes[pick] = 4;
        n++;
      end
    end
    foreach (order[s]) begin
      order[s] = s;
    end
    for (int s = SLOTS - 1; s > 0; s--) begin
      pick = random_range(random_state, 0, s);
      swap = order[s];
      order[s] = order[pick];
      order[pick] = swap;
    end
    next = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      for (int j = 0; j < sizes[c]; j++) begin
        owner[order[next]] = c;
        next++;
      end
    end

    // Regions of 3 rows a slot around rows 12 to 23 of client 2
    row = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      owned_slots(owner, c, slots);
      if (c == LARGE) begin
        plan_client(c, slots, LARGE_FIRST_ROW);
        continue;
      end
      if (row < LARGE_FIRST_ROW + LARGE_ROWS && row + 3 * sizes[c] > LARGE_FIRST_ROW) begin
        row = LARGE_FIRST_ROW + LARGE_ROWS;
      end
      plan_client(c, slots, row);
      row += client_rows[c];
    end
    client_limit[LARGE] = 62;
    set_thresholds(LARGE, 60, 75, 76);
    for (int c = 0; c < CLIENTS; c++) begin
      client_pool[c] = 60;
      u_lanes.set_packets(c, 8, 40, 1, 4);
      u_credits.set_delay(c, 0, 12);
    end
    check_plan();
    slot_text = "";
    foreach (client_slots[LARGE][j]) begin
      slot_text = {slot_text, $sformatf(" %0d", client_slots[LARGE][j])};
    end
    note($sformatf("client %0d on slots%s, rows %0d to %0d, thresholds 60, 75 and 76, pace limit 62", LARGE, slot_text,
                   LARGE_FIRST_ROW, LARGE_FIRST_ROW + LARGE_ROWS - 1));

    for (int c = 0; c < CLIENTS; c++) begin
      bring_up(c);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      enable_client(c);
    end

    // Sample client 2's fill and faults over the run
    start_cycle = u_score.cycle;
    step_cycle = start_cycle;
    step_pairs = u_score.pairs_client[LARGE];
    peak = 0;
    peak_cycle = 0;
    faults = '0;
    note($sformatf("%0d cycles at the exact rate from cycle %0d, after the last enable", run_length, start_cycle));
    while (u_score.cycle < start_cycle + run_length) begin
      read_client_status(LARGE, state, epoch, fill);
      if (state == STATE_RUNNING && fill > peak) begin
        peak = fill;
        peak_cycle = u_score.cycle - start_cycle;
      end
      read_register(client_register(LARGE, CLIENT_FAULTS), data);
      if (data != '0 && faults == '0) begin
        note($sformatf("client %0d CLIENT_FAULTS %08h by cycle %0d of the run, peak fill %0d", LARGE, data,
                       u_score.cycle - start_cycle, peak));
      end
      faults = data;
      if (u_score.cycle >= step_cycle + STEP) begin
        note($sformatf("progress at cycle %0d: client %0d state %0d fill %0d, peak %0d at cycle %0d, %0.4f words a cycle, CLIENT_FAULTS %08h",
                       u_score.cycle - start_cycle, LARGE, state, fill, peak, peak_cycle,
                       real'(u_score.pairs_client[LARGE] - step_pairs) / real'(u_score.cycle - step_cycle), faults));
        step_cycle = u_score.cycle;
        step_pairs = u_score.pairs_client[LARGE];
      end
    end

    // No client may fault
    figure("large_limit_peak_fill", real'(peak));
    note($sformatf("client %0d peak fill %0d words of %0d, high threshold 76, %0d overflows in %0d cycles", LARGE, peak,
                   7 * LARGE_ROWS, faults[15:0], u_score.cycle - start_cycle));
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // read_pace_tight: 24 clients of 3 or 4 slots in a row, or 16 of 5, with thresholds a word apart,
  // pace limit 16 and pools of 12 or +pool, on packets with error blocks from a far end 200 ppm fast

  task automatic test_read_pace_tight();
    localparam int HOLD = 300;
    localparam int WARM_UP = 2000;
    localparam int STEP = 10000;
    localparam int EXTRA_PERIOD = 1325;
    // Pace gained while a grant crosses the pipeline, as in run_read_pace
    localparam int PIPELINE_PACE = 50;
    int run_length;
    int pool;
    int owner[SLOTS];
    int slots[$];
    int row;
    int words;
    int client;
    int pass;
    int wide;
    int state;
    int epoch;
    int fill;
    int least_client;
    bit left_running[CLIENTS];
    bit faults_seen[CLIENTS];
    bit fault_noted[CLIENTS];
    logic [31:0] data;
    longint enabled_cycle;
    longint start_cycle;
    longint window_cycle;
    longint window_end;
    longint window_pairs[CLIENTS];
    longint step_cycle;
    longint step_pairs;
    longint step_client_pairs[CLIENTS];
    longint paced;
    real share;
    real least_share;

    if (CLIENTS != 16 && CLIENTS != 24) begin
      check(1'b0, $sformatf("the test needs a build of 16 or 24 clients, not %0d", CLIENTS));
      return;
    end
    if (!$value$plusargs("run_cycles=%d", run_length)) begin
      run_length = 90000;
    end
    if (!$value$plusargs("pool=%d", pool)) begin
      pool = 12;
    end
    if (pool < 8 || pool > 255) begin
      check(1'b0, $sformatf("+pool=%0d outside 8 to 255", pool));
      return;
    end
    if (run_length < WARM_UP + 1600) begin
      check(1'b0, $sformatf("+run_cycles=%0d is below %0d", run_length, WARM_UP + 1600));
      return;
    end

    // Give client c the slots s with floor(CLIENTS * s / 80) = c and pack the regions in client order
    // Each client's low, start and high thresholds are a word apart around half its words.
    foreach (owner[s]) begin
      owner[s] = CLIENTS * s / SLOTS;
    end
    row = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      owned_slots(owner, c, slots);
      plan_client(c, slots, row);
      row += client_rows[c];
      words = 7 * client_rows[c];
      client_limit[c] = 16;
      client_pool[c] = pool;
      set_thresholds(c, words / 2 - 1, words / 2, words / 2 + 1);
    end
    check_plan();
    note($sformatf("%0d clients of %0d to %0d slots in a row, thresholds a word apart around half of %0d to %0d words, pace limit 16, pools of %0d",
                   CLIENTS, client_slots[0].size(), client_slots[CLIENTS - 1].size(), 7 * client_rows[0],
                   7 * client_rows[CLIENTS - 1], pool));

    // Hold the streams and the credits until every client is enabled
    for (int c = 0; c < CLIENTS; c++) begin
      u_lanes.set_packets(c, 1, 22, 0, 10);
      u_lanes.bad_per_mille[c] = 4;
      u_lanes.budget[c] = 0;
      u_credits.set_policy(c, u_credits.POLICY_HOLD);
      bring_up(c);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      enable_client(c);
    end
    enabled_cycle = u_score.cycle;

    // Start every stream in one cycle, with one block more every 1,325 cycles
    @(posedge core_clk);
    u_lanes.extra_period = EXTRA_PERIOD;
    for (int c = 0; c < CLIENTS; c++) begin
      u_lanes.budget[c] = -1;
    end
    @(negedge core_clk);
    start_cycle = u_score.cycle;
    window_cycle = start_cycle + WARM_UP;
    window_end = window_cycle + (enabled_cycle + run_length - window_cycle) / 16 * 16;
    note($sformatf("packets of 3 to 24 blocks with 0 to 10 idles, an error block in 250, one block more every %0d cycles, from cycle %0d after the last enable",
                   EXTRA_PERIOD, start_cycle - enabled_cycle));
    note($sformatf("pace judged from cycle %0d to %0d after the last enable", window_cycle - enabled_cycle,
                   window_end - enabled_cycle));

    fork
      // Return the held credits after the first cycles of traffic, then each 1 to 12 cycles after its pair
      begin
        cycles(HOLD);
        for (int c = 0; c < CLIENTS; c++) begin
          u_credits.set_delay(c, 1, 12);
        end
        note($sformatf("credits held for %0d cycles, now returned 1 to 12 cycles after each pair", HOLD));
      end

      // Count each client's pairs over the window
      begin
        @(negedge core_clk iff u_score.cycle >= window_cycle);
        for (int c = 0; c < CLIENTS; c++) begin
          window_pairs[c] = u_score.pairs_client[c];
          u_score.mark_faults(c);
        end
        @(negedge core_clk iff u_score.cycle >= window_end);
        for (int c = 0; c < CLIENTS; c++) begin
          window_pairs[c] = u_score.pairs_client[c] - window_pairs[c];
        end
      end

      // Report progress and the first local-fault pair of each client in the window
      begin
        step_cycle = u_score.cycle;
        step_pairs = u_score.pairs_out;
        for (int c = 0; c < CLIENTS; c++) begin
          step_client_pairs[c] = u_score.pairs_client[c];
        end
        while (u_score.cycle < window_end) begin
          cycles(16);
          for (int c = 0; c < CLIENTS; c++) begin
            if (u_score.cycle > window_cycle && u_score.fault_pairs[c] > 0 && !fault_noted[c]) begin
              fault_noted[c] = 1'b1;
              note($sformatf("client %0d sent a local-fault pair at cycle %0d after the last enable", c,
                             u_score.fault_first_cycle[c] - enabled_cycle));
            end
          end
          if (u_score.cycle >= step_cycle + STEP || u_score.cycle >= window_end) begin
            least_share = 2.0;
            least_client = 0;
            for (int c = 0; c < CLIENTS; c++) begin
              share = 32.0 * real'(u_score.pairs_client[c] - step_client_pairs[c])
                      / (real'(client_slots[c].size()) * real'(u_score.cycle - step_cycle));
              if (share < least_share) begin
                least_share = share;
                least_client = c;
              end
              step_client_pairs[c] = u_score.pairs_client[c];
            end
            note($sformatf("progress at cycle %0d: group out %0.4f blocks a cycle, least client %0d at %0.4f of its pace",
                           u_score.cycle - enabled_cycle,
                           2.0 * real'(u_score.pairs_out - step_pairs) / real'(u_score.cycle - step_cycle),
                           least_client, least_share));
            step_cycle = u_score.cycle;
            step_pairs = u_score.pairs_out;
          end
        end
      end

      // Read each client's status and faults in turn and rewrite its thresholds
      // Every third pass widens them by a word each way and the next pass narrows them again,
      // and the other passes write the value already held.
      begin
        client = 0;
        pass = 0;
        while (u_score.cycle < window_end) begin
          read_client_status(client, state, epoch, fill);
          if (u_score.cycle > window_cycle && state != STATE_RUNNING && !left_running[client]) begin
            left_running[client] = 1'b1;
            check(1'b0, $sformatf("client %0d in state %0d with fill %0d at cycle %0d after the last enable", client,
                                  state, fill, u_score.cycle - enabled_cycle));
          end
          read_register(client_register(client, CLIENT_FAULTS), data);
          if (data != '0 && !faults_seen[client]) begin
            faults_seen[client] = 1'b1;
            note($sformatf("client %0d CLIENT_FAULTS %08h by cycle %0d after the last enable, fill %0d", client, data,
                           u_score.cycle - enabled_cycle, fill));
          end
          wide = (pass % 3 == 1) ? 1 : 0;
          words = 7 * client_rows[client];
          set_thresholds(client, words / 2 - 1 - wide, words / 2, words / 2 + 1 + wide);
          write_register(client_register(client, CLIENT_THRESHOLD), threshold_value(client));
          client++;
          if (client == CLIENTS) begin
            client = 0;
            pass++;
          end
        end
        note($sformatf("%0d passes of register reads and threshold writes over the clients", pass));
      end
    join

    // Judge each client's blocks against its pace
    // The pace does not depend on the blocks, so a client that keeps running with credits sends one
    // word for every two blocks of pace, idles, error blocks and inserted idles alike. It may lag
    // only by its pace limit and the pipeline's pace.
    least_share = 2.0;
    least_client = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      paced = longint'(client_slots[c].size()) * (window_end - window_cycle) / 16;
      if (real'(2 * window_pairs[c]) / real'(paced) < least_share) begin
        least_share = real'(2 * window_pairs[c]) / real'(paced);
        least_client = c;
      end
      check(2 * window_pairs[c] + client_limit[c] + PIPELINE_PACE >= paced,
            $sformatf("client %0d sent %0d blocks in the %0d-cycle window against %0d paced, more than its pace limit %0d behind",
                      c, 2 * window_pairs[c], window_end - window_cycle, paced, client_limit[c]));
    end
    paced = longint'(client_slots[least_client].size()) * (window_end - window_cycle) / 16;
    note($sformatf("window of %0d cycles: client %0d sent the least, %0d blocks against %0d paced",
                   window_end - window_cycle, least_client, 2 * window_pairs[least_client], paced));
    figure("tight_least_pace_share", least_share);
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // credit_load_traffic: CREDIT_POOL loads that meet a client's grants

  // Load the counter while the client is granted, with the returns and the
  // input held from the write's last request byte. The input is held too so
  // that the fill stays in the region over both loads.
  task automatic credit_load_round(input int client, input int load, input int pool);
    // A pair granted by the load's cycle leaves within six cycles, and the
    // load is done before the first response byte
    localparam int GRANT_TO_OUT = 6;
    logic [7:0] status;
    logic [31:0] data;
    longint hold_cycle;
    longint response_cycle;
    longint cut_cycle;
    longint pairs_hold;
    longint pairs_response;
    longint pairs_cut;
    longint pairs_after;
    int credits_at_cut;

    align_ring();
    fork
      u_ring.access(OP_WRITE, client_register(client, CREDIT_POOL), {24'd0, 8'(load)}, status, data);
      begin
        @(posedge ring_clk iff ring_in_valid === 1'b1);
        repeat (7) @(posedge ring_clk);
        u_credits.set_policy(client, u_credits.POLICY_HOLD);
        u_lanes.budget[client] = 0;
        hold_cycle = u_score.cycle;
        pairs_hold = u_score.pairs_client[client];
        @(posedge ring_clk iff ring_out_valid === 1'b1);
        response_cycle = u_score.cycle;
        pairs_response = u_score.pairs_client[client];
        cut_cycle = response_cycle + GRANT_TO_OUT;
        @(negedge core_clk iff u_score.cycle >= cut_cycle);
        pairs_cut = u_score.pairs_client[client];
        credits_at_cut = u_score.credits_left(client);
        u_score.credit_load(client, load);
      end
    join
    check(status == STATUS_DONE, $sformatf("CREDIT_POOL[%0d] write answered %02h", client, status));

    // Count the pairs up to a read of the counter, with no credit returned
    read_register(client_register(client, CREDIT_POOL), data);
    pairs_after = u_score.pairs_client[client] - pairs_cut;
    note($sformatf("load of %0d: %0d pairs from the last request byte to the first response byte %0d cycles later, %0d pairs after cycle %0d (response + %0d) up to the counter read",
                   load, pairs_response - pairs_hold, response_cycle - hold_cycle, pairs_after, cut_cycle,
                   GRANT_TO_OUT));
    note($sformatf("load of %0d: CREDIT_POOL[%0d] reads %08h %0d cycles after the response", load, client, data,
                   u_score.cycle - response_cycle));
    check(pairs_after <= load,
          $sformatf("client %0d sent %0d pairs after a load of %0d with no credit returned (from cycle %0d, response + %0d)",
                    client, pairs_after, load, cut_cycle, GRANT_TO_OUT));
    check(data[8] == 1'b1 && int'(data[7:0]) <= load,
          $sformatf("CREDIT_POOL[%0d] reads %08h after a load of %0d with no credit returned, outside 0 to %0d", client,
                    data, load, load));

    // A client that ran out of credits before the load would pass without
    // meeting it, so it must have stopped with credits left
    if (pairs_after <= load) begin
      check(credits_at_cut > 0, $sformatf("client %0d had used up its credits before the load of %0d, so no grant met it",
                                          client, load));
    end

    // Drain the packet side, resume the input and load the pool again
    u_credits.drop_owed(client);
    u_lanes.budget[client] = -1;
    load_pool(client, pool);
    u_credits.set_delay(client, 1, 12);
  endtask

  task automatic test_credit_load_traffic();
    localparam int CLIENT = 14;
    localparam int SLOT_COUNT = 27;
    localparam int POOL = 128;
    int loads[2] = '{0, 3};
    int slots[$];
    int state;
    int epoch;
    int fill;

    // Slots floor(80k / 27), the only ones in use
    for (int k = 0; k < SLOT_COUNT; k++) begin
      slots.push_back(SLOTS * k / SLOT_COUNT);
    end
    plan_client(CLIENT, slots, 0);
    client_limit[CLIENT] = 26;
    set_thresholds(CLIENT, 14, 195, 559);
    client_pool[CLIENT] = POOL;
    u_lanes.set_packets(CLIENT, 8, 40, 1, 4);
    u_credits.set_delay(CLIENT, 1, 12);
    check_plan();
    note($sformatf("client %0d on %0d slots, %0d rows, credits back in 1 to 12 cycles", CLIENT, SLOT_COUNT,
                   client_rows[CLIENT]));
    bring_up(CLIENT);
    enable_client(CLIENT);
    cycles(5000);

    foreach (loads[i]) begin
      read_client_status(CLIENT, state, epoch, fill);
      note($sformatf("client %0d in state %0d with fill %0d, loading %0d", CLIENT, state, fill, loads[i]));
      check(state == STATE_RUNNING, $sformatf("client %0d in state %0d before the load", CLIENT, state));
      credit_load_round(CLIENT, loads[i], POOL);
      cycles(2000);
    end
    read_client_status(CLIENT, state, epoch, fill);
    note($sformatf("client %0d in state %0d with fill %0d at the end", CLIENT, state, fill));
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // review_behind_local_fault: a lost client among clients throttled by credits

  task automatic test_review_behind_local_fault();
    localparam int LOST_SLOTS = 8;
    localparam int WARM_UP = 3000;
    localparam int STEP = 1000;
    int throttled;
    int throttled_slots;
    int window;
    real return_rate;
    int lost;
    int owner[SLOTS];
    int slots[$];
    int next;
    int row;
    int state;
    int epoch;
    int fill;
    int allowance;
    real expected_pairs;
    real words_per_cycle;
    longint start_cycle;
    longint window_cycle;
    longint lost_pairs;
    longint step_cycle;
    longint step_end;
    longint step_lost_pairs;
    longint step_pairs[CLIENTS];
    longint window_pairs[CLIENTS];

    // The case can be varied from the command line
    if (!$value$plusargs("throttled=%d", throttled)) begin
      throttled = 4;
    end
    if (!$value$plusargs("throttled_slots=%d", throttled_slots)) begin
      throttled_slots = 18;
    end
    if (!$value$plusargs("return_rate=%f", return_rate)) begin
      return_rate = 0.5;
    end
    if (!$value$plusargs("window=%d", window)) begin
      window = 8000;
    end
    lost = throttled;

    // Every tenth slot to the lost client, the others dealt in turn
    next = 0;
    foreach (owner[s]) begin
      owner[s] = NO_CLIENT;
      if (s % (SLOTS / LOST_SLOTS) == SLOTS / LOST_SLOTS - 1) begin
        owner[s] = lost;
      end else if (next < throttled * throttled_slots) begin
        owner[s] = next % throttled;
        next++;
      end
    end
    check(next == throttled * throttled_slots,
          $sformatf("%0d clients of %0d slots do not fit beside %0d slots", throttled, throttled_slots, LOST_SLOTS));

    // Regions of 3 rows a slot, the lost client last
    row = 0;
    for (int c = 0; c <= lost; c++) begin
      owned_slots(owner, c, slots);
      plan_client(c, slots, row);
      row += client_rows[c];
    end
    check_plan();
    note($sformatf("clients 0 to %0d of %0d slots, pace limit %0d, credits back at %0.3f words a cycle against a pace of %0.4f",
                   throttled - 1, throttled_slots, client_limit[0], return_rate, real'(throttled_slots) / 32.0));
    note($sformatf("client %0d of %0d slots, pace limit %0d, enabled with no blocks, credits back at once", lost,
                   LOST_SLOTS, client_limit[lost]));

    // Bring every client up with its stream and its credit policy
    for (int c = 0; c < throttled; c++) begin
      u_lanes.set_packets(c, 8, 24, 3, 8);
      u_credits.set_policy(c, u_credits.POLICY_RATE, return_rate);
      bring_up(c);
    end
    u_lanes.budget[lost] = 0;
    bring_up(lost);
    for (int c = 0; c <= lost; c++) begin
      enable_client(c);
    end
    start_cycle = u_score.cycle;
    cycles(WARM_UP);

    // The throttled clients run at their credit rate, the lost one fills
    for (int c = 0; c <= lost; c++) begin
      read_client_status(c, state, epoch, fill);
      note($sformatf("client %0d in state %0d with fill %0d after %0d cycles", c, state, fill, WARM_UP));
      check(state == ((c == lost) ? STATE_FILLING : STATE_RUNNING),
            $sformatf("client %0d in state %0d at the window start", c, state));
    end

    // Count the lost client's local-fault pairs over the window
    window_cycle = u_score.cycle;
    for (int c = 0; c <= lost; c++) begin
      u_score.mark_faults(c);
      window_pairs[c] = u_score.pairs_client[c];
      step_pairs[c] = u_score.pairs_client[c];
    end
    step_cycle = window_cycle;
    step_lost_pairs = 0;
    note($sformatf("window of %0d cycles from cycle %0d", window, window_cycle - start_cycle));
    while (u_score.cycle < window_cycle + window) begin
      step_end = minimum(step_cycle + STEP, window_cycle + window);
      @(negedge core_clk iff u_score.cycle >= step_end);
      words_per_cycle = 0.0;
      for (int c = 0; c < throttled; c++) begin
        words_per_cycle += real'(u_score.pairs_client[c] - step_pairs[c]);
        step_pairs[c] = u_score.pairs_client[c];
      end
      words_per_cycle /= real'(throttled) * real'(u_score.cycle - step_cycle);
      note($sformatf("progress at cycle %0d: client %0d sent %0d local-fault pairs in %0d cycles, throttled clients %0.4f words a cycle each",
                     u_score.cycle - window_cycle, lost, u_score.fault_pairs[lost] - step_lost_pairs,
                     u_score.cycle - step_cycle, words_per_cycle));
      step_lost_pairs = u_score.fault_pairs[lost];
      step_cycle = u_score.cycle;
    end

    // Judge the window against the lost client's pace
    lost_pairs = u_score.fault_pairs[lost];
    expected_pairs = real'(window) * real'(LOST_SLOTS) / 32.0;
    allowance = client_limit[lost] / 2 + 2;
    figure("lost_client_local_fault_pairs", real'(lost_pairs));
    figure("lost_client_paced_pairs", expected_pairs);
    note($sformatf("window of %0d cycles: client %0d sent %0d local-fault pairs of %0.1f paced, %0d other pairs", window,
                   lost, lost_pairs, expected_pairs, u_score.pairs_client[lost] - window_pairs[lost] - lost_pairs));
    for (int c = 0; c < throttled; c++) begin
      note($sformatf("window of %0d cycles: client %0d granted %0.4f words a cycle", window, c,
                     real'(u_score.pairs_client[c] - window_pairs[c]) / real'(window)));
    end
    check(real'(lost_pairs) >= expected_pairs - allowance && real'(lost_pairs) <= expected_pairs + allowance,
          $sformatf("client %0d sent %0d local-fault pairs in %0d cycles, its pace gives %0.1f plus or minus %0d", lost,
                    lost_pairs, window, expected_pairs, allowance));
    for (int c = 0; c < throttled; c++) begin
      check(u_score.fault_pairs[c] == 0,
            $sformatf("client %0d sent %0d local-fault pairs in the window", c, u_score.fault_pairs[c]));
    end
    read_client_status(lost, state, epoch, fill);
    check(state == STATE_FILLING && fill == 0,
          $sformatf("client %0d in state %0d with fill %0d at the window end", lost, state, fill));

    // The lost client sends no data, so only the others are held to their streams
    check_clean();
    for (int c = 0; c < throttled; c++) begin
      u_score.check_backlog(c, 2 * 7 * client_rows[c] + 48);
      check(u_score.model[c].pairs > u_score.model[c].local_fault_pairs, $sformatf("client %0d sent no data", c));
    end
    report_clients();
  endtask

  // review_credit_return_after_load: returns in the cycle after a load that meets grants

  // Queue one entry of forced returns a cycle for one client, the first
  // sampled in scoreboard cycle first_cycle. The entries start at a ring edge
  // in the high phase of core_clk, and two ring cycles are exactly 25 core
  // cycles, so a CREDIT_POOL write started next lands at the same entry every time.
  task automatic timed_returns(input int return_client, input int returns[$], output longint first_cycle);
    do begin
      @(posedge ring_clk);
    end while (core_clk !== 1'b1);
    @(posedge core_clk);
    #0.1;
    first_cycle = u_score.cycle + 1;
    foreach (returns[i]) begin
      u_credits.force_returns(4'((1 << returns[i]) - 1), return_client, return_client, return_client, return_client);
    end
  endtask

  task automatic pool_write_now(input int client, input int value);
    logic [7:0] status;
    logic [31:0] data;
    u_ring.access(OP_WRITE, client_register(client, CREDIT_POOL), {24'd0, 8'(value)}, status, data);
    check(status == STATUS_DONE, $sformatf("CREDIT_POOL[%0d] write answered %02h", client, status));
  endtask

  // Find the entry whose return a load loses, on a disabled client that
  // takes one return a cycle and is never granted
  task automatic find_load_entry(input int client, output int entry);
    localparam int SPAN = 240;
    int returns[$];
    logic [31:0] data;
    longint first_cycle;

    for (int i = 0; i < SPAN; i++) begin
      returns.push_back(1);
    end
    timed_returns(client, returns, first_cycle);
    pool_write_now(client, 0);
    while (u_credits.forced.size() != 0) begin
      @(negedge core_clk);
    end
    cycles(4);
    read_register(client_register(client, CREDIT_POOL), data);
    entry = SPAN - 1 - int'(data[7:0]);
    note($sformatf("CREDIT_POOL[%0d] reads %08h after a load of 0 among %0d single returns, so the return of entry %0d was lost",
                   client, data, SPAN, entry));
    check(data[8] == 1'b1 && data[7:0] != '0 && int'(data[7:0]) < SPAN,
          $sformatf("CREDIT_POOL[%0d] reads %08h, so the load did not land among the returns", client, data));
  endtask

  // Load a client that is granted four words a cycle, with returns in the
  // load cycle and in the three cycles after it
  task automatic load_meets_returns(input int client, input int load, input int entry);
    localparam int BEFORE = 8;
    localparam int AFTER = 3;
    localparam int TRACE_FROM = -4;
    localparam int TRACE_TO = 24;
    // Pairs of grants from the written value leave no sooner than 11 cycles
    // after their return, and pairs of older grants by 9 cycles after the
    // lost return, so the cut lies between them
    localparam int CUT = 11;
    int returns[$];
    int returns_before;
    int returns_after;
    int count;
    int charged;
    int expected;
    int old_last;
    int trace[TRACE_TO - TRACE_FROM + 1];
    logic [31:0] data;
    longint first_cycle;
    longint lost_cycle;
    longint start_pairs;
    longint cut_pairs;
    longint old_pairs;
    longint new_pairs;
    longint previous_pairs;
    string trace_text;

    // Returns before the load keep the client granted through it
    returns_before = 0;
    returns_after = 0;
    for (int i = 0; i <= entry + AFTER; i++) begin
      count = (i >= entry - BEFORE) ? PAIRS : 0;
      returns.push_back(count);
      if (i < entry) begin
        returns_before += count;
      end else if (i > entry) begin
        returns_after += count;
      end
    end
    read_register(client_register(client, CREDIT_POOL), data);
    check(data == 32'h100, $sformatf("CREDIT_POOL[%0d] reads %08h before the load, not armed at 0", client, data));
    old_last = TRACE_FROM + 1;

    // Trace the client's pairs a cycle around the load while it is written.
    // The scoreboard counts the client's credits again from the cut, from the
    // written value less the charges, floored at 0, plus the returns after the load.
    timed_returns(client, returns, first_cycle);
    start_pairs = u_score.pairs_client[client];
    lost_cycle = first_cycle + entry;
    fork
      pool_write_now(client, load);
      begin
        @(negedge core_clk iff u_score.cycle == lost_cycle + TRACE_FROM - 1);
        previous_pairs = u_score.pairs_client[client];
        foreach (trace[k]) begin
          @(negedge core_clk);
          trace[k] = int'(u_score.pairs_client[client] - previous_pairs);
          previous_pairs = u_score.pairs_client[client];
          if (trace[k] != 0 && k + TRACE_FROM < CUT) begin
            old_last = k + TRACE_FROM;
          end
          if (k + TRACE_FROM == CUT - 1) begin
            cut_pairs = u_score.pairs_client[client];
            charged = trace[old_last - TRACE_FROM] + trace[old_last - TRACE_FROM - 1];
            expected = maximum(load - charged, 0) + returns_after;
            u_score.credit_load(client, expected);
          end
        end
      end
    join
    while (u_credits.forced.size() != 0) begin
      @(negedge core_clk);
    end

    // Settle, then read the counter with no return outstanding
    cycles(60);
    read_register(client_register(client, CREDIT_POOL), data);
    old_pairs = cut_pairs - start_pairs;
    new_pairs = u_score.pairs_client[client] - cut_pairs;
    trace_text = "";
    foreach (trace[k]) begin
      trace_text = {trace_text, $sformatf(" %0d", trace[k])};
    end
    note($sformatf("load of %0d: pairs a cycle from cycle %0d to %0d of the lost return:%s", load, TRACE_FROM, TRACE_TO,
                   trace_text));
    note($sformatf("load of %0d: %0d pairs on %0d returns before the load, the last in cycle %0d, %0d in its last two cycles, %0d returns after the load",
                   load, old_pairs, returns_before, old_last, charged, returns_after));
    note($sformatf("load of %0d: CREDIT_POOL[%0d] reads %08h and %0d pairs left from cycle %0d, %0d expected in all",
                   load, client, data, new_pairs, CUT, expected));
    figure($sformatf("load_%0d_counter", load), real'(data[7:0]));
    figure($sformatf("load_%0d_new_pairs", load), real'(new_pairs));
    // Credits left unused at the load show that the grants were still running
    check(old_pairs > 0 && old_pairs < returns_before,
          $sformatf("%0d pairs left on %0d returns before the load, so no grant met the load", old_pairs,
                    returns_before));
    check(int'(data[7:0]) + int'(new_pairs) == expected,
          $sformatf("after a load of %0d, CREDIT_POOL[%0d] reads %0d and %0d pairs left, %0d in all instead of %0d less %0d charged, floored at 0, plus %0d returns",
                    load, client, data[7:0], new_pairs, int'(data[7:0]) + int'(new_pairs), load, charged,
                    returns_after));
  endtask

  task automatic test_review_credit_return_after_load();
    localparam int CLIENT = 5;
    localparam int WITNESS = 9;
    localparam int SLOT_COUNT = 48;
    localparam int POOL = 255;
    int loads[2] = '{0, 1};
    int slots[$];
    int entry;
    int check_entry;
    int state;
    int epoch;
    int fill;
    logic [31:0] data;

    // Three slots in every five, so the walker adds three blocks a cycle
    for (int s = 0; s < SLOTS; s++) begin
      if (s % 5 < 3) begin
        slots.push_back(s);
      end
    end
    plan_client(CLIENT, slots, 0);
    client_limit[CLIENT] = 60;
    client_pool[CLIENT] = POOL;
    u_lanes.set_packets(CLIENT, 8, 24, 3, 8);
    u_credits.set_delay(CLIENT, 1, 12);
    check_plan();
    note($sformatf("client %0d on %0d slots, pace limit %0d, thresholds %0d, %0d and %0d", CLIENT, SLOT_COUNT,
                   client_limit[CLIENT], client_low[CLIENT], client_start_level[CLIENT], client_high[CLIENT]));
    bring_up(CLIENT);
    enable_client(CLIENT);
    load_pool(WITNESS, 0);
    cycles(3000);

    // Hold the returns until the counter is spent, then hold the input
    note($sformatf("holding the credits of client %0d, then its input", CLIENT));
    u_credits.set_policy(CLIENT, u_credits.POLICY_HOLD);
    cycles(300);
    u_lanes.budget[CLIENT] = 0;
    cycles(100);
    u_credits.drop_owed(CLIENT);
    read_client_status(CLIENT, state, epoch, fill);
    note($sformatf("client %0d in state %0d with fill %0d", CLIENT, state, fill));
    check(state == STATE_RUNNING && fill > 200, $sformatf("client %0d in state %0d with fill %0d before the loads",
                                                          CLIENT, state, fill));

    // Find the load cycle on the disabled client, then load the granted one
    find_load_entry(WITNESS, entry);
    foreach (loads[i]) begin
      load_meets_returns(CLIENT, loads[i], entry);
      cycles(100);
    end
    find_load_entry(WITNESS, check_entry);
    check(check_entry == entry, $sformatf("the load lost the return of entry %0d, then of entry %0d", entry,
                                          check_entry));

    // Drain the packet side, load the pool again and resume the input. The
    // input resumes only after the load, because the fill rose while the
    // credits were held.
    u_credits.drop_owed(CLIENT);
    load_pool(CLIENT, POOL);
    u_credits.set_delay(CLIENT, 1, 12);
    u_lanes.budget[CLIENT] = -1;
    cycles(2000);
    read_client_status(CLIENT, state, epoch, fill);
    note($sformatf("client %0d in state %0d with fill %0d at the end", CLIENT, state, fill));
    check(state == STATE_RUNNING, $sformatf("client %0d in state %0d at the end", CLIENT, state));
    check_clean();
    check_backlogs();
    report_clients();
  endtask

  // review_credit_return_lead: first pair of a credit return to a stalled lead

  task automatic test_review_credit_return_lead();
    localparam int POOL = 2;
    localparam int RETURNS = 24;
    localparam int WARM_UP = 6000;
    localparam int LATENCY = 11;
    localparam int TIMEOUT = 64;
    int client;
    int slot_count;
    int slots[$];
    int refill;
    int count;
    int phase;
    int latency;
    int at_latency;
    int one_late;
    int other;
    int state;
    int epoch;
    int fill;
    longint pairs_mark;
    longint return_cycle;

    // Take the client, the last one by default, and its slot count
    if (!$value$plusargs("client=%d", client)) begin
      client = CLIENTS - 1;
    end
    if (!$value$plusargs("slots=%d", slot_count)) begin
      slot_count = 2;
    end
    if (client < 0 || client >= CLIENTS) begin
      check(1'b0, $sformatf("+client=%0d outside 0 to %0d", client, CLIENTS - 1));
      return;
    end
    if (slot_count < 1 || slot_count > 16) begin
      check(1'b0, $sformatf("+slots=%0d outside 1 to 16", slot_count));
      return;
    end

    // Spread the slots evenly over calendar A, at the least pace limit
    for (int j = 0; j < slot_count; j++) begin
      slots.push_back((client + SLOTS * j / slot_count) % SLOTS);
    end
    plan_client(client, slots, 0);
    client_pool[client] = POOL;
    check_plan();
    note($sformatf("client %0d on %0d slots (%s), pace limit %0d, thresholds %0d, %0d and %0d, pool %0d", client,
                   slot_count, slot_runs(client), client_limit[client], client_low[client],
                   client_start_level[client], client_high[client], POOL));

    // Bring the client up on idles with its returns held
    u_lanes.set_mode(client, u_lanes.MODE_IDLE);
    u_credits.set_policy(client, u_credits.POLICY_HOLD);
    bring_up(client);
    enable_client(client);
    cycles(WARM_UP);

    // Check that the pool is spent and the client runs
    read_client_status(client, state, epoch, fill);
    note($sformatf("client %0d in state %0d with fill %0d after %0d pairs", client, state, fill,
                   u_score.pairs_client[client]));
    check(state == STATE_RUNNING && fill >= client_low[client],
          $sformatf("client %0d in state %0d with fill %0d after %0d cycles", client, state, fill, WARM_UP));
    check(u_score.pairs_client[client] == POOL && u_score.credits_left(client) == 0,
          $sformatf("client %0d sent %0d pairs on a pool of %0d", client, u_score.pairs_client[client], POOL));

    // Return 1 to 4 credits in one cycle and time the first pair. The pace
    // must refill from 0 before each return, and the returns step through
    // the 16 cycles of the round so that they meet the walker at every phase.
    refill = 16 * ((client_limit[client] + slot_count - 1) / slot_count) + 32;
    at_latency = 0;
    one_late = 0;
    other = 0;
    for (int i = 0; i < RETURNS; i++) begin
      count = 1 + i % PAIRS;
      phase = (5 * i) % 16;
      cycles(refill);
      @(negedge core_clk iff u_score.cycle % 16 == phase);
      @(posedge core_clk);
      pairs_mark = u_score.pairs_client[client];
      u_credits.force_returns(4'((1 << count) - 1), client, client, client, client);

      // The driver sets the return at the next falling edge
      repeat (2) @(negedge core_clk);
      return_cycle = u_score.last_return_cycle[client];
      check(return_cycle == u_score.cycle, $sformatf("return %0d sampled in cycle %0d, not %0d", i, return_cycle,
                                                      u_score.cycle));

      // Wait for the first pair
      latency = -1;
      while (u_score.cycle < return_cycle + TIMEOUT) begin
        if (u_score.pairs_client[client] != pairs_mark) begin
          latency = int'(u_score.last_pair_cycle[client] - return_cycle);
          break;
        end
        @(negedge core_clk);
      end
      if (latency == LATENCY) begin
        at_latency++;
      end else if (latency == LATENCY + 1) begin
        one_late++;
      end else begin
        other++;
      end
      note($sformatf("return %0d: %0d credits in cycle %0d (phase %0d), first pair after %0d cycles", i, count,
                     return_cycle, return_cycle % 16, latency));
      check(latency == LATENCY, $sformatf("return %0d of %0d credits: first pair after %0d cycles, expected %0d", i,
                                          count, latency, LATENCY));

      // Let the client spend the credits and stall again
      wait_stalled(client);
      check(u_score.pairs_client[client] - pairs_mark == count,
            $sformatf("client %0d sent %0d pairs for %0d credits", client, u_score.pairs_client[client] - pairs_mark,
                      count));
    end

    note($sformatf("credit return to first pair over %0d returns: %0d at %0d cycles, %0d at %0d, %0d other", RETURNS,
                   at_latency, LATENCY, one_late, LATENCY + 1, other));
    figure("credit_return_lead_at_11", real'(at_latency));
    figure("credit_return_lead_at_12", real'(one_late));
    figure("credit_return_lead_other", real'(other));
    check_clean();
    report_clients();
  endtask

  // Run

  function automatic int unsigned default_seed(string name);
    int unsigned value = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++) begin
      value = (value ^ 32'(name[i])) * 32'h0100_0193;
    end
    return value;
  endfunction

  initial begin
    int total;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "virus";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = default_seed(test_name);
    end
    random_state = (seed == 0) ? 32'h1 : seed;
    u_lanes.seed(seed ^ 32'h9E37_79B9);
    u_credits.seed(seed ^ 32'h85EB_CA6B);
    $display("[%s] seed %0d", test_name, seed);

    // Watchdog
    fork
      begin
        #(watchdog_ns);
        $display("[%s] ERROR: watchdog expired at %0.1f ns", test_name, $realtime);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    start_run();
    note("resets released");
    case (test_name)
      "virus": test_virus();
      "bist": test_bist();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "ppm": test_ppm();
      "calendar_switch": test_calendar_switch();
      "bad_blocks": test_bad_blocks();
      "fault": test_fault();
      "backpressure": test_backpressure();
      "one_client": test_one_client();
      "queue_worst": test_queue_worst();
      "review_queue_insert": test_review_queue_insert();
      "review_rescue": test_review_rescue();
      "review_fast_far_end": test_review_fast_far_end();
      "review_reset_gates": test_review_reset_gates();
      "read_pace_big_client": test_read_pace_big_client();
      "read_pace_burst_client": test_read_pace_burst_client();
      "read_lead_fault": test_read_lead_fault();
      "read_pace_large_limit": test_read_pace_large_limit();
      "read_pace_tight": test_read_pace_tight();
      "credit_load_traffic": test_credit_load_traffic();
      "review_behind_local_fault": test_review_behind_local_fault();
      "review_credit_return_after_load": test_review_credit_return_after_load();
      "review_credit_return_lead": test_review_credit_return_lead();
      default: check(1'b0, $sformatf("unknown test %s", test_name));
    endcase

    total = errors + u_ring.errors + u_lanes.errors + u_score.errors;
    note($sformatf("%0d core cycles, %0d ring accesses, worst response %0d ring cycles", u_score.cycle, u_ring.accesses,
                   u_ring.worst_latency));
    if (test_name != "virus") begin
      figure("cycles", real'(u_score.cycle));
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors (bench %0d, ring %0d, lanes %0d, scoreboard %0d)", total, errors, u_ring.errors,
               u_lanes.errors, u_score.errors);
    end
    $finish;
  end

endmodule
