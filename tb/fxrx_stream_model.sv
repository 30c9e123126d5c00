// Reference model of one client stream

class fxrx_stream_model;

  int client;

  // Blocks of the client after the input block check, oldest first
  logic [65:0] expected[$];
  bit deletable[$];
  logic [65:0] previous_input;
  bit previous_input_valid;
  logic [65:0] previous_output;
  bit previous_output_valid;

  bit active;
  bit resync;
  bit resync_idle_seen;
  bit data_seen;
  bit fault_allowed;
  bit exact_restart;

  longint pushed;
  longint matched;
  longint inserted;
  longint deleted;
  longint dropped;
  longint pairs;
  longint local_fault_pairs;
  longint errors;
  int resyncs;

  function new(int client_id);
    client = client_id;
    active = 1'b0;
    fault_allowed = 1'b0;
    exact_restart = 1'b0;
    clear_counts();
    restart();
  endfunction

  function void clear_counts();
    pushed = 0;
    matched = 0;
    inserted = 0;
    deleted = 0;
    dropped = 0;
    pairs = 0;
    local_fault_pairs = 0;
    errors = 0;
    resyncs = 0;
  endfunction

  // Start checking from a client enable: the first stored block is a boundary
  function void restart();
    expected.delete();
    deletable.delete();
    previous_input_valid = 1'b0;
    previous_output_valid = 1'b0;
    resync = 1'b1;
    resync_idle_seen = 1'b0;
    data_seen = 1'b0;
  endfunction

  // The client is filling with nothing stored and no block sent since, so
  // its output must start at the first boundary that it is sent from now on
  function void restart_exact();
    restart();
    exact_restart = 1'b1;
  endfunction

  function void start();
    restart();
    active = 1'b1;
  endfunction

  function void stop();
    active = 1'b0;
    expected.delete();
    deletable.delete();
  endfunction

  // Add one input block of the client in stream order
  function void push(logic [65:0] block);
    logic [65:0] checked;
    bit can_delete;
    if (!active) begin
      return;
    end
    checked = fxrx_tb_pkg::checked_block(block);
    can_delete = fxrx_tb_pkg::is_idle(checked);
    if (fxrx_tb_pkg::is_ordered_set(checked) && previous_input_valid && checked === previous_input) begin
      can_delete = 1'b1;
    end
    expected.push_back(checked);
    deletable.push_back(can_delete);
    // An idle stream never resynchronizes on content, so bound its backlog
    if (resync && expected.size() > 4096) begin
      void'(expected.pop_front());
      void'(deletable.pop_front());
    end
    previous_input = checked;
    previous_input_valid = 1'b1;
    pushed++;
  endfunction

  // Check one output pair; returns an empty string when it is allowed
  function string take_pair(logic [65:0] first, logic [65:0] second);
    bit first_fault;
    bit second_fault;
    string message;
    pairs++;
    first_fault = fxrx_tb_pkg::is_local_fault(first);
    second_fault = fxrx_tb_pkg::is_local_fault(second);
    if (first_fault && second_fault) begin
      local_fault_pairs++;
      if (data_seen) begin
        resyncs++;
        if (!fault_allowed) begin
          errors++;
          return "local fault after data, with no fault expected";
        end
      end
      resync = 1'b1;
      resync_idle_seen = 1'b0;
      data_seen = 1'b0;
      previous_output_valid = 1'b0;
      return "";
    end
    if (first_fault || second_fault) begin
      errors++;
      return $sformatf("pair mixes local fault and data: %s, %s",
                       fxrx_tb_pkg::block_text(first), fxrx_tb_pkg::block_text(second));
    end
    message = take_block(first);
    if (message != "") begin
      return message;
    end
    return take_block(second);
  endfunction

  function string take_block(logic [65:0] block);
    if (resync) begin
      return take_first_block(block);
    end
    data_seen = 1'b1;
    forever begin
      if (expected.size() != 0 && expected[0] === block) begin
        void'(expected.pop_front());
        void'(deletable.pop_front());
        matched++;
        break;
      end
      if (fxrx_tb_pkg::is_idle(block) && previous_output_valid
          && fxrx_tb_pkg::is_insertion_anchor(previous_output)) begin
        inserted++;
        break;
      end
      if (expected.size() != 0 && deletable[0]) begin
        void'(expected.pop_front());
        void'(deletable.pop_front());
        deleted++;
        continue;
      end
      errors++;
      if (expected.size() == 0) begin
        return $sformatf("%s was never sent", fxrx_tb_pkg::block_text(block));
      end
      return $sformatf("expected %s, got %s (after %0d blocks)", fxrx_tb_pkg::block_text(expected[0]),
                       fxrx_tb_pkg::block_text(block), matched);
    end
    previous_output = block;
    previous_output_valid = 1'b1;
    return "";
  endfunction

  // After an enable or a fault the stream restarts at a stored packet boundary
  function string take_first_block(logic [65:0] block);
    int position;
    if (exact_restart) begin
      exact_restart = 1'b0;
      position = -1;
      for (int i = 0; i < expected.size(); i++) begin
        if (fxrx_tb_pkg::is_boundary(expected[i])) begin
          position = i;
          break;
        end
      end
      if (position < 0 || expected[position] !== block) begin
        errors++;
        return $sformatf("restarted with %s, not at the first boundary sent, %s", fxrx_tb_pkg::block_text(block),
                         position < 0 ? "none" : fxrx_tb_pkg::block_text(expected[position]));
      end
    end
    if (fxrx_tb_pkg::is_idle(block)) begin
      resync_idle_seen = 1'b1;
      previous_output = block;
      previous_output_valid = 1'b1;
      return "";
    end
    position = -1;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i] === block
          && (fxrx_tb_pkg::is_boundary(expected[i])
              || (resync_idle_seen && i > 0 && fxrx_tb_pkg::is_idle(expected[i - 1])))) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      errors++;
      return $sformatf("restarted with %s, which is no stored packet boundary", fxrx_tb_pkg::block_text(block));
    end
    dropped += position;
    repeat (position + 1) begin
      void'(expected.pop_front());
      void'(deletable.pop_front());
    end
    matched++;
    resync = 1'b0;
    data_seen = 1'b1;
    previous_output = block;
    previous_output_valid = 1'b1;
    return "";
  endfunction

  // Blocks still owed that no rate adaptation may remove
  function int pending();
    int count = 0;
    foreach (expected[i]) begin
      if (!deletable[i]) begin
        count++;
      end
    end
    return count;
  endfunction

endclass
