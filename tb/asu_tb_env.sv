// Testbench state and scoreboard

package asu_tb_env;

  import asu_ref_model::*;

  // Run state
  longint cycle;
  longint hclk_cycle;
  int error_count;
  string first_error;
  localparam int ERROR_LIMIT = 20;

  // Reset state of the clk domain, kept by the top
  logic core_reset_active;
  longint core_reset_cycle;
  longint core_release_cycle;

  // Counting the first clk edge after the rst_n release as edge 1, the first request credit is high from edge 21,
  // and a request sampled up to edge 3 still meets the top logic in reset
  localparam int FIRST_CREDIT_EDGE = 21;
  localparam int RESET_PROBE_LAST_EDGE = 3;
  logic reset_probe;
  int reset_probes_sent;

  // Times of the last rst_n edges, for checks made on hclk
  real core_fall_ns;
  real core_rise_ns;

  // The core-in-reset flag clears within 8 hclk cycles of the rst_n release
  localparam int FLAG_CLEAR_EDGES = 8;

  // Outputs are low after edge 4 once rst_n has fallen. The general check leaves two cycles of margin, and the
  // reset tests that set exact_reset_edges take the edge as written.
  logic exact_reset_edges;

  function automatic logic reset_reached_outputs();
    return core_reset_active && (cycle > core_reset_cycle + (exact_reset_edges ? 4 : 6));
  endfunction

  // Outputs are low from edge 5 after rst_n falls (with margin) to edge 5 after its release, as seen at the edges
  function automatic logic outputs_held_low();
    if (core_reset_active) begin
      return reset_reached_outputs();
    end
    return cycle <= core_release_cycle + 5;
  endfunction

  // Random numbers (xorshift64*), one stream for the whole bench
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(input int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    if (random_state == 64'd0) begin
      random_state = 64'd1;
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic chance(input int percent);
    return int'(random32() % 32'd100) < percent;
  endfunction

  // Report a failure and stop after too many
  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR [cycle %0d] %s", cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  // Memory images: what the L2 holds, and what the model says it must hold
  logic [255:0] l2_memory [logic [34:0]];
  logic [255:0] model_memory [logic [34:0]];

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // Give every sector a fixed initial value derived from its address
  function automatic logic [255:0] initial_sector(input logic [34:0] address);
    logic [255:0] value;
    for (int word = 0; word < 4; word++) begin
      value[64*word +: 64] = mix64({27'd0, address, 2'(word)});
    end
    return value;
  endfunction

  function automatic logic [255:0] l2_read_sector(input logic [34:0] address);
    if (!l2_memory.exists(address)) begin
      return initial_sector(address);
    end
    return l2_memory[address];
  endfunction

  function automatic void l2_write_sector(input logic [34:0] address, input logic [255:0] data,
                                          input logic [31:0] strobe);
    logic [255:0] value;
    value = l2_read_sector(address);
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (strobe[byte_index]) begin
        value[8*byte_index +: 8] = data[8*byte_index +: 8];
      end
    end
    l2_memory[address] = value;
  endfunction

  function automatic logic [255:0] model_read_sector(input logic [34:0] address);
    if (!model_memory.exists(address)) begin
      return initial_sector(address);
    end
    return model_memory[address];
  endfunction

  // Preload a line into both images
  function automatic void preload_line(input logic [32:0] line, input logic [1023:0] value);
    for (int s = 0; s < 4; s++) begin
      l2_memory[{line, 2'(s)}] = value[256*s +: 256];
      model_memory[{line, 2'(s)}] = value[256*s +: 256];
    end
  endfunction

  // Requests waiting in the crossbar
  typedef struct packed {
    logic [32:0]   addr;
    logic [3:0]    opcode;
    logic [31:0]   mask;
    logic [1023:0] data;
    logic          without_credit;
  } request_t;

  request_t send_queue [$];

  function automatic void push_request(input logic [32:0] addr, input logic [3:0] opcode,
                                       input logic [31:0] mask, input logic [1023:0] data);
    request_t request;
    request.addr = addr;
    request.opcode = opcode;
    request.mask = mask;
    request.data = data;
    request.without_credit = 1'b0;
    send_queue.push_back(request);
  endfunction

  // Op records, indexed by arrival number modulo the ring size
  localparam int RING = 4096;
  localparam int OP_NONE = 0;
  localparam int OP_OUTSTANDING = 1;
  localparam int OP_RETURNED = 2;
  localparam int OP_LOST = 3;

  int            op_state [RING];
  logic [15:0]   op_tag [RING];
  logic [32:0]   op_addr [RING];
  logic [3:0]    op_opcode [RING];
  logic [31:0]   op_mask [RING];
  logic [1:0]    op_status [RING];
  logic [1023:0] op_returned [RING];
  logic [1023:0] op_new_line [RING];
  logic [127:0]  op_strobes [RING];
  logic [3:0]    op_sectors [RING];
  logic [3:0]    op_read_seen [RING];
  logic [3:0]    op_data_seen [RING];
  logic [3:0]    op_written [RING];
  longint        op_accept_cycle [RING];
  longint        op_return_cycle [RING];
  longint        op_read_cycle [RING][4];
  longint        op_data_cycle [RING][4];
  longint        op_write_cycle [RING][4];

  int next_op;
  int oldest_op;
  int tag_owner [65536];
  logic [15:0] next_tag;

  // Crossbar state
  int request_credits;
  int request_credits_total;
  logic first_credit_seen;
  longint first_credit_cycle;
  logic first_request_sent;
  longint first_request_cycle;
  int return_credits_owed;
  int returns_total;
  int requests_without_credit;
  int max_span;
  int max_request_credits;

  // Crossbar policies
  localparam int GRANT_ALWAYS = 0;
  localparam int GRANT_RANDOM = 1;
  localparam int GRANT_HOLD = 2;
  int return_grant_policy;
  int return_grant_percent = 50;
  int forced_return_grants;
  int send_gap_percent;
  logic send_hold;
  logic idle_noise;

  // Expected registers
  logic        expected_credit_enable;
  logic [15:0] expected_illegal_count;
  logic [15:0] expected_request_credit_errors;
  logic [15:0] expected_return_credit_errors;

  // L2 behaviour per slice
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SPELLS = 2;
  localparam int READY_LOW = 3;
  int rd_req_ready_mode [4];
  int wr_ready_mode [4];
  int rd_data_mode [4];
  int ready_percent = 70;
  int spell_low_min = 60;
  int spell_low_max = 250;
  int spell_high_min = 30;
  int spell_high_max = 200;
  int latency_min [4];
  int latency_max [4];

  // Gaps for the next reads of each slice, in cycles from the previous read data transfer
  int data_gap [4][$];

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  function automatic void set_l2_all(input int rd_mode, input int wr_mode, input int data_mode,
                                     input int lat_min, input int lat_max);
    for (int k = 0; k < 4; k++) begin
      rd_req_ready_mode[k] = rd_mode;
      wr_ready_mode[k] = wr_mode;
      rd_data_mode[k] = data_mode;
      latency_min[k] = lat_min;
      latency_max[k] = lat_max;
    end
  endfunction

  function automatic int outstanding_ops();
    return next_op - oldest_op;
  endfunction

  function automatic int live_ops();
    int count;
    count = 0;
    for (int n = oldest_op; n < next_op; n++) begin
      if (op_state[n % RING] == OP_OUTSTANDING) begin
        count++;
      end
    end
    return count;
  endfunction

  // Walk the oldest pointer over finished ops, as the unit frees its op table
  function automatic void advance_oldest();
    while ((oldest_op < next_op) && (op_state[oldest_op % RING] != OP_OUTSTANDING)) begin
      oldest_op++;
    end
  endfunction

  function automatic void reset_scoreboard();
    foreach (op_state[i]) begin
      op_state[i] = OP_NONE;
    end
    foreach (tag_owner[i]) begin
      tag_owner[i] = -1;
    end
    next_op = 0;
    oldest_op = 0;
    next_tag = 16'd0;
    request_credits = 0;
    first_credit_seen = 1'b0;
    first_request_sent = 1'b0;
    return_credits_owed = 0;
    expected_credit_enable = 1'b1;
    expected_illegal_count = 16'd0;
    expected_request_credit_errors = 16'd0;
    expected_return_credit_errors = 16'd0;
  endfunction

  // Pick a tag that no outstanding op holds
  function automatic logic [15:0] allocate_tag();
    while (tag_owner[next_tag] >= 0) begin
      next_tag = next_tag + 16'd1;
    end
    allocate_tag = next_tag;
    next_tag = next_tag + 16'd1;
  endfunction

  // Accept a request: evaluate it in arrival order against the model memory
  function automatic void accept_request(input request_t request, input logic [15:0] tag);
    int slot;
    logic [1023:0] old_line;
    logic [1023:0] returned;
    logic [1023:0] new_line;
    logic [127:0] strobes;
    logic [3:0] sectors;
    logic [1:0] status;

    slot = next_op % RING;
    if (op_state[slot] == OP_OUTSTANDING) begin
      fail($sformatf("scoreboard ring overflow at op %0d", next_op));
    end
    for (int s = 0; s < 4; s++) begin
      old_line[256*s +: 256] = model_read_sector({request.addr, 2'(s)});
    end
    apply_request(request.opcode, request.mask, request.data, old_line, returned, new_line, strobes, sectors,
                  status);
    for (int s = 0; s < 4; s++) begin
      if (sectors[s]) begin
        model_memory[{request.addr, 2'(s)}] = new_line[256*s +: 256];
      end
    end
    if (status == REF_ILLEGAL) begin
      expected_illegal_count = saturating_increment(expected_illegal_count);
    end

    op_state[slot] = OP_OUTSTANDING;
    op_tag[slot] = tag;
    op_addr[slot] = request.addr;
    op_opcode[slot] = request.opcode;
    op_mask[slot] = request.mask;
    op_status[slot] = status;
    op_returned[slot] = returned;
    op_new_line[slot] = new_line;
    op_strobes[slot] = strobes;
    op_sectors[slot] = sectors;
    op_read_seen[slot] = 4'd0;
    op_data_seen[slot] = 4'd0;
    op_written[slot] = 4'd0;
    op_accept_cycle[slot] = cycle;
    op_return_cycle[slot] = -1;
    for (int s = 0; s < 4; s++) begin
      op_read_cycle[slot][s] = -1;
      op_data_cycle[slot][s] = -1;
      op_write_cycle[slot][s] = -1;
    end
    tag_owner[tag] = next_op;
    next_op++;
  endfunction

  // Check credits against what the unit can hold: 64 request entries, 128 op table entries freed in order
  function automatic void check_credit_bounds();
    int span;
    span = next_op - oldest_op;
    if (span > max_span) begin
      max_span = span;
    end
    if (request_credits > max_request_credits) begin
      max_request_credits = request_credits;
    end
    if (request_credits > 64) begin
      fail($sformatf("crossbar holds %0d request credits, more than the 64 request-buffer entries",
                     request_credits));
    end
    if (request_credits + span > 128) begin
      fail($sformatf("%0d request credits with %0d ops from the oldest unreturned op (seq window) exceed the 128-entry op table",
                     request_credits, span));
    end
  endfunction

  // Check a return against the model
  function automatic void check_return(input logic [15:0] tag, input logic [1023:0] data, input logic [1:0] status);
    int n;
    int slot;
    logic [3:0] shared;
    n = tag_owner[tag];
    returns_total++;
    if (n < 0) begin
      fail($sformatf("return with tag %h that no outstanding op holds (dropped, duplicated or invented)", tag));
      return;
    end
    slot = n % RING;
    if (status != op_status[slot]) begin
      fail($sformatf("op %0d tag %h line %h opcode %0d mask %h: status %0d, expected %0d", n, tag, op_addr[slot],
                     op_opcode[slot], op_mask[slot], status, op_status[slot]));
    end
    if (data != op_returned[slot]) begin
      for (int lane = 0; lane < 32; lane++) begin
        if (data[32*lane +: 32] != op_returned[slot][32*lane +: 32]) begin
          fail($sformatf("op %0d tag %h line %h opcode %0d mask %h: lane %0d returned %h, expected %h", n, tag,
                         op_addr[slot], op_opcode[slot], op_mask[slot], lane, data[32*lane +: 32],
                         op_returned[slot][32*lane +: 32]));
          break;
        end
      end
    end

    // Every sector write must have been accepted in an earlier cycle
    for (int s = 0; s < 4; s++) begin
      if (op_sectors[slot][s] && (!op_written[slot][s] || (op_write_cycle[slot][s] >= cycle))) begin
        fail($sformatf("op %0d tag %h line %h returned before the L2 write of sector %0d was accepted", n, tag,
                       op_addr[slot], s));
      end
    end

    // Same-sector ops return in arrival order
    for (int older = oldest_op; older < n; older++) begin
      if ((op_state[older % RING] == OP_OUTSTANDING) && (op_addr[older % RING] == op_addr[slot])) begin
        shared = op_sectors[older % RING] & op_sectors[slot];
        if (shared != 4'd0) begin
          fail($sformatf("op %0d line %h returned before older op %0d on the same sectors", n, op_addr[slot],
                         older));
        end
      end
    end

    op_state[slot] = OP_RETURNED;
    op_return_cycle[slot] = cycle;
    tag_owner[tag] = -1;
    advance_oldest();
  endfunction

  // L2 read request: must be a participating sector of an outstanding op, served in arrival order
  function automatic int l2_read_request(input int slice, input logic [34:0] address);
    logic [32:0] line;
    int s;
    int slot;
    line = address[34:2];
    s = int'(address[1:0]);
    if (int'(2'(s) ^ slice_hash(line)) != slice) begin
      fail($sformatf("slice %0d read sector address %h, which belongs to slice %0d", slice, address,
                     2'(s) ^ slice_hash(line)));
    end
    for (int n = oldest_op; n < next_op; n++) begin
      slot = n % RING;
      if ((op_state[slot] == OP_OUTSTANDING) && (op_addr[slot] == line) && op_sectors[slot][s]) begin
        if (!op_read_seen[slot][s]) begin
          op_read_seen[slot][s] = 1'b1;
          op_read_cycle[slot][s] = cycle;
          return n;
        end
        if (!op_written[slot][s]) begin
          fail($sformatf("slice %0d read sector %h while older op %0d has not written it", slice, address, n));
          return -1;
        end
      end
    end
    fail($sformatf("slice %0d read sector %h, which no outstanding op needs", slice, address));
    return -1;
  endfunction

  // L2 read data accepted by the unit
  function automatic void l2_read_data(input int n, input int s);
    int slot;
    if (n < 0) begin
      return;
    end
    slot = n % RING;
    op_data_seen[slot][s] = 1'b1;
    op_data_cycle[slot][s] = cycle;
  endfunction

  // L2 write: the next op to write this sector, with its data and byte strobes
  function automatic void l2_write(input int slice, input logic [34:0] address, input logic [255:0] data,
                                   input logic [31:0] strobe);
    logic [32:0] line;
    int s;
    int slot;
    logic [31:0] expected_strobe;
    logic [255:0] expected_data;
    line = address[34:2];
    s = int'(address[1:0]);
    if (int'(2'(s) ^ slice_hash(line)) != slice) begin
      fail($sformatf("slice %0d wrote sector address %h, which belongs to slice %0d", slice, address,
                     2'(s) ^ slice_hash(line)));
    end
    for (int n = oldest_op; n < next_op; n++) begin
      slot = n % RING;
      if ((op_state[slot] == OP_OUTSTANDING) && (op_addr[slot] == line) && op_sectors[slot][s]
          && !op_written[slot][s]) begin
        if (!op_data_seen[slot][s]) begin
          fail($sformatf("slice %0d wrote sector %h for op %0d before taking its read data", slice, address, n));
        end
        expected_strobe = op_strobes[slot][32*s +: 32];
        expected_data = op_new_line[slot][256*s +: 256];
        if (strobe != expected_strobe) begin
          fail($sformatf("op %0d opcode %0d mask %h: slice %0d write of sector %h has strobes %h, expected %h", n,
                         op_opcode[slot], op_mask[slot], slice, address, strobe, expected_strobe));
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (expected_strobe[4*lane] && (data[32*lane +: 32] != expected_data[32*lane +: 32])) begin
            fail($sformatf("op %0d opcode %0d: slice %0d wrote %h to lane %0d of sector %h, expected %h", n,
                           op_opcode[slot], slice, data[32*lane +: 32], 8*s + lane, address,
                           expected_data[32*lane +: 32]));
            break;
          end
        end
        op_written[slot][s] = 1'b1;
        op_write_cycle[slot][s] = cycle;
        return;
      end
    end
    fail($sformatf("slice %0d wrote sector %h, which no outstanding op has left to write", slice, address));
  endfunction

  // A reset of rst_n loses every outstanding op; the L2 image is the truth afterwards
  function automatic void lose_outstanding_ops();
    for (int n = oldest_op; n < next_op; n++) begin
      if (op_state[n % RING] == OP_OUTSTANDING) begin
        op_state[n % RING] = OP_LOST;
        tag_owner[op_tag[n % RING]] = -1;
      end
    end
    advance_oldest();
    model_memory.delete();
    foreach (l2_memory[address]) begin
      model_memory[address] = l2_memory[address];
    end
    request_credits = 0;
    first_credit_seen = 1'b0;
    first_request_sent = 1'b0;
    return_credits_owed = 0;
    expected_credit_enable = 1'b1;
    expected_illegal_count = 16'd0;
    expected_request_credit_errors = 16'd0;
    expected_return_credit_errors = 16'd0;
  endfunction

  // Compare the final L2 image with the model
  function automatic void compare_memories();
    int mismatches;
    mismatches = 0;
    foreach (model_memory[address]) begin
      if (l2_read_sector(address) != model_memory[address]) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("L2 sector %h holds %h, model %h", address, l2_read_sector(address),
                         model_memory[address]));
        end
      end
    end
    foreach (l2_memory[address]) begin
      if (!model_memory.exists(address) && (l2_memory[address] != initial_sector(address))) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("L2 sector %h was written, the model never touched it", address));
        end
      end
    end
    if (mismatches > 3) begin
      fail($sformatf("%0d L2 sectors differ from the model", mismatches));
    end
  endfunction

endpackage
