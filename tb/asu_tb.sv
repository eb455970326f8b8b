// Top-level testbench of the atomic-splitting unit

module asu_tb;

  import asu_pkg::*;
  import asu_ref_model::*;
  import asu_tb_env::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ILLEGAL_OPCODE_COUNT = 12'h010;
  localparam logic [11:0] REG_REQ_CREDIT_ERRORS = 12'h014;
  localparam logic [11:0] REG_RSP_CREDIT_ERRORS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h41535501;

  localparam string WRITE_NAME = "write";
  localparam string READ_NAME = "read";

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  // Execute latency for ALU_LANES = 4
  localparam int EXECUTE_LATENCY = 6;
  localparam longint WATCHDOG_CYCLES = 120000;

  // Throughput limits
  // The rate limit is in thousandths of a cycle per atomic, so that the check compares whole cycle counts and a
  // measured 2.000 passes a limit of 2.0 exactly.
  localparam int CYCLES_PER_ATOMIC_LIMIT_THOUSANDTHS = 2000;
  localparam int COMMIT_LOOP_LIMIT = 10;

  real period_ns;
  real hclk_period_ns;
  string test_name;
  int seed;

  logic clk;
  logic hclk;
  logic rst_n;
  logic xbar_link_rst_n;
  logic l2_link_rst_n;

  // Ports of the unit
  logic [23:0]   scan_out;
  logic          xbar_req_valid;
  logic [1023:0] xbar_req_data;
  logic [31:0]   xbar_req_mask;
  logic [32:0]   xbar_req_addr;
  logic [3:0]    xbar_req_opcode;
  logic [15:0]   xbar_req_tag;
  logic          xbar_req_credit;
  logic          xbar_rsp_valid;
  logic [1023:0] xbar_rsp_data;
  logic [1:0]    xbar_rsp_status;
  logic [15:0]   xbar_rsp_tag;
  logic          xbar_rsp_credit;

  logic         l2_rd_req_valid [4];
  logic         l2_rd_req_ready [4];
  logic [34:0]  l2_rd_req_addr [4];
  logic         l2_rd_data_valid [4];
  logic         l2_rd_data_ready [4];
  logic [255:0] l2_rd_data_data [4];
  logic         l2_wr_valid [4];
  logic         l2_wr_ready [4];
  logic [34:0]  l2_wr_addr [4];
  logic [255:0] l2_wr_data [4];
  logic [31:0]  l2_wr_strb [4];

  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  asu_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (24'd0),
    .scan_out          (scan_out),
    .xbar_req_valid    (xbar_req_valid),
    .xbar_req_data     (xbar_req_data),
    .xbar_req_mask     (xbar_req_mask),
    .xbar_req_addr     (xbar_req_addr),
    .xbar_req_opcode   (xbar_req_opcode),
    .xbar_req_tag      (xbar_req_tag),
    .xbar_req_credit   (xbar_req_credit),
    .xbar_rsp_valid    (xbar_rsp_valid),
    .xbar_rsp_data     (xbar_rsp_data),
    .xbar_rsp_status   (xbar_rsp_status),
    .xbar_rsp_tag      (xbar_rsp_tag),
    .xbar_rsp_credit   (xbar_rsp_credit),
    .l2s0_rd_req_valid (l2_rd_req_valid[0]),
    .l2s0_rd_req_ready (l2_rd_req_ready[0]),
    .l2s0_rd_req_addr  (l2_rd_req_addr[0]),
    .l2s0_rd_data_valid(l2_rd_data_valid[0]),
    .l2s0_rd_data_ready(l2_rd_data_ready[0]),
    .l2s0_rd_data_data (l2_rd_data_data[0]),
    .l2s0_wr_valid     (l2_wr_valid[0]),
    .l2s0_wr_ready     (l2_wr_ready[0]),
    .l2s0_wr_addr      (l2_wr_addr[0]),
    .l2s0_wr_data      (l2_wr_data[0]),
    .l2s0_wr_strb      (l2_wr_strb[0]),
    .l2s1_rd_req_valid (l2_rd_req_valid[1]),
    .l2s1_rd_req_ready (l2_rd_req_ready[1]),
    .l2s1_rd_req_addr  (l2_rd_req_addr[1]),
    .l2s1_rd_data_valid(l2_rd_data_valid[1]),
    .l2s1_rd_data_ready(l2_rd_data_ready[1]),
    .l2s1_rd_data_data (l2_rd_data_data[1]),
    .l2s1_wr_valid     (l2_wr_valid[1]),
    .l2s1_wr_ready     (l2_wr_ready[1]),
    .l2s1_wr_addr      (l2_wr_addr[1]),
    .l2s1_wr_data      (l2_wr_data[1]),
    .l2s1_wr_strb      (l2_wr_strb[1]),
    .l2s2_rd_req_valid (l2_rd_req_valid[2]),
    .l2s2_rd_req_ready (l2_rd_req_ready[2]),
    .l2s2_rd_req_addr  (l2_rd_req_addr[2]),
    .l2s2_rd_data_valid(l2_rd_data_valid[2]),
    .l2s2_rd_data_ready(l2_rd_data_ready[2]),
    .l2s2_rd_data_data (l2_rd_data_data[2]),
    .l2s2_wr_valid     (l2_wr_valid[2]),
    .l2s2_wr_ready     (l2_wr_ready[2]),
    .l2s2_wr_addr      (l2_wr_addr[2]),
    .l2s2_wr_data      (l2_wr_data[2]),
    .l2s2_wr_strb      (l2_wr_strb[2]),
    .l2s3_rd_req_valid (l2_rd_req_valid[3]),
    .l2s3_rd_req_ready (l2_rd_req_ready[3]),
    .l2s3_rd_req_addr  (l2_rd_req_addr[3]),
    .l2s3_rd_data_valid(l2_rd_data_valid[3]),
    .l2s3_rd_data_ready(l2_rd_data_ready[3]),
    .l2s3_rd_data_data (l2_rd_data_data[3]),
    .l2s3_wr_valid     (l2_wr_valid[3]),
    .l2s3_wr_ready     (l2_wr_ready[3]),
    .l2s3_wr_addr      (l2_wr_addr[3]),
    .l2s3_wr_data      (l2_wr_data[3]),
    .l2s3_wr_strb      (l2_wr_strb[3]),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hburst            (hburst),
    .hprot             (hprot),
    .hmastlock         (hmastlock),
    .hready            (hreadyout),
    .hwdata            (hwdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata)
  );

  asu_tb_xbar u_xbar (
    .clk       (clk),
    .link_rst_n(xbar_link_rst_n),
    .unit_rst_n(rst_n),
    .req_valid (xbar_req_valid),
    .req_data  (xbar_req_data),
    .req_mask  (xbar_req_mask),
    .req_addr  (xbar_req_addr),
    .req_opcode(xbar_req_opcode),
    .req_tag   (xbar_req_tag),
    .req_credit(xbar_req_credit),
    .rsp_valid (xbar_rsp_valid),
    .rsp_data  (xbar_rsp_data),
    .rsp_status(xbar_rsp_status),
    .rsp_tag   (xbar_rsp_tag),
    .rsp_credit(xbar_rsp_credit)
  );

  for (genvar k = 0; k < 4; k++) begin : g_l2
    asu_tb_l2_slice u_l2_slice (
      .clk          (clk),
      .link_rst_n   (l2_link_rst_n),
      .slice        (2'(k)),
      .rd_req_valid (l2_rd_req_valid[k]),
      .rd_req_ready (l2_rd_req_ready[k]),
      .rd_req_addr  (l2_rd_req_addr[k]),
      .rd_data_valid(l2_rd_data_valid[k]),
      .rd_data_ready(l2_rd_data_ready[k]),
      .rd_data_data (l2_rd_data_data[k]),
      .wr_valid     (l2_wr_valid[k]),
      .wr_ready     (l2_wr_ready[k]),
      .wr_addr      (l2_wr_addr[k]),
      .wr_data      (l2_wr_data[k]),
      .wr_strb      (l2_wr_strb[k])
    );
  end

  asu_tb_ahb u_ahb (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hburst   (hburst),
    .hprot    (hprot),
    .hmastlock(hmastlock),
    .hwdata   (hwdata),
    .hreadyout(hreadyout),
    .hresp    (hresp),
    .hrdata   (hrdata)
  );

  // Read the run options before the clocks start
  initial begin
    period_ns = 1.111;
    hclk_period_ns = 3.337;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
  end

  // Generate clk; high and low phases are rounded to the picosecond
  initial begin
    real high_ns;
    real low_ns;
    clk = 1'b0;
    #0;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns * 1ns);
      clk = 1'b1;
      #(high_ns * 1ns);
      clk = 1'b0;
    end
  end

  // Generate hclk, slightly off three clk periods so that the phase drifts
  initial begin
    real high_ns;
    real low_ns;
    hclk = 1'b0;
    #0;
    high_ns = $floor(hclk_period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = hclk_period_ns - high_ns;
    #(0.4137ns);
    forever begin
      #(low_ns * 1ns);
      hclk = 1'b1;
      #(high_ns * 1ns);
      hclk = 1'b0;
    end
  end

  // Count cycles on the falling edges, so every rising-edge process reads a settled value
  always @(negedge clk) begin
    cycle++;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: %s still running after %0d cycles", test_name, WATCHDOG_CYCLES);
      $finish;
    end
  end

  always @(negedge hclk) begin
    hclk_cycle++;
  end

  // Check that no port offers or accepts a transfer while the logic behind it is in reset
  always @(posedge clk) begin
    if (outputs_held_low()) begin
      if (xbar_req_credit || xbar_rsp_valid) begin
        fail($sformatf("crossbar link output high in reset (credit %b, return valid %b), %0d cycles after the rst_n release",
                       xbar_req_credit, xbar_rsp_valid, cycle - core_release_cycle));
      end
      for (int k = 0; k < 4; k++) begin
        if (l2_rd_req_valid[k] || l2_rd_data_ready[k] || l2_wr_valid[k]) begin
          fail($sformatf("slice %0d L2 output high in reset (read %b, data ready %b, write %b)", k, l2_rd_req_valid[k],
                         l2_rd_data_ready[k], l2_wr_valid[k]));
        end
      end
    end
  end

  // Traffic profile of the background generator
  logic traffic_on;
  int traffic_hot_percent;
  int traffic_illegal_percent;
  int traffic_full_percent;
  int traffic_span;
  logic [32:0] traffic_base;
  logic [32:0] hot_base;

  // Keep a few requests queued while traffic is on
  always @(posedge clk) begin
    if (traffic_on && (send_queue.size() < 6)) begin
      push_random_op();
    end
  end

  // Random operands: floats near one for FADD, corner words mixed in otherwise
  function automatic logic [31:0] random_float();
    int pick;
    pick = random_range(0, 99);
    if (pick < 3) begin
      case (random_range(0, 5))
        0: return 32'h7F800000;
        1: return 32'hFF800000;
        2: return 32'h7FC00000;
        3: return 32'h80000000;
        4: return 32'h00000000;
        default: return 32'h7F800001;
      endcase
    end
    if (pick < 8) begin
      return {random32()[31], 8'd0, random32()[22:0]};
    end
    return {random32()[31], 8'(random_range(110, 144)), random32()[22:0]};
  endfunction

  // Two binary32 words of opposite sign that differ by 1 to 255 units in the last place of the larger one, with
  // equal exponents or exponents one apart; low exponents make the difference subnormal
  task automatic cancelling_pair(input logic low_exponent, output logic [31:0] first, output logic [31:0] second);
    logic sign;
    logic [7:0] exponent;
    logic [22:0] mantissa;
    int distance;
    sign = random32()[0];
    exponent = low_exponent ? 8'(random_range(2, 40)) : 8'(random_range(100, 150));
    if (chance(25)) begin
      mantissa = 23'(random_range(0, 100));
      first = {sign, exponent, mantissa};
      second = {!sign, exponent - 8'd1, 23'h7FFFFF - 23'(random_range(0, 200))};
    end else begin
      mantissa = 23'(random32());
      distance = random_range(1, 255);
      first = {sign, exponent, mantissa};
      if (mantissa > 23'(distance)) begin
        second = {!sign, exponent, mantissa - 23'(distance)};
      end else begin
        second = {!sign, exponent, mantissa + 23'(distance)};
      end
    end
  endtask

  // Two binary32 words of opposite sign whose sum has its leading one at the given place below the hidden bit:
  // kind 0 has equal exponents (places 0 to 22), kind 1 exponents one apart (places 0 to 23), and kind 2 the
  // exponent place + 1 with a random place, so that the exponent may stop the count first
  task automatic placed_cancelling_pair(input int kind, input int place, output logic [31:0] first,
                                        output logic [31:0] second);
    logic sign;
    logic [7:0] exponent;
    logic [22:0] mantissa;
    int distance;
    int offset;

    // Draw the sign, the exponent and the distance
    sign = random32()[0];
    exponent = 8'(random_range(100, 150));
    if (kind == 2) begin
      exponent = 8'(place + 1);
      place = random_range(0, (place > 1) ? 23 - place : 22);
    end
    distance = random_range(1 << place, (2 << place) - 1);

    // Place the distance between the significands
    if (kind == 1) begin
      // Twice the larger significand less the smaller one is the distance in half units of the larger one's last
      // place, so the larger mantissa is drawn where the smaller one stays within 23 bits
      offset = distance - (1 << 23);
      mantissa = 23'(random_range((offset > 0) ? (offset + 1) / 2 : 0, ((1 << 23) - 1 + offset) / 2));
      first = {sign, exponent, mantissa};
      second = {!sign, exponent - 8'd1, 23'(2 * int'(mantissa) - offset)};
    end else begin
      mantissa = 23'(random_range(0, (1 << 23) - 1 - distance));
      first = {sign, exponent, mantissa + 23'(distance)};
      second = {!sign, exponent, mantissa};
    end
  endtask

  function automatic logic [31:0] random_word();
    int pick;
    pick = random_range(0, 99);
    if (pick < 15) begin
      return 32'(random_range(0, 15));
    end
    if (pick < 30) begin
      case (random_range(0, 4))
        0: return 32'h7FFFFFFF;
        1: return 32'h80000000;
        2: return 32'hFFFFFFFF;
        3: return 32'h80000001;
        default: return 32'hFFFFFFFE;
      endcase
    end
    return random32();
  endfunction

  // CAS compares against the current model value half of the time, so that swaps happen
  function automatic logic [1023:0] random_operand(input logic [3:0] opcode, input logic [32:0] line);
    logic [1023:0] operand;
    logic [255:0] sector_value;
    for (int lane = 0; lane < 32; lane++) begin
      if (opcode == OP_FADD) begin
        operand[32*lane +: 32] = random_float();
      end else begin
        operand[32*lane +: 32] = random_word();
      end
      if ((opcode == OP_CAS) && (lane % 2 == 0) && chance(50)) begin
        sector_value = model_read_sector({line, 2'(lane / 8)});
        operand[32*lane +: 32] = sector_value[32*(lane % 8) +: 32];
      end
    end
    return operand;
  endfunction

  function automatic logic [31:0] random_mask(input int full_percent);
    int pick;
    pick = random_range(0, 99);
    if (pick < full_percent) begin
      return 32'hFFFFFFFF;
    end
    pick = random_range(0, 99);
    if (pick < 35) begin
      return random32();
    end
    if (pick < 60) begin
      return 32'(random32()[7:0]) << (8 * random_range(0, 3));
    end
    if (pick < 80) begin
      return 32'd1 << random_range(0, 31);
    end
    if (pick < 85) begin
      return 32'd0;
    end
    return random32() & random32();
  endfunction

  function automatic void push_random_op();
    logic [32:0] line;
    logic [3:0] opcode;
    if (chance(traffic_hot_percent)) begin
      line = hot_base + 33'(random_range(0, 7));
    end else begin
      line = traffic_base + 33'(random_range(0, traffic_span - 1));
    end
    if (chance(traffic_illegal_percent)) begin
      opcode = 4'(random_range(11, 15));
    end else begin
      opcode = 4'(random_range(0, 10));
    end
    push_request(line, opcode, random_mask(traffic_full_percent), random_operand(opcode, line));
  endfunction

  function automatic void set_traffic(input int hot_percent, input int illegal_percent, input int full_percent,
                                      input int span);
    traffic_hot_percent = hot_percent;
    traffic_illegal_percent = illegal_percent;
    traffic_full_percent = full_percent;
    traffic_span = span;
  endfunction

  // Mask of one sector that lands on a chosen slice
  function automatic logic [31:0] sector_mask_for_slice(input logic [32:0] line, input int slice,
                                                        input logic [7:0] lanes);
    logic [1:0] sector;
    sector = 2'(slice) ^ slice_hash(line);
    return 32'(lanes) << (8 * int'(sector));
  endfunction

  // Waiting and draining
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic report_stuck();
    int shown;
    int slot;
    shown = 0;
    for (int n = oldest_op; (n < next_op) && (shown < 6); n++) begin
      slot = n % RING;
      if (op_state[slot] == OP_OUTSTANDING) begin
        $display("  op %0d tag %h line %h opcode %0d mask %h sectors %b read %b data %b written %b accepted %0d", n,
                 op_tag[slot], op_addr[slot], op_opcode[slot], op_mask[slot], op_sectors[slot], op_read_seen[slot],
                 op_data_seen[slot], op_written[slot], op_accept_cycle[slot]);
        shown++;
      end
    end
    $display("  crossbar holds %0d request credits, owes %0d return credits", request_credits,
             return_credits_owed);
  endtask

  task automatic drain(input string phase, input int limit);
    int waited;
    waited = 0;
    while (((send_queue.size() > 0) || (live_ops() > 0)) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d requests unsent and %0d ops outstanding after %0d cycles", phase, send_queue.size(),
                     live_ops(), limit));
      report_stuck();
    end
  endtask

  task automatic wait_first_credit(input int limit);
    int waited;
    waited = 0;
    while (!first_credit_seen && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (!first_credit_seen) begin
      fail($sformatf("no request credit within %0d cycles of reset release", limit));
    end
  endtask

  // With every op returned, the crossbar must come to hold one credit per request-buffer entry
  task automatic check_credits_restored(input string what);
    int waited;
    waited = 0;
    while ((request_credits < REQUEST_ENTRIES) && (waited < 300)) begin
      @(posedge clk);
      waited++;
    end
    if (request_credits != REQUEST_ENTRIES) begin
      fail($sformatf("%s: the crossbar holds %0d request credits with no op outstanding, expected %0d", what,
                     request_credits, REQUEST_ENTRIES));
    end
  endtask

  function automatic string response_name(input int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORTED: return "abandoned";
      default: return "pending";
    endcase
  endfunction

  // Register access
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output int response);
    u_ahb.transfer(1'b0, address, 3'd2, 32'd0, data, response);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output int response);
    logic [31:0] ignored;
    u_ahb.transfer(1'b1, address, 3'd2, data, ignored, response);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    int response;
    reg_read(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("%s: read of %h answered %0d, expected OKAY", what, address, response));
    end else if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, address, expected, mask));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    int response;
    reg_write(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("%s: write of %h to %h answered %0d, expected OKAY", what, data, address, response));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data, input string what);
    logic [31:0] read_data;
    int response;
    u_ahb.transfer(write, address, size, data, read_data, response);
    if (response != RESP_ERROR) begin
      fail($sformatf("%s: %s of %h size %0d answered %0d, expected ERROR", what, write ? WRITE_NAME : READ_NAME, address,
                     size, response));
    end
  endtask

  task automatic set_credit_enable(input logic enable);
    expect_write(REG_CONTROL, {31'd0, enable}, "CONTROL write");
    expected_credit_enable = enable;
  endtask

  // Read a clk-domain register until the core-in-reset ERROR answers stop
  task automatic poll_after_reset(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int response;
    int errors;
    errors = 0;
    forever begin
      reg_read(address, data, response);
      if (response == RESP_OKAY) begin
        break;
      end
      errors++;
      if (errors > 200) begin
        fail($sformatf("%s: register %h still answers ERROR 200 reads after reset", what, address));
        return;
      end
    end
    if (data != expected) begin
      fail($sformatf("%s: first read of %h after reset gave %h, expected %h", what, address, data, expected));
    end
  endtask

  // Check every register against the model at quiescence
  task automatic check_registers(input string what);
    logic [31:0] status;
    int response;
    expect_read(REG_ID, ID_VALUE, 32'hFFFFFFFF, {what, " ID"});
    expect_read(REG_CONTROL, {31'd0, expected_credit_enable}, 32'h00000001, {what, " CONTROL"});
    expect_read(REG_ILLEGAL_OPCODE_COUNT, {16'd0, expected_illegal_count}, 32'hFFFFFFFF,
                {what, " ILLEGAL_OPCODE_COUNT"});
    expect_read(REG_REQ_CREDIT_ERRORS, {16'd0, expected_request_credit_errors}, 32'hFFFFFFFF,
                {what, " REQ_CREDIT_ERRORS"});
    expect_read(REG_RSP_CREDIT_ERRORS, {16'd0, expected_return_credit_errors}, 32'hFFFFFFFF,
                {what, " RSP_CREDIT_ERRORS"});
    reg_read(REG_STATUS, status, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("%s: STATUS read answered %0d", what, response));
    end else begin
      if (status[7:0] != 8'(live_ops())) begin
        fail($sformatf("%s: STATUS shows %0d ops in the op table, expected %0d", what, status[7:0], live_ops()));
      end
      if (status[14:8] != 7'(request_credits)) begin
        fail($sformatf("%s: STATUS shows %0d request credits outstanding, the crossbar holds %0d", what,
                       status[14:8], request_credits));
      end
      if (status[19:16] != 4'(return_credits_owed)) begin
        fail($sformatf("%s: STATUS shows %0d return credits held, expected %0d", what, status[19:16],
                       return_credits_owed));
      end
    end
  endtask

  // Reset the clk domain with its link partners
  task automatic core_reset(input int low_cycles, input int xbar_offset, input int l2_offset);
    int first_offset;
    int last_offset;
    first_offset = 0;
    last_offset = 0;
    if (xbar_offset < first_offset) first_offset = xbar_offset;
    if (l2_offset < first_offset) first_offset = l2_offset;
    if (xbar_offset > last_offset) last_offset = xbar_offset;
    if (l2_offset > last_offset) last_offset = l2_offset;

    // Assert asynchronously in mid-cycle
    @(posedge clk);
    #(period_ns * 0.37 * 1ns);
    rst_n = 1'b0;
    xbar_link_rst_n = 1'b0;
    l2_link_rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_cycle = cycle;
    core_fall_ns = $realtime;
    record_in_flight();
    lose_outstanding_ops();
    $display("[%0d] rst_n asserted for %0d cycles, crossbar release %0d, L2 release %0d", cycle, low_cycles,
             xbar_offset, l2_offset);

    // Release the unit and its partners in the requested order
    repeat (low_cycles + first_offset) @(posedge clk);
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      #(period_ns * 0.37 * 1ns);
      if (offset == 0) begin
        rst_n = 1'b1;
        core_reset_active = 1'b0;
        core_release_cycle = cycle;
        core_rise_ns = $realtime;
      end
      if (offset == xbar_offset) begin
        xbar_link_rst_n = 1'b1;
      end
      if (offset == l2_offset) begin
        l2_link_rst_n = 1'b1;
      end
      if (offset < last_offset) begin
        @(posedge clk);
      end
    end
  endtask

  // Figures
  function automatic void return_window(input int first_op, input int count, input int skip_head, input int skip_tail,
                                        output longint span, output int window);
    longint returns [$];
    span = 0;
    window = 0;
    for (int n = first_op; n < first_op + count; n++) begin
      if (op_state[n % RING] == OP_RETURNED) begin
        returns.push_back(op_return_cycle[n % RING]);
      end
    end
    returns.sort();
    if (returns.size() < skip_head + skip_tail + 2) begin
      fail("too few returns to measure throughput");
      return;
    end
    window = returns.size() - skip_head - skip_tail - 1;
    span = returns[skip_head + window] - returns[skip_head];
  endfunction

  function automatic real window_cycles_per_op(input int first_op, input int count, input int skip_head,
                                               input int skip_tail);
    longint span;
    int window;
    return_window(first_op, count, skip_head, skip_tail, span, window);
    return (window > 0) ? real'(span) / real'(window) : 0.0;
  endfunction

  function automatic string thousandths_text(input longint value);
    return $sformatf("%0d.%03d", value / 1000, value % 1000);
  endfunction

  function automatic int commit_loop(input int first, input int second);
    longint last_data;
    longint second_read;
    last_data = -1;
    second_read = -1;
    for (int s = 0; s < 4; s++) begin
      if (op_sectors[first % RING][s] && (op_data_cycle[first % RING][s] > last_data)) begin
        last_data = op_data_cycle[first % RING][s];
      end
      if (op_sectors[second % RING][s] && (op_read_cycle[second % RING][s] > second_read)) begin
        second_read = op_read_cycle[second % RING][s];
      end
    end
    return int'(second_read - last_data) - EXECUTE_LATENCY - 1;
  endfunction

  // Check the bench's own copies of the interface functions against the package
  task automatic check_interface_functions();
    logic [32:0] line;
    logic [7:0] lanes;
    logic [3:0] opcode;
    for (int i = 0; i < 2000; i++) begin
      line = {random32()[0], random32()};
      lanes = 8'(random32());
      opcode = 4'(random32());
      if (line_hash(line) != slice_hash(line)) begin
        fail($sformatf("asu_pkg line_hash(%h) = %0d, the interface defines %0d", line, line_hash(line),
                       slice_hash(line)));
      end
      if (lock_index(line) != lock_fold(line)) begin
        fail($sformatf("asu_pkg lock_index(%h) = %0d, the interface defines %0d", line, lock_index(line),
                       lock_fold(line)));
      end
      if (opcode_legal(opcode) && (sector_active(opcode, lanes) != sector_takes_part(opcode, lanes))) begin
        fail($sformatf("asu_pkg sector_active(%0d, %b) disagrees with the interface", opcode, lanes));
      end
    end
  endtask

  // Fixed binary32 cases: operands and the correctly rounded sum
  localparam logic [95:0] FADD_CASES [32] = '{
    {32'h3F800000, 32'h3F800000, 32'h40000000},
    {32'h3F800000, 32'h33800000, 32'h3F800000},
    {32'h3F800000, 32'h33C00000, 32'h3F800001},
    {32'h3F800001, 32'h33800000, 32'h3F800002},
    {32'h3F800000, 32'hB3800000, 32'h3F7FFFFF},
    {32'h3F800000, 32'hB3000000, 32'h3F800000},
    {32'h7F7FFFFF, 32'h7F7FFFFF, 32'h7F800000},
    {32'h7F7FFFFF, 32'h73000000, 32'h7F800000},
    {32'h7F7FFFFF, 32'h72800000, 32'h7F7FFFFF},
    {32'h7F800000, 32'hFF800000, 32'h7FC00000},
    {32'h7F800000, 32'h3F800000, 32'h7F800000},
    {32'hFF800000, 32'hFF800000, 32'hFF800000},
    {32'h7F800001, 32'h3F800000, 32'h7FC00000},
    {32'hFFC00001, 32'h00000000, 32'h7FC00000},
    {32'h3F800000, 32'h7FA00000, 32'h7FC00000},
    {32'h00000000, 32'h80000000, 32'h00000000},
    {32'h80000000, 32'h80000000, 32'h80000000},
    {32'h80000000, 32'h00000000, 32'h00000000},
    {32'h40490FDB, 32'hC0490FDB, 32'h00000000},
    {32'h00000001, 32'h00000001, 32'h00000002},
    {32'h007FFFFF, 32'h00000001, 32'h00800000},
    {32'h00800001, 32'h80800000, 32'h00000001},
    {32'h80000001, 32'h00000000, 32'h80000001},
    {32'h00400000, 32'h00400000, 32'h00800000},
    {32'h7149F2CA, 32'h0DA24260, 32'h7149F2CA},
    {32'h4B7FFFFF, 32'h3F000000, 32'h4B800000},
    {32'h4B800000, 32'h3F800000, 32'h4B800000},
    {32'h4B800001, 32'h3F800000, 32'h4B800002},
    {32'hC0000000, 32'h3FFFFFFF, 32'hB4000000},
    {32'h3DCCCCCD, 32'h3E4CCCCD, 32'h3E99999A},
    {32'h00000000, 32'h00000000, 32'h00000000},
    {32'h5F800000, 32'hDF7FFFFF, 32'h53800000}
  };

  localparam logic [31:0] CORNER_WORDS [8] = '{
    32'h00000000, 32'h00000001, 32'h7FFFFFFF, 32'h80000000,
    32'hFFFFFFFF, 32'h12345678, 32'h80000001, 32'h7FFFFFFE
  };

  task automatic check_model_cases();
    logic [31:0] sum;
    for (int i = 0; i < 32; i++) begin
      sum = fp32_add(FADD_CASES[i][95:64], FADD_CASES[i][63:32]);
      if (sum != FADD_CASES[i][31:0]) begin
        fail($sformatf("reference FADD %h + %h = %h, expected %h", FADD_CASES[i][95:64], FADD_CASES[i][63:32], sum,
                       FADD_CASES[i][31:0]));
      end
    end
  endtask

  // Sustained workload and the same-line commit loop
  task automatic test_workload();
    int first;
    int count;
    longint span;
    int window;
    real cycles_per_op;
    int loop_cycles;
    int worst_loop;
    int worst_pair;
    int gap_second;
    int gap_third;
    int formed;
    longint data_cycle [4];
    logic [3:0] opcode;
    logic [32:0] line;
    logic [32:0] target;

    set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 8, 8);
    return_grant_policy = GRANT_ALWAYS;
    wait_first_credit(200);

    // Stream consecutive lines with full masks and mixed opcodes
    count = 1200;
    first = next_op;
    for (int i = 0; i < count; i++) begin
      line = 33'h0_0040_0000 + 33'(i);
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode, 32'hFFFFFFFF, random_operand(opcode, line));
    end
    $display("[%0d] workload: %0d consecutive full-mask ops queued", cycle, count);
    drain("workload stream", 20000);
    return_window(first, count, 300, 100, span, window);
    cycles_per_op = (window > 0) ? real'(span) / real'(window) : 0.0;
    $display("[%0d] workload: stream done, %0d returns", cycle, returns_total);
    $display("FIGURE cycles_per_atomic %0.3f", cycles_per_op);
    $display("[%0d] workload: %0d cycles over %0d returns, %0.3f cycles per atomic, limit %s", cycle, span, window,
             cycles_per_op, thousandths_text(CYCLES_PER_ATOMIC_LIMIT_THOUSANDTHS));

    // Check the sustained rate against its limit
    if ((window > 0) && (span * 1000 > longint'(CYCLES_PER_ATOMIC_LIMIT_THOUSANDTHS) * window)) begin
      fail($sformatf("sustained workload at %0.3f cycles per atomic (%0d cycles over %0d returns), limit %s",
                     cycles_per_op, span, window, thousandths_text(CYCLES_PER_ATOMIC_LIMIT_THOUSANDTHS)));
    end

    // Run back-to-back ops on one line, with the splitter backlogged behind them
    first = next_op;
    line = 33'h0_0077_1234;
    for (int i = 0; i < 16; i++) begin
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode, 32'hFFFFFFFF, random_operand(opcode, line));
    end
    drain("same-line stream", 4000);
    worst_loop = 0;
    worst_pair = 0;
    for (int i = 0; i < 15; i++) begin
      loop_cycles = commit_loop(first + i, first + i + 1);
      if (loop_cycles > worst_loop) begin
        worst_loop = loop_cycles;
        worst_pair = i;
      end
    end
    $display("[%0d] workload: same-line stream of 16 done, first loop %0d cycles", cycle,
             commit_loop(first, first + 1));
    $display("FIGURE commit_loop_cycles %0d", worst_loop);
    $display("[%0d] workload: worst commit loop %0d cycles, from op %0d to op %0d of 16, limit %0d", cycle,
             worst_loop, worst_pair + 1, worst_pair + 2, COMMIT_LOOP_LIMIT);

    // Check the same-line commit loop against its limit
    if (worst_loop > COMMIT_LOOP_LIMIT) begin
      fail($sformatf("same-line commit loop of %0d cycles from op %0d to op %0d of 16, limit %0d", worst_loop,
                     worst_pair + 1, worst_pair + 2, COMMIT_LOOP_LIMIT));
    end

    // Delay a commit read on each slice with the result writes of two younger sectors. Sector C's data follow
    // sector A's by 8 cycles and D's follow C's by 3, so A's commit read finds the old-data macro taken by D in its
    // first cycle and the new-data macro taken by C in its second. Gaps of 7 and 5 swap the two macros. A second
    // op on A's line measures the loop, which must stay within its limit of 10 cycles.
    formed = 0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int variant = 0; variant < 2; variant++) begin
        gap_second = (variant == 0) ? 8 : 7;
        gap_third = (variant == 0) ? 3 : 5;
        line = 33'h0_0078_0000 + 33'(16 * (2 * slice + variant));
        first = next_op;
        data_gap[slice].push_back(0);
        data_gap[slice].push_back(gap_second);
        data_gap[slice].push_back(gap_third);
        for (int i = 0; i < 4; i++) begin
          target = line + 33'((i < 2) ? 0 : i - 1);
          opcode = 4'(random_range(0, 10));
          push_request(target, opcode, sector_mask_for_slice(target, slice, 8'hFF), random_operand(opcode, target));
        end
        drain("commit read behind result writes", 2000);
        data_gap[slice].delete();

        // Count the cases that formed, because the unit's ready can move the data
        for (int i = 0; i < 4; i++) begin
          data_cycle[i] = -1;
          for (int s = 0; s < 4; s++) begin
            if (op_sectors[(first + i) % RING][s]) begin
              data_cycle[i] = op_data_cycle[(first + i) % RING][s];
            end
          end
        end
        if ((data_cycle[2] - data_cycle[0] == gap_second) && (data_cycle[3] - data_cycle[2] == gap_third)) begin
          formed++;
        end
        loop_cycles = commit_loop(first, first + 1);
        $display("[%0d] workload: slice %0d commit read behind result writes, data at +%0d and +%0d, loop %0d cycles",
                 cycle, slice, data_cycle[2] - data_cycle[0], data_cycle[3] - data_cycle[2], loop_cycles);
        if (loop_cycles > COMMIT_LOOP_LIMIT) begin
          fail($sformatf("slice %0d: commit loop of %0d cycles behind result writes (data at +%0d and +%0d), limit %0d",
                         slice, loop_cycles, data_cycle[2] - data_cycle[0], data_cycle[3] - data_cycle[2],
                         COMMIT_LOOP_LIMIT));
        end
      end
    end
    $display("[%0d] workload: %0d of 8 commit reads met the result writes as planned", cycle, formed);
  endtask

  // Every opcode with corner values
  task automatic test_opcodes();
    logic [1023:0] old_line;
    logic [1023:0] operand;
    logic [32:0] line;
    logic [31:0] mask;
    logic [3:0] opcode;

    set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 3, 12);
    return_grant_policy = GRANT_ALWAYS;
    wait_first_credit(200);

    // Integer opcodes on every pair of corner words
    for (int op = 0; op <= 8; op++) begin
      line = 33'h0_0001_0000 + 33'(op);
      for (int lane = 0; lane < 32; lane++) begin
        old_line[32*lane +: 32] = CORNER_WORDS[lane % 8];
        operand[32*lane +: 32] = CORNER_WORDS[(lane / 8 + lane * 3) % 8];
      end
      preload_line(line, old_line);
      push_request(line, 4'(op), 32'hFFFFFFFF, operand);
    end

    // Binary32 corner cases, in both operand orders
    for (int pass = 0; pass < 2; pass++) begin
      line = 33'h0_0001_0100 + 33'(pass);
      for (int lane = 0; lane < 32; lane++) begin
        old_line[32*lane +: 32] = FADD_CASES[lane][95 - 32*pass -: 32];
        operand[32*lane +: 32] = FADD_CASES[lane][63 + 32*pass -: 32];
      end
      preload_line(line, old_line);
      push_request(line, OP_FADD, 32'hFFFFFFFF, operand);
    end

    // Random binary32 sums near one, where rounding matters
    for (int i = 0; i < 24; i++) begin
      line = 33'h0_0001_0200 + 33'(i);
      for (int lane = 0; lane < 32; lane++) begin
        old_line[32*lane +: 32] = random_float();
        operand[32*lane +: 32] = random_float();
      end
      preload_line(line, old_line);
      push_request(line, OP_FADD, random_mask(60), operand);
    end

    // Cancelling binary32 sums in every lane, with the leading one of the difference 16 to 23 places down
    for (int i = 0; i < 4; i++) begin
      line = 33'h0_0001_0280 + 33'(i);
      for (int lane = 0; lane < 32; lane++) begin
        cancelling_pair(i % 2 == 1, old_line[32*lane +: 32], operand[32*lane +: 32]);
      end
      preload_line(line, old_line);
      push_request(line, OP_FADD, 32'hFFFFFFFF, operand);
    end
    drain("opcode corners", 4000);
    $display("[%0d] opcodes: integer and FADD corners done", cycle);

    // CAS: equal and unequal compares, odd-only and mixed masks
    for (int i = 0; i < 8; i++) begin
      line = 33'h0_0001_0300 + 33'(i);
      for (int lane = 0; lane < 32; lane++) begin
        old_line[32*lane +: 32] = random32();
        operand[32*lane +: 32] = ((lane % 4) == 0) ? old_line[32*lane +: 32] : random32();
      end
      preload_line(line, old_line);
      case (i)
        0: mask = 32'hFFFFFFFF;
        1: mask = 32'h55555555;
        2: mask = 32'hAAAAAAAA;
        3: mask = 32'h00AA55FF;
        4: mask = 32'hA5A5A5A5;
        5: mask = 32'h000000AA;
        6: mask = 32'h01000000;
        default: mask = 32'h80AA0002;
      endcase
      push_request(line, OP_CAS, mask, operand);
    end

    // Sparse masks on every opcode
    for (int i = 0; i < 120; i++) begin
      line = 33'h0_0001_0400 + 33'(i % 40);
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode, random_mask(10), random_operand(opcode, line));
    end

    // Illegal opcodes and empty masks
    for (int op = 11; op < 16; op++) begin
      push_request(33'h0_0001_0500, 4'(op), 32'hFFFFFFFF, {32{random32()}});
      push_request(33'h0_0001_0500, 4'(op), 32'd0, {32{random32()}});
    end
    for (int op = 0; op <= 10; op++) begin
      push_request(33'h0_0001_0501, 4'(op), 32'd0, {32{random32()}});
    end
    drain("CAS, masks and illegal opcodes", 6000);
    $display("[%0d] opcodes: CAS, sparse masks, illegal and empty requests done", cycle);

    // Chains of mixed opcodes on a few lines, with a slow and bumpy L2
    set_l2_all(READY_RANDOM, READY_RANDOM, READY_RANDOM, 1, 20);
    for (int i = 0; i < 300; i++) begin
      line = 33'h0_0001_0600 + 33'(random_range(0, 5));
      opcode = chance(3) ? 4'(random_range(11, 15)) : 4'(random_range(0, 10));
      push_request(line, opcode, random_mask(40), random_operand(opcode, line));
    end
    drain("opcode chains", 15000);
    $display("[%0d] opcodes: 300 chained ops done", cycle);
  endtask

  // Cancelling binary32 sums with the leading one of the difference at every place, in every lane
  task automatic test_fadd_cancel();
    logic [1023:0] old_line;
    logic [1023:0] operand;
    logic [32:0] line;
    logic [31:0] first;
    logic [31:0] second;
    int places;
    string kind_names[3] = '{"equal exponents", "exponents one apart", "exponents 1 to 24"};

    set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 3, 12);
    return_grant_policy = GRANT_ALWAYS;
    wait_first_credit(200);

    // Sweep the place in every lane, for each kind of exponent
    // Keep these loops rolled. Unrolled, their inlined calls gave the initial block of sign-off's coverage build
    // more lambdas than GCC can number, and the assembler stopped on a symbol defined twice.
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++) begin
      places = (kind == 0) ? 23 : 24;
      /*verilator unroll_disable*/
      for (int round = 0; round < places; round++) begin
        line = 33'h0_0001_0800 + 33'(256 * kind + round);
        /*verilator unroll_disable*/
        for (int lane = 0; lane < 32; lane++) begin
          placed_cancelling_pair(kind, (round + lane) % places, first, second);
          {old_line[32*lane +: 32], operand[32*lane +: 32]} = chance(50) ? {first, second} : {second, first};
        end
        preload_line(line, old_line);
        push_request(line, OP_FADD, 32'hFFFFFFFF, operand);
      end
      drain(kind_names[kind], 4000);
      $display("[%0d] fadd_cancel: %s, leading one at each of %0d places in every lane", cycle, kind_names[kind],
               places);
    end
  endtask

  // Same-address order, the lock index and the op-table window
  task automatic test_ordering();
    int first;
    int pair_second;
    int passed;
    int hot_slice;
    int target;
    int hot [$];
    int hot_first_return;
    int span_before;
    logic [32:0] line;
    logic [32:0] hot_line;
    logic [3:0] opcode;
    real stride_cycles;

    set_l2_all(READY_RANDOM, READY_RANDOM, READY_RANDOM, 2, 12);
    ready_percent = 85;
    return_grant_policy = GRANT_ALWAYS;
    wait_first_credit(200);

    // Same-address pairs and streams among other lines
    for (int group = 0; group < 60; group++) begin
      line = 33'h0_0002_0000 + 33'(random_range(0, 5));
      for (int i = random_range(1, 8); i > 0; i--) begin
        opcode = 4'(random_range(0, 10));
        push_request(line, opcode, random_mask(50), random_operand(opcode, line));
      end
      for (int i = random_range(0, 4); i > 0; i--) begin
        line = 33'h0_0002_1000 + 33'(random_range(0, 255));
        opcode = 4'(random_range(0, 10));
        push_request(line, opcode, random_mask(50), random_operand(opcode, line));
      end
    end
    drain("same-address groups", 15000);
    $display("[%0d] ordering: same-address pairs and streams done", cycle);

    // A same-line pair inside a consecutive stream
    set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 8, 8);
    first = next_op;
    for (int i = 0; i < 200; i++) begin
      line = 33'h0_0003_0000 + 33'((i == 101) ? 100 : i);
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode, 32'hFFFFFFFF, random_operand(opcode, line));
    end
    drain("pair in stream", 6000);
    pair_second = first + 101;
    passed = 0;
    for (int n = pair_second + 1; n < first + 200; n++) begin
      if (op_return_cycle[n % RING] < op_return_cycle[pair_second % RING]) begin
        passed++;
      end
    end
    $display("[%0d] ordering: %0d younger ops returned while the second op of the pair waited", cycle, passed);
    if (passed < 4) begin
      fail($sformatf("only %0d younger ops passed a waiting same-line op", passed));
    end

    // Lines 64 apart (8 KB stride)
    first = next_op;
    for (int i = 0; i < 400; i++) begin
      line = 33'h0_0100_0000 + 33'(64 * i);
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode, 32'hFFFFFFFF, random_operand(opcode, line));
    end
    drain("8 KB stride stream", 10000);
    stride_cycles = window_cycles_per_op(first, 400, 100, 50);
    $display("FIGURE stride_cycles_per_atomic %0.3f", stride_cycles);
    if (stride_cycles > 4.0) begin
      fail($sformatf("8 KB stride stream runs at %0.2f cycles per atomic", stride_cycles));
    end

    // A third same-line op arriving in every cycle around the release that wakes a parked second op
    for (int delay = 0; delay < 32; delay++) begin
      line = 33'h0_0004_0000 + 33'(delay);
      for (int i = 0; i < 2; i++) begin
        opcode = 4'(random_range(0, 10));
        push_request(line, opcode, 32'hFFFFFFFF, random_operand(opcode, line));
      end
      wait_cycles(delay);
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode, 32'hFFFFFFFF, random_operand(opcode, line));
      drain("late same-line arrival", 2000);
    end
    $display("[%0d] ordering: third same-line op swept over 32 arrival cycles", cycle);

    // Leave each slice idle for a lap of the op table, so that its next op reuses the op id of its last one
    set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 16, 16);
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i <= OP_TABLE_ENTRIES; i++) begin

        // Send the op that reuses the id to an idle unit with slow read data, so that no commit backlog hides
        // a ready that still carries the old op's id
        if (i == OP_TABLE_ENTRIES) begin
          drain("op-table lap", 3000);
          latency_min[slice] = 40;
          latency_max[slice] = 40;
        end
        line = 33'h0_0007_0000 + 33'(256 * slice + i);
        target = ((i % OP_TABLE_ENTRIES) == 0) ? slice : (slice + 1 + (i % 3)) % 4;
        opcode = 4'(random_range(0, 10));
        push_request(line, opcode, sector_mask_for_slice(line, target, 8'(random32() | 1)),
                     random_operand(opcode, line));
      end
      drain("op-table lap", 3000);
      latency_min[slice] = 16;
      latency_max[slice] = 16;
    end
    set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 8, 8);
    $display("[%0d] ordering: each slice idle for a lap of the op table between two ops", cycle);

    // Hot line on one slice with an 80-cycle read latency, while younger ops on other slices pass
    hot_slice = random_range(0, 3);
    hot_line = 33'h0_0005_5555;
    latency_min[hot_slice] = 80;
    latency_max[hot_slice] = 80;
    span_before = max_span;
    max_span = 0;
    for (int i = 0; i < 6; i++) begin
      hot.push_back(next_op + send_queue.size());
      opcode = 4'(random_range(0, 10));
      push_request(hot_line, opcode, sector_mask_for_slice(hot_line, hot_slice, 8'hFF),
                   random_operand(opcode, hot_line));
    end
    for (int i = 0; i < 500; i++) begin
      line = 33'h0_0006_0000 + 33'(i);
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode,
                   sector_mask_for_slice(line, (hot_slice + 1 + random_range(0, 2)) % 4, 8'(random32() | 1)),
                   random_operand(opcode, line));
    end
    drain("hot line", 15000);
    hot_first_return = 0;
    for (int n = hot[0] + 1; n < next_op; n++) begin
      if (op_return_cycle[n % RING] < op_return_cycle[hot[0] % RING]) begin
        hot_first_return++;
      end
    end
    $display("[%0d] ordering: hot line done, %0d younger ops passed its first op, op-table window reached %0d",
             cycle, hot_first_return, max_span);
    if (max_span < 120) begin
      fail($sformatf("hot-line phase reached an op-table window of only %0d, the wrap case was not exercised",
                     max_span));
    end
    if (span_before > max_span) begin
      max_span = span_before;
    end
    latency_min[hot_slice] = 8;
    latency_max[hot_slice] = 8;
  endtask

  // Credit rules on both links
  task automatic test_credits();
    int first;
    int slice;
    int accepted;
    int stable;
    int credits_seen;
    int owed;
    logic [31:0] status;
    int response;
    logic [32:0] line;
    logic [3:0] opcode;
    request_t request;

    set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 6, 6);
    wait_first_credit(200);

    // Withhold return credits: single-sector ops with distinct lock indices per slice fill the op table
    first = next_op;
    for (int i = 0; i < 160; i++) begin
      line = 33'h0_0010_0000 + 33'(i);
      slice = (i >= 64 ? 2 : 0) + int'(lock_fold(line) % 2);
      if (i >= 128) begin
        slice = i % 4;
      end
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode, sector_mask_for_slice(line, slice, 8'hFF), random_operand(opcode, line));
    end
    stable = 0;
    credits_seen = request_credits_total;
    while (stable < 400) begin
      @(posedge clk);
      stable++;
      if (request_credits_total != credits_seen) begin
        credits_seen = request_credits_total;
        stable = 0;
      end
    end
    accepted = next_op - first;
    $display("[%0d] credits: %0d ops accepted with return credits withheld, %0d returned", cycle, accepted,
             returns_total);
    if (accepted != 128) begin
      fail($sformatf("with return credits withheld the unit took %0d ops, expected exactly 128 (op table)",
                     accepted));
    end
    reg_read(REG_STATUS, status, response);
    if ((response != RESP_OKAY) || (status[7:0] != 8'd128) || (status[14:8] != 7'(request_credits))
        || (status[19:16] != 4'd0)) begin
      fail($sformatf("STATUS with a full op table: response %0d value %h", response, status));
    end
    return_grant_policy = GRANT_ALWAYS;
    drain("release of withheld return credits", 6000);
    $display("[%0d] credits: all %0d ops returned once", cycle, next_op - first);

    // Hold every L2 read so the request buffer fills, then check that all 64 entries come back
    set_l2_all(READY_LOW, READY_ALWAYS, READY_ALWAYS, 6, 6);
    first = next_op;
    for (int i = 0; i < 96; i++) begin
      line = 33'h0_0016_0000 + 33'(i);
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode, 32'hFFFFFFFF, random_operand(opcode, line));
    end
    stable = 0;
    credits_seen = request_credits_total;
    while (stable < 200) begin
      @(posedge clk);
      stable++;
      if (request_credits_total != credits_seen) begin
        credits_seen = request_credits_total;
        stable = 0;
      end
    end
    accepted = next_op - first;
    if (accepted < REQUEST_ENTRIES) begin
      fail($sformatf("with L2 reads held the unit took only %0d full-mask requests, fewer than its %0d request-buffer entries",
                     accepted, REQUEST_ENTRIES));
    end
    set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 6, 6);
    drain("request buffer fill", 4000);
    check_credits_restored("after the request buffer filled");
    $display("[%0d] credits: request buffer filled with %0d ops under held L2 reads, all entries came back", cycle,
             accepted);

    // 100 illegal and empty requests in a row, then normal traffic
    for (int i = 0; i < 100; i++) begin
      line = 33'h0_0011_0000 + 33'(i);
      case (i % 4)
        0: push_request(line, 4'(random_range(11, 15)), random32(), {32{random32()}});
        1: push_request(line, 4'(random_range(11, 15)), 32'd0, {32{random32()}});
        2: push_request(line, 4'(random_range(0, 10)), 32'd0, {32{random32()}});
        default: push_request(line, OP_CAS, random32() & 32'hAAAAAAAA, {32{random32()}});
      endcase
    end
    for (int i = 0; i < 200; i++) begin
      line = 33'h0_0012_0000 + 33'(random_range(0, 63));
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode, random_mask(50), random_operand(opcode, line));
    end
    drain("illegal and empty requests", 8000);
    $display("[%0d] credits: 100 illegal and empty requests, then 200 normal ops done", cycle);

    // A request sent with no credit is dropped and counted
    set_credit_enable(1'b0);
    wait_cycles(50);
    credits_seen = request_credits_total;
    for (int i = request_credits; i > 0; i--) begin
      line = 33'h0_0013_0000 + 33'(i);
      push_request(line, OP_ADD, 32'hFFFFFFFF, {32{32'd1}});
    end
    request.addr = 33'h0_0013_1000;
    request.opcode = OP_ADD;
    request.mask = 32'hFFFFFFFF;
    request.data = {32{32'd7}};
    request.without_credit = 1'b1;
    send_queue.push_back(request);
    drain("requests with credits disabled", 4000);
    wait_cycles(50);
    if (request_credits_total != credits_seen) begin
      fail($sformatf("%0d request credits granted while CREDIT_ENABLE was 0", request_credits_total - credits_seen));
    end
    expect_read(REG_REQ_CREDIT_ERRORS, 32'd1, 32'hFFFFFFFF, "REQ_CREDIT_ERRORS after one request without credit");
    expect_read(REG_STATUS, 32'd0, 32'h00007F00, "STATUS credits outstanding with credits disabled");
    expect_write(REG_REQ_CREDIT_ERRORS, 32'hFFFFFFFF, "REQ_CREDIT_ERRORS clear");
    expected_request_credit_errors = 16'd0;
    expect_read(REG_REQ_CREDIT_ERRORS, 32'd0, 32'hFFFFFFFF, "REQ_CREDIT_ERRORS after clear");
    set_credit_enable(1'b1);
    for (int i = 0; i < 100; i++) begin
      line = 33'h0_0014_0000 + 33'(i);
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode, random_mask(50), random_operand(opcode, line));
    end
    drain("traffic after credits enabled again", 4000);
    $display("[%0d] credits: request without credit dropped and counted", cycle);

    // Return credits beyond 15 are dropped and counted
    return_grant_policy = GRANT_HOLD;
    wait_cycles(50);
    owed = return_credits_owed;
    forced_return_grants = 15 - owed + 7;
    wait_cycles(40);
    return_credits_owed = 15;
    expected_return_credit_errors = 16'd7;
    expect_read(REG_STATUS, 32'h000F0000, 32'h000F0000, "STATUS return credits after overflow");
    expect_read(REG_RSP_CREDIT_ERRORS, 32'd7, 32'hFFFFFFFF, "RSP_CREDIT_ERRORS after 7 extra credits");
    expect_write(REG_RSP_CREDIT_ERRORS, 32'd0, "RSP_CREDIT_ERRORS clear");
    expected_return_credit_errors = 16'd0;

    // Random return credits with traffic
    return_grant_policy = GRANT_RANDOM;
    return_grant_percent = 30;
    for (int i = 0; i < 200; i++) begin
      line = 33'h0_0015_0000 + 33'(random_range(0, 31));
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode, random_mask(30), random_operand(opcode, line));
    end
    drain("random return credits", 8000);
    return_grant_policy = GRANT_ALWAYS;
    $display("[%0d] credits: return credit overflow counted, random return credits done", cycle);
  endtask

  // Long L2 stalls: returns must wait for their writes
  task automatic test_l2_stall();
    return_grant_policy = GRANT_RANDOM;
    return_grant_percent = 60;
    set_l2_all(READY_SPELLS, READY_SPELLS, READY_SPELLS, 2, 16);
    set_traffic(20, 2, 40, 256);
    traffic_base = 33'h0_0020_0000;
    hot_base = 33'h0_0021_0000;
    wait_first_credit(200);
    traffic_on = 1'b1;
    wait_cycles(3000);
    $display("[%0d] l2_stall: spells on every slice, %0d ops accepted, %0d returned", cycle, next_op, returns_total);

    // Hold one slice's write ready low while the others run freely
    set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 4, 10);
    wr_ready_mode[0] = READY_LOW;
    wait_cycles(400);
    wr_ready_mode[0] = READY_ALWAYS;
    rd_req_ready_mode[2] = READY_LOW;
    wait_cycles(300);
    rd_req_ready_mode[2] = READY_ALWAYS;
    rd_data_mode[3] = READY_LOW;
    wait_cycles(300);
    rd_data_mode[3] = READY_ALWAYS;
    traffic_on = 1'b0;
    return_grant_policy = GRANT_ALWAYS;
    drain("l2 stall traffic", 8000);
    $display("[%0d] l2_stall: single-slice stalls done, %0d ops", cycle, next_op);
  endtask

  // The address phase must start on the hresetn release edge
  task automatic check_first_cycle(input int id, input string what);
    if (u_ahb.result_start[id] != u_ahb.release_cycle) begin
      fail($sformatf("%s started %0d hclk cycles after the hresetn release, not in the first cycle", what,
                     u_ahb.result_start[id] - u_ahb.release_cycle));
    end
  endtask

  // AHB-Lite register access and its two resets
  task automatic test_ahb();
    logic [31:0] data;
    int response;
    int id_write;
    int id_read;
    request_t request;

    set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 4, 4);
    return_grant_policy = GRANT_ALWAYS;
    wait_first_credit(200);
    wait_cycles(100);
    check_registers("after reset");

    // ERROR responses that change nothing
    expect_error(1'b1, REG_ID, 3'd2, 32'h0, "write to ID");
    expect_error(1'b1, REG_STATUS, 3'd2, 32'hFFFFFFFF, "write to STATUS");
    expect_error(1'b1, REG_CONTROL, 3'd0, 32'h0, "byte write to CONTROL");
    expect_error(1'b1, REG_CONTROL, 3'd1, 32'h0, "halfword write to CONTROL");
    expect_error(1'b0, REG_CONTROL, 3'd0, 32'h0, "byte read of CONTROL");
    expect_error(1'b0, REG_ID, 3'd1, 32'h0, "halfword read of ID");
    expect_error(1'b1, REG_CONTROL + 12'd2, 3'd2, 32'h0, "misaligned write to CONTROL");
    expect_error(1'b0, REG_STATUS + 12'd1, 3'd2, 32'h0, "misaligned read of STATUS");
    expect_error(1'b0, 12'h00C, 3'd2, 32'h0, "read of 0x00C");
    expect_error(1'b1, 12'h00C, 3'd2, 32'h0, "write of 0x00C");
    expect_error(1'b0, 12'h01C, 3'd2, 32'h0, "read of 0x01C");
    expect_error(1'b0, 12'h020, 3'd2, 32'h0, "read of 0x020");
    expect_error(1'b0, 12'h404, 3'd2, 32'h0, "read of 0x404");
    expect_error(1'b1, 12'hFFC, 3'd2, 32'h0, "write of 0xFFC");
    expect_error(1'b0, 12'h004, 3'd3, 32'h0, "doubleword read of CONTROL");
    expect_read(REG_CONTROL, 32'd1, 32'h00000001, "CONTROL after ERROR writes");
    $display("[%0d] ahb: ERROR responses checked", cycle);

    // CONTROL stops and restarts credits
    set_credit_enable(1'b0);
    expect_read(REG_CONTROL, 32'd0, 32'h00000001, "CONTROL after writing 0");
    set_credit_enable(1'b1);
    expect_read(REG_CONTROL, 32'd1, 32'h00000001, "CONTROL after writing 1");

    // Make every counter count, read and clear it
    for (int i = 0; i < 5; i++) begin
      push_request(33'h0_0030_0000 + 33'(i), 4'(11 + i), 32'hFFFFFFFF, '0);
    end
    drain("illegal opcodes", 2000);
    expect_read(REG_ILLEGAL_OPCODE_COUNT, 32'd5, 32'hFFFFFFFF, "ILLEGAL_OPCODE_COUNT after 5");
    expect_write(REG_ILLEGAL_OPCODE_COUNT, 32'h00001234, "ILLEGAL_OPCODE_COUNT clear");
    expected_illegal_count = 16'd0;
    expect_read(REG_ILLEGAL_OPCODE_COUNT, 32'd0, 32'hFFFFFFFF, "ILLEGAL_OPCODE_COUNT after clear");

    set_credit_enable(1'b0);
    wait_cycles(50);
    for (int i = request_credits; i > 0; i--) begin
      push_request(33'h0_0031_0000 + 33'(i), OP_OR, 32'h0000FFFF, {32{32'h00010000}});
    end
    request.addr = 33'h0_0031_1000;
    request.opcode = OP_OR;
    request.mask = 32'hFFFFFFFF;
    request.data = '0;
    request.without_credit = 1'b1;
    send_queue.push_back(request);
    send_queue.push_back(request);
    drain("requests without credit", 3000);
    expect_read(REG_REQ_CREDIT_ERRORS, 32'd2, 32'hFFFFFFFF, "REQ_CREDIT_ERRORS after 2");
    expect_write(REG_REQ_CREDIT_ERRORS, 32'd0, "REQ_CREDIT_ERRORS clear");
    expected_request_credit_errors = 16'd0;
    set_credit_enable(1'b1);

    return_grant_policy = GRANT_HOLD;
    wait_cycles(40);
    forced_return_grants = 15 - return_credits_owed + 3;
    wait_cycles(40);
    return_credits_owed = 15;
    expected_return_credit_errors = 16'd3;
    expect_read(REG_RSP_CREDIT_ERRORS, 32'd3, 32'hFFFFFFFF, "RSP_CREDIT_ERRORS after 3");
    return_grant_policy = GRANT_ALWAYS;
    wait_cycles(100);
    check_registers("after counting");
    expect_write(REG_RSP_CREDIT_ERRORS, 32'd0, "RSP_CREDIT_ERRORS clear");
    expected_return_credit_errors = 16'd0;
    $display("[%0d] ahb: every register read, written and cleared", cycle);

    // A write and a read in the first cycle after hresetn
    u_ahb.schedule_reset(0, 1);
    id_write = u_ahb.submit(1'b1, REG_CONTROL, 3'd2, 32'd0, 0);
    id_read = u_ahb.submit(1'b0, REG_CONTROL, 3'd2, 32'd0, 0);
    u_ahb.wait_result(id_write, data, response);
    check_first_cycle(id_write, "write of CONTROL");
    if (response != RESP_OKAY) begin
      fail($sformatf("write in the first cycle after hresetn answered %0d", response));
    end
    u_ahb.wait_result(id_read, data, response);
    if ((response != RESP_OKAY) || (data[0] != 1'b0)) begin
      fail($sformatf("read after a first-cycle write of CONTROL = 0: response %0d data %h", response, data));
    end
    expected_credit_enable = 1'b0;
    u_ahb.schedule_reset(0, 1);
    id_read = u_ahb.submit(1'b0, REG_CONTROL, 3'd2, 32'd0, 0);
    id_write = u_ahb.submit(1'b1, REG_CONTROL, 3'd2, 32'd1, 0);
    u_ahb.wait_result(id_read, data, response);
    check_first_cycle(id_read, "read of CONTROL");
    if ((response != RESP_OKAY) || (data[0] != 1'b0)) begin
      fail($sformatf("read of CONTROL in the first cycle after hresetn: response %0d data %h", response, data));
    end
    u_ahb.wait_result(id_write, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("write after a first-cycle read answered %0d", response));
    end
    expected_credit_enable = 1'b1;
    u_ahb.schedule_reset(0, 1);
    id_read = u_ahb.submit(1'b0, REG_ID, 3'd2, 32'd0, 0);
    u_ahb.wait_result(id_read, data, response);
    check_first_cycle(id_read, "read of ID");
    if ((response != RESP_OKAY) || (data != ID_VALUE)) begin
      fail($sformatf("ID read in the first cycle after hresetn: response %0d data %h", response, data));
    end
    expect_read(REG_CONTROL, 32'd1, 32'h00000001, "CONTROL after first-cycle accesses");
    $display("[%0d] ahb: first-cycle accesses after hresetn done", cycle);

    // During rst_n, clk-domain registers answer ERROR at once and ID still reads
    traffic_on = 1'b1;
    set_traffic(10, 0, 50, 64);
    traffic_base = 33'h0_0032_0000;
    hot_base = 33'h0_0033_0000;
    wait_cycles(200);
    fork
      core_reset(160, 0, 0);
      begin
        wait (core_reset_active);
        wait_cycles(4);
        expect_error(1'b0, REG_ILLEGAL_OPCODE_COUNT, 3'd2, 32'h0, "counter read while rst_n is low");
        expect_error(1'b0, REG_STATUS, 3'd2, 32'h0, "STATUS read while rst_n is low");
        expect_error(1'b1, REG_CONTROL, 3'd2, 32'h0, "CONTROL write while rst_n is low");
        expect_read(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID read while rst_n is low");
      end
    join
    poll_after_reset(REG_CONTROL, 32'd1, "CONTROL after rst_n");
    wait_first_credit(300);
    wait_cycles(300);
    traffic_on = 1'b0;
    drain("traffic after rst_n", 4000);
    $display("[%0d] ahb: accesses during rst_n answered", cycle);
  endtask

  // rst_n alone in mid-traffic, with both release orders of the link ends
  task automatic test_reset_core();
    int xbar_offsets [6] = '{-8, 8, 0, -3, 5, 8};
    int l2_offsets [6] = '{3, -5, 0, 8, -8, 8};
    logic [32:0] line;
    logic [3:0] opcode;
    int first;

    set_l2_all(READY_RANDOM, READY_RANDOM, READY_RANDOM, 2, 14);
    ready_percent = 80;
    return_grant_policy = GRANT_RANDOM;
    return_grant_percent = 70;
    set_traffic(20, 3, 40, 128);
    traffic_base = 33'h0_0040_0000;
    hot_base = 33'h0_0041_0000;
    wait_first_credit(200);

    // Send requests without credit into every reset while the crossbar end is already out of it
    reset_probe = 1'b1;
    for (int round = 0; round < 6; round++) begin
      traffic_on = 1'b1;
      wait_cycles(random_range(150, 350));

      // Leave non-reset values behind to see them cleared
      if (round % 2 == 1) begin
        set_credit_enable(1'b0);
        wait_cycles(random_range(0, 40));
      end
      core_reset(16, xbar_offsets[round], l2_offsets[round]);
      poll_after_reset(REG_CONTROL, 32'd1, "CONTROL after rst_n");
      wait_first_credit(300);
      $display("[%0d] reset_core: round %0d, first credit %0d cycles after release", cycle, round,
               first_credit_cycle - core_release_cycle);
      wait_cycles(random_range(100, 300));
      traffic_on = 1'b0;
      drain("traffic after rst_n", 8000);
      wait_cycles(60);
      check_registers("after rst_n round");
    end
    reset_probe = 1'b0;
    $display("[%0d] reset_core: %0d requests sent into resets", cycle, reset_probes_sent);
    if (reset_probes_sent == 0) begin
      fail("no request reached the unit while it was in reset");
    end

    // Full checked workload after the last reset
    set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 8, 8);
    return_grant_policy = GRANT_ALWAYS;
    first = next_op;
    for (int i = 0; i < 400; i++) begin
      line = 33'h0_0042_0000 + 33'(i);
      opcode = 4'(random_range(0, 10));
      push_request(line, opcode, 32'hFFFFFFFF, random_operand(opcode, line));
    end
    drain("workload after rst_n", 6000);
    $display("[%0d] reset_core: workload after reset at %0.2f cycles per atomic", cycle,
             window_cycles_per_op(first, 400, 50, 50));
  endtask

  // Random start state of the configuration for the crossing tests
  task automatic random_start_state(output logic control, output logic [15:0] illegal);
    int count;
    traffic_on = 1'b0;
    set_credit_enable(1'b1);
    drain("start state", 6000);
    count = random_range(0, 6);
    for (int i = 0; i < count; i++) begin
      push_request(33'h0_0050_0000 + 33'(random_range(0, 255)), 4'(random_range(11, 15)), random32(), '0);
    end
    drain("start state illegal ops", 2000);
    control = chance(50);
    set_credit_enable(control);
    illegal = expected_illegal_count;
  endtask

  // Check that credits follow CREDIT_ENABLE as read back
  task automatic check_credit_behaviour(input logic enabled, input string what);
    int credits_seen;
    int waited;
    traffic_on = 1'b1;
    wait_cycles(8);
    credits_seen = request_credits_total;
    if (enabled) begin
      waited = 0;
      while ((request_credits_total == credits_seen) && (waited < 600)) begin
        @(posedge clk);
        waited++;
      end
      if (request_credits_total == credits_seen) begin
        fail($sformatf("%s: CONTROL reads 1 but no request credit came in 600 cycles", what));
      end
    end else begin
      wait_cycles(80);
      if (request_credits_total != credits_seen) begin
        fail($sformatf("%s: CONTROL reads 0 but %0d request credits came", what, request_credits_total - credits_seen));
      end
    end
  endtask

  // Duration of a clk-domain register read, in hclk cycles
  task automatic measure_crossing(output int hclk_cycles);
    int id;
    logic [31:0] data;
    int response;
    id = u_ahb.submit(1'b0, REG_CONTROL, 3'd2, 32'd0, 0);
    u_ahb.wait_result(id, data, response);
    hclk_cycles = int'(u_ahb.result_end[id] - u_ahb.result_start[id]);
  endtask

  // hresetn alone in each cycle of a crossing, from a random start state
  task automatic test_reset_ahb();
    logic control;
    logic [15:0] illegal;
    logic [31:0] first_data;
    logic [31:0] final_data;
    logic [31:0] data;
    int first_response;
    int final_response;
    int response;
    int duration;
    int sweep;
    int kind;
    int offset;
    int id_disturbed;
    int id_first;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    string transfer_name;
    string outcome;

    set_l2_all(READY_RANDOM, READY_RANDOM, READY_ALWAYS, 2, 10);
    ready_percent = 85;
    return_grant_policy = GRANT_RANDOM;
    return_grant_percent = 70;
    set_traffic(10, 0, 50, 256);
    traffic_base = 33'h0_0060_0000;
    hot_base = 33'h0_0061_0000;
    wait_first_credit(200);
    measure_crossing(duration);
    sweep = duration + 4;
    $display("[%0d] reset_ahb: a clk-domain read takes %0d hclk cycles, sweeping hresetn over %0d cycles", cycle,
             duration, sweep);

    for (int iteration = 0; iteration < 3 * sweep; iteration++) begin
      kind = iteration % 3;
      offset = 1 + iteration / 3;
      random_start_state(control, illegal);
      traffic_on = 1'b1;
      wait_cycles(random_range(0, 20));

      // Disturb one transfer with a one-cycle hresetn, queueing the read-back behind it
      case (kind)
        0: begin
          address = REG_CONTROL;
          old_value = {31'd0, control};
          new_value = {31'd0, !control};
          id_disturbed = u_ahb.submit(1'b1, address, 3'd2, new_value, offset);
        end
        1: begin
          address = REG_ILLEGAL_OPCODE_COUNT;
          old_value = {16'd0, illegal};
          new_value = old_value;
          id_disturbed = u_ahb.submit(1'b0, address, 3'd2, 32'd0, offset);
        end
        default: begin
          address = REG_ILLEGAL_OPCODE_COUNT;
          old_value = {16'd0, illegal};
          new_value = 32'd0;
          id_disturbed = u_ahb.submit(1'b1, address, 3'd2, 32'd0, offset);
        end
      endcase
      id_first = u_ahb.submit(1'b0, address, 3'd2, 32'd0, 0);
      u_ahb.wait_result(id_disturbed, data, response);
      if (response == RESP_ERROR) begin
        fail($sformatf("hresetn sweep %0d: access to %h answered ERROR", offset, address));
      end
      if ((kind == 1) && (response == RESP_OKAY) && (data != old_value)) begin
        fail($sformatf("hresetn sweep %0d: counter read gave %h, expected %h", offset, data, old_value));
      end
      u_ahb.wait_result(id_first, first_data, first_response);
      reg_read(address, final_data, final_response);

      // Read-back shows the old or the new value, never a mix, and matches what the clk domain does
      if (final_response != RESP_OKAY) begin
        fail($sformatf("hresetn sweep %0d: read-back of %h answered %0d", offset, address, final_response));
      end else begin
        if ((final_data != old_value) && (final_data != new_value)) begin
          fail($sformatf("hresetn sweep %0d: %h reads %h, neither old %h nor new %h", offset, address, final_data,
                         old_value, new_value));
        end
        if ((response == RESP_OKAY) && (final_data != new_value)) begin
          fail($sformatf("hresetn sweep %0d: write of %h answered OKAY but %h reads %h", offset, new_value,
                         address, final_data));
        end
        if ((first_response == RESP_OKAY) && (first_data != final_data)) begin
          fail($sformatf("hresetn sweep %0d: two read-backs of %h disagree (%h, %h)", offset, address, first_data,
                         final_data));
        end
        if (kind == 0) begin
          expected_credit_enable = final_data[0];
          check_credit_behaviour(final_data[0], $sformatf("hresetn sweep %0d", offset));
        end else begin
          expected_illegal_count = final_data[15:0];
        end
      end
      if (kind == 0) begin
        transfer_name = "CONTROL write";
      end else if (kind == 1) begin
        transfer_name = "counter read";
      end else begin
        transfer_name = "counter clear";
      end
      if (old_value == new_value) begin
        outcome = "unchanged";
      end else if (final_data == new_value) begin
        outcome = "new";
      end else begin
        outcome = "old";
      end
      $display("[%0d] reset_ahb: %s cut by hresetn %0d cycles after its address phase: %s, reads back the %s value",
               cycle, transfer_name, offset, response_name(response), outcome);
    end
    set_credit_enable(1'b1);
    traffic_on = 1'b1;
    wait_cycles(200);
    traffic_on = 1'b0;
    drain("traffic after hresetn sweeps", 6000);
    $display("[%0d] reset_ahb: %0d hresetn pulses done", cycle, 3 * sweep);
  endtask

  localparam string CONTROL_WRITE_NAME = "CONTROL write";
  localparam string COUNTER_READ_NAME = "counter read";

  // Both resets together, and rst_n in each cycle of a crossing
  task automatic test_reset_both();
    logic control;
    logic [15:0] illegal;
    logic [31:0] data;
    int response;
    int duration;
    int sweep;
    int id;
    int kind;
    logic [31:0] old_value;

    set_l2_all(READY_RANDOM, READY_RANDOM, READY_ALWAYS, 2, 10);
    ready_percent = 85;
    return_grant_policy = GRANT_RANDOM;
    return_grant_percent = 70;
    set_traffic(10, 0, 50, 256);
    traffic_base = 33'h0_0070_0000;
    hot_base = 33'h0_0071_0000;
    wait_first_credit(200);

    // Both resets at once in mid-traffic, with a crossing in flight
    for (int round = 0; round < 3; round++) begin
      random_start_state(control, illegal);
      set_credit_enable(1'b1);
      traffic_on = 1'b1;
      wait_cycles(random_range(50, 200));
      id = u_ahb.submit(1'b1, REG_CONTROL, 3'd2, 32'd0, 0);
      wait_cycles(random_range(0, 6));
      u_ahb.schedule_reset(0, random_range(1, 3));
      core_reset(16, random_range(-8, 8), random_range(-8, 8));
      u_ahb.wait_result(id, data, response);
      poll_after_reset(REG_CONTROL, 32'd1, "CONTROL after both resets");
      wait_first_credit(300);
      wait_cycles(150);
      traffic_on = 1'b0;
      drain("traffic after both resets", 6000);
      check_registers("after both resets");
    end
    $display("[%0d] reset_both: both resets together done", cycle);

    // rst_n in each clk cycle of a crossing transfer
    measure_crossing(duration);
    sweep = (duration * 3) + 8;
    for (int offset = 0; offset < sweep; offset++) begin
      kind = offset % 2;
      random_start_state(control, illegal);
      traffic_on = 1'b1;
      wait_cycles(random_range(10, 40));
      if (kind == 0) begin
        old_value = {31'd0, control};
        id = u_ahb.submit(1'b1, REG_CONTROL, 3'd2, {31'd0, !control}, 0);
      end else begin
        old_value = {16'd0, illegal};
        id = u_ahb.submit(1'b0, REG_ILLEGAL_OPCODE_COUNT, 3'd2, 32'd0, 0);
      end
      while (u_ahb.result_start[id] < 0) begin
        @(posedge clk);
      end
      wait_cycles(offset);
      core_reset(16, random_range(-8, 8), random_range(-8, 8));
      u_ahb.wait_result(id, data, response);
      if (response == RESP_ABORTED) begin
        fail($sformatf("rst_n sweep %0d: transfer aborted with no hresetn", offset));
      end
      if ((kind == 1) && (response == RESP_OKAY) && (data != old_value) && (data != 32'd0)) begin
        fail($sformatf("rst_n sweep %0d: counter read gave %h, expected %h or 0", offset, data, old_value));
      end
      $display("[%0d] reset_both: %s hit by rst_n %0d cycles after its address phase: %s", cycle,
               (kind == 0) ? CONTROL_WRITE_NAME : COUNTER_READ_NAME, offset, response_name(response));
      poll_after_reset(REG_CONTROL, 32'd1, $sformatf("CONTROL after rst_n sweep %0d", offset));
      expect_read(REG_ILLEGAL_OPCODE_COUNT, 32'd0, 32'hFFFFFFFF,
                  $sformatf("ILLEGAL_OPCODE_COUNT after rst_n sweep %0d", offset));
      wait_first_credit(300);
      check_credit_behaviour(1'b1, $sformatf("rst_n sweep %0d", offset));
    end
    traffic_on = 1'b0;
    drain("traffic after rst_n sweeps", 6000);
    $display("[%0d] reset_both: rst_n swept over %0d cycles of a crossing", cycle, sweep);
  endtask

  // Minimum reset lengths
  localparam int CORE_RESET_MIN = 16;
  localparam int AHB_RESET_MIN = 1;

  // Work in flight when rst_n last fell
  int flight_ops;
  int flight_credits;
  int flight_l2_owed;
  int flight_l2_waiting;
  logic flight_ahb_wait;

  function automatic int l2_reads_owed();
    return g_l2[0].u_l2_slice.pending.size() + g_l2[1].u_l2_slice.pending.size()
           + g_l2[2].u_l2_slice.pending.size() + g_l2[3].u_l2_slice.pending.size();
  endfunction

  function automatic int l2_ports_waiting();
    int count;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      count += int'(l2_rd_req_valid[k]) + int'(l2_wr_valid[k]);
    end
    return count;
  endfunction

  function automatic void record_in_flight();
    flight_ops = live_ops();
    flight_credits = request_credits;
    flight_l2_owed = l2_reads_owed();
    flight_l2_waiting = l2_ports_waiting();
    flight_ahb_wait = u_ahb.in_wait_state();
  endfunction

  // Check that a reset met work on the crossbar, L2 and AHB-Lite sides
  function automatic void check_in_flight(input string what);
    string ahb_state;
    ahb_state = "in wait states";
    if (!flight_ahb_wait) begin
      ahb_state = "not in wait states";
    end
    $display("[%0d] %s: the reset met %0d ops outstanding, %0d request credits held, %0d L2 reads owed, %0d L2 requests waiting, AHB-Lite access %s",
             cycle, what, flight_ops, flight_credits, flight_l2_owed, flight_l2_waiting, ahb_state);
    if ((flight_ops == 0) || (flight_l2_owed + flight_l2_waiting == 0) || !flight_ahb_wait) begin
      fail($sformatf("%s: the reset did not meet traffic in flight on every side", what));
    end
  endfunction

  // hclk edges after the last rst_n fall
  real counted_fall_ns = -1.0;
  longint fall_first_hclk_cycle;

  // Note edge 1, the first hclk edge that the AHB monitor counts as seeing rst_n low
  always @(posedge hclk) begin
    if (core_reset_active && ($realtime - core_fall_ns >= u_ahb.EDGE_MARGIN_NS)
        && (counted_fall_ns != core_fall_ns)) begin
      counted_fall_ns = core_fall_ns;
      fall_first_hclk_cycle = hclk_cycle;
    end
  end

  // Return the hclk edge after the last rst_n fall at which an AHB-Lite access ended, or 0 before edge 1
  function automatic int end_edge_after_fall(input int id);
    if ((counted_fall_ns != core_fall_ns) || (u_ahb.result_end[id] < fall_first_hclk_cycle)) begin
      return 0;
    end
    return int'(u_ahb.result_end[id] - fall_first_hclk_cycle) + 1;
  endfunction

  // Random L2 and crossbar behaviour for a start state
  function automatic void random_links(input int illegal_percent, input logic hold_credits);
    for (int k = 0; k < 4; k++) begin
      rd_req_ready_mode[k] = READY_RANDOM;
      wr_ready_mode[k] = READY_RANDOM;
      rd_data_mode[k] = READY_RANDOM;
      latency_min[k] = random_range(2, 8);
      latency_max[k] = latency_min[k] + random_range(0, 16);
    end
    ready_percent = random_range(60, 95);
    return_grant_policy = GRANT_RANDOM;
    return_grant_percent = random_range(40, 90);
    set_traffic(random_range(0, 30), illegal_percent, random_range(20, 80), random_range(16, 512));

    // Let the crossbar hold unused request credits when asked
    send_gap_percent = hold_credits ? random_range(30, 70) : 0;
  endfunction

  // Wait until ops are outstanding and the L2 ends are busy
  task automatic wait_for_traffic();
    int waited;
    waited = 0;
    while (((live_ops() < 4) || (l2_reads_owed() + l2_ports_waiting() == 0)) && (waited < 1000)) begin
      @(posedge clk);
      waited++;
    end
  endtask

  function automatic string first_access_name(input int kind);
    case (kind)
      0: return "ID read";
      1: return "CONTROL read";
      2: return "REQ_CREDIT_ERRORS read";
      3: return "RSP_CREDIT_ERRORS read";
      default: return "RSP_CREDIT_ERRORS clear";
    endcase
  endfunction

  function automatic string access_name(input int kind);
    case (kind)
      0: return "CONTROL write";
      1: return "counter read";
      2: return "counter clear";
      default: return "STATUS read";
    endcase
  endfunction

  // Submit a clk-domain access of the given kind
  function automatic int submit_core_access(input int kind, input logic [31:0] value, input int reset_offset);
    case (kind)
      0: return u_ahb.submit(1'b1, REG_CONTROL, 3'd2, value, reset_offset);
      1: return u_ahb.submit(1'b0, REG_ILLEGAL_OPCODE_COUNT, 3'd2, 32'd0, reset_offset);
      2: return u_ahb.submit(1'b1, REG_ILLEGAL_OPCODE_COUNT, 3'd2, value, reset_offset);
      default: return u_ahb.submit(1'b0, REG_STATUS, 3'd2, 32'd0, reset_offset);
    endcase
  endfunction

  // Start a clk-domain access and return once it is in its wait states
  task automatic start_core_access(input int kind, input logic [31:0] value, output int id);
    int waited;
    id = submit_core_access(kind, value, 0);
    waited = 0;
    while (!((u_ahb.active_id == id) && u_ahb.in_wait_state()) && (waited < 200)) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Put a full-mask op at the head of the crossbar queue, to go on the first credit
  function automatic void queue_first_request(input logic [32:0] line);
    request_t request;
    request.addr = line;
    request.opcode = 4'(random_range(0, 10));
    request.mask = 32'hFFFFFFFF;
    request.data = random_operand(request.opcode, line);
    request.without_credit = 1'b0;
    send_queue.push_front(request);
  endfunction

  // The first request after rst_n goes in the cycle after the first credit pulse
  task automatic check_first_request(input string what);
    wait_first_credit(300);
    @(posedge clk);
    if (!first_request_sent || (first_request_cycle != first_credit_cycle)) begin
      fail($sformatf("%s: the crossbar did not send its first request in the cycle after the first credit", what));
    end
  endtask

  // Read CONTROL with its address phase at hclk edge 9 after the rst_n release, by when the
  // core-in-reset flag must be clear
  task automatic read_at_flag_limit(input string what);
    int id;
    logic [31:0] data;
    int response;
    while (core_reset_active || (u_ahb.core_release_edges < FLAG_CLEAR_EDGES - 1)) begin
      @(negedge hclk);
    end
    id = u_ahb.submit(1'b0, REG_CONTROL, 3'd2, 32'd0, 0);
    u_ahb.wait_result(id, data, response);
    if (u_ahb.watch_release_edge != FLAG_CLEAR_EDGES + 1) begin
      fail($sformatf("%s: the CONTROL read was taken at hclk edge %0d after the rst_n release, not at edge %0d", what,
                     u_ahb.watch_release_edge, FLAG_CLEAR_EDGES + 1));
    end
    if (response != RESP_OKAY) begin
      fail($sformatf("%s: CONTROL read at hclk edge %0d after the rst_n release answered %s", what,
                     FLAG_CLEAR_EDGES + 1, response_name(response)));
    end else if (data != 32'd1) begin
      fail($sformatf("%s: CONTROL reads %h after rst_n, expected its reset value 1", what, data));
    end
  endtask

  // Stop traffic and compare every register with the model once the accepted ops have returned and every return
  // credit is granted. Requests still queued behind CONTROL = 0 go after the check.
  task automatic settle_and_check(input string what);
    int waited;
    traffic_on = 1'b0;
    return_grant_policy = GRANT_ALWAYS;
    if (expected_credit_enable) begin
      drain(what, 8000);
    end else begin
      waited = 0;
      while ((live_ops() > 0) && (waited < 8000)) begin
        @(posedge clk);
        waited++;
      end
    end
    wait_cycles(40);
    check_registers(what);
    if (!expected_credit_enable) begin
      set_credit_enable(1'b1);
      drain(what, 8000);
    end
  endtask

  // Give every counter a value other than its reset value
  task automatic load_counters(input int illegal_ops, input int dropped_requests, input int dropped_credits);
    request_t request;
    traffic_on = 1'b0;
    return_grant_policy = GRANT_ALWAYS;
    drain("counter load", 6000);
    for (int i = 0; i < illegal_ops; i++) begin
      push_request(33'h0_00B0_0000 + 33'(i), 4'(random_range(11, 15)), random32(), '0);
    end
    drain("counter load illegal ops", 2000);

    // Use up every request credit, then send requests without one
    set_credit_enable(1'b0);
    wait_cycles(50);
    for (int i = request_credits; i > 0; i--) begin
      push_request(33'h0_00B1_0000 + 33'(i), OP_ADD, 32'h000000FF, {32{32'd1}});
    end
    request.addr = 33'h0_00B2_0000;
    request.opcode = OP_ADD;
    request.mask = 32'hFFFFFFFF;
    request.data = '0;
    request.without_credit = 1'b1;
    for (int i = 0; i < dropped_requests; i++) begin
      send_queue.push_back(request);
    end
    drain("counter load requests without credit", 3000);
    set_credit_enable(1'b1);

    // Grant return credits beyond the 15 that the unit holds
    return_grant_policy = GRANT_HOLD;
    wait_cycles(50);
    forced_return_grants = 15 - return_credits_owed + dropped_credits;
    wait_cycles(40);
    return_credits_owed = 15;
    expected_return_credit_errors = 16'(dropped_credits);
    return_grant_policy = GRANT_ALWAYS;
    check_registers("counters loaded");
  endtask

  // Submit the first access after hresetn
  function automatic int submit_first_access(input int kind);
    case (kind)
      0: return u_ahb.submit(1'b0, REG_ID, 3'd2, 32'd0, 0);
      1: return u_ahb.submit(1'b0, REG_CONTROL, 3'd2, 32'd0, 0);
      2: return u_ahb.submit(1'b0, REG_REQ_CREDIT_ERRORS, 3'd2, 32'd0, 0);
      3: return u_ahb.submit(1'b0, REG_RSP_CREDIT_ERRORS, 3'd2, 32'd0, 0);
      default: return u_ahb.submit(1'b1, REG_RSP_CREDIT_ERRORS, 3'd2, random32(), 0);
    endcase
  endfunction

  // Return what the first access after hresetn must read
  function automatic logic [31:0] first_access_expected(input int kind);
    case (kind)
      0: return ID_VALUE;
      1: return {31'd0, expected_credit_enable};
      2: return {16'd0, expected_request_credit_errors};
      3: return {16'd0, expected_return_credit_errors};
      default: return 32'd0;
    endcase
  endfunction

  // Expect the value read back after a cut access
  function automatic void follow_read_back(input int kind, input logic [31:0] value);
    if (kind == 0) begin
      expected_credit_enable = value[0];
    end else begin
      expected_illegal_count = value[15:0];
    end
  endfunction

  // Start a reset test on its own address range, once the crossbar holds a credit
  task automatic start_reset_test(input logic [32:0] base);
    exact_reset_edges = 1'b1;
    traffic_base = base;
    hot_base = base + 33'h0_0001_0000;
    wait_first_credit(200);
  endtask

  // Run random traffic, then start a clk-domain access under it
  task automatic start_traffic_round(input int round, input int wait_max, output int kind, output int id);
    random_links(5, round % 2 == 1);
    traffic_on = 1'b1;
    wait_cycles(random_range(80, 300));
    kind = round % 4;
    wait_for_traffic();
    start_core_access(kind, random32() & 32'd1, id);
    wait_cycles(random_range(0, wait_max));
  endtask

  // rst_n alone at its minimum length in mid-traffic, from random start states
  task automatic test_reset_core_traffic();
    string what;
    int kind;
    int id;
    logic [31:0] data;
    int response;

    start_reset_test(33'h0_00A0_0000);
    for (int round = 0; round < 4; round++) begin
      what = $sformatf("reset_core_traffic round %0d", round);

      // Reset under a clk-domain access in its wait states, and read ID and a counter while rst_n is low
      start_traffic_round(round, 5, kind, id);
      fork
        core_reset(CORE_RESET_MIN, random_range(-8, 8), random_range(-8, 8));
        begin
          u_ahb.wait_result(id, data, response);

          // Allow an OKAY only up to the edge at which the bridge must act on the flag
          if (flight_ahb_wait && (response != RESP_ERROR)
              && ((response != RESP_OKAY) || (end_edge_after_fall(id) > u_ahb.FLAG_ACT_EDGE))) begin
            fail($sformatf("%s: %s in its wait states when rst_n fell answered %s at hclk edge %0d after the fall, expected ERROR or an OKAY by edge %0d",
                           what, access_name(kind), response_name(response), end_edge_after_fall(id),
                           u_ahb.FLAG_ACT_EDGE));
          end
          if (core_reset_active) begin
            expect_read(REG_ID, ID_VALUE, 32'hFFFFFFFF, {what, " ID read while rst_n is low"});
          end
          if (core_reset_active) begin
            reg_read(REG_ILLEGAL_OPCODE_COUNT, data, response);
          end
        end
      join
      check_in_flight(what);
      $display("[%0d] %s: %s cut by rst_n answered %s", cycle, what, access_name(kind), response_name(response));

      // First accesses after the release: the flag limit on AHB-Lite and the first credit on the crossbar
      send_gap_percent = 0;
      queue_first_request(33'h0_00A2_0000 + 33'(round));
      read_at_flag_limit(what);
      check_first_request(what);
      $display("[%0d] %s: CONTROL read at hclk edge %0d after the release, first request in the cycle after the first credit",
               cycle, what, FLAG_CLEAR_EDGES + 1);
      wait_cycles(random_range(50, 150));
      settle_and_check({what, " after traffic"});
    end
  endtask

  // hresetn alone in mid-traffic, at its minimum length but for one long round, with the counters loaded
  task automatic test_reset_ahb_traffic();
    string what;
    int kind;
    int first_kind;
    int id;
    int id_first;
    int length;
    int returns_before;
    int credits_before;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] final_data;
    logic [31:0] expected;
    int response;
    int first_response;

    start_reset_test(33'h0_00C0_0000);
    load_counters(random_range(1, 9), random_range(1, 3), random_range(1, 5));
    $display("[%0d] reset_ahb_traffic: counters loaded to %0d, %0d and %0d", cycle, expected_illegal_count,
             expected_request_credit_errors, expected_return_credit_errors);

    for (int round = 0; round < 5; round++) begin
      what = $sformatf("reset_ahb_traffic round %0d", round);
      length = (round == 4) ? 24 : AHB_RESET_MIN;

      // No illegal opcodes, so the counters stay put under traffic
      random_links(0, round % 2 == 1);
      if (length > AHB_RESET_MIN) begin
        set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 4, 12);
        return_grant_policy = GRANT_ALWAYS;
        send_gap_percent = 0;
      end
      traffic_on = 1'b1;
      wait_cycles(random_range(80, 250));

      // Cut a clk-domain access in its wait states, with the first access after the release queued
      kind = round % 4;
      address = (kind == 0) ? REG_CONTROL : ((kind == 3) ? REG_STATUS : REG_ILLEGAL_OPCODE_COUNT);
      old_value = (kind == 0) ? {31'd0, expected_credit_enable} : {16'd0, expected_illegal_count};
      new_value = (kind == 0) ? {31'd0, !expected_credit_enable} : ((kind == 2) ? 32'd0 : old_value);
      wait_for_traffic();
      start_core_access(kind, new_value, id);
      wait_cycles(random_range(0, 4));
      u_ahb.schedule_reset(0, length);
      wait (!hresetn);
      record_in_flight();
      flight_ahb_wait = u_ahb.reset_cut_wait;
      returns_before = returns_total;
      credits_before = request_credits_total;
      first_kind = (2 * round + 1) % 5;
      id_first = submit_first_access(first_kind);
      wait (hresetn);
      check_in_flight(what);

      // Traffic carries on through a long hresetn
      if (length > AHB_RESET_MIN) begin
        $display("[%0d] %s: %0d returns and %0d request credits during %0d hclk cycles of hresetn", cycle, what,
                 returns_total - returns_before, request_credits_total - credits_before, length);
        if (returns_total == returns_before) begin
          fail($sformatf("%s: no return during hresetn with %0d ops outstanding", what, flight_ops));
        end
      end

      // The cut access ends with the reset, and the first access after it is taken normally
      u_ahb.wait_result(id, data, response);
      u_ahb.wait_result(id_first, first_data, first_response);
      check_first_cycle(id_first, $sformatf("%s first access", what));
      expected = first_access_expected(first_kind);
      if (first_response != RESP_OKAY) begin
        fail($sformatf("%s: first access after hresetn answered %s", what, response_name(first_response)));
      end else if ((first_kind >= 2) && (first_kind <= 3) && (first_data != expected)) begin
        fail($sformatf("%s: counter reads %h in the first cycle after hresetn, expected %h", what, first_data,
                       expected));
      end else if ((first_kind <= 1) && (first_data != expected) && !((kind == 0) && (first_kind == 1)
                                                                         && (first_data == new_value))) begin
        fail($sformatf("%s: first read after hresetn gave %h, expected %h", what, first_data, expected));
      end
      if (first_kind == 4) begin
        expected_return_credit_errors = 16'd0;
      end

      // The cut access took effect completely or not at all
      if (kind != 3) begin
        reg_read(address, final_data, response);
        if ((response != RESP_OKAY) || ((final_data != old_value) && (final_data != new_value))) begin
          fail($sformatf("%s: %h reads %h (%s) after a cut %s, expected %h or %h", what, address, final_data,
                         response_name(response), access_name(kind), old_value, new_value));
        end
        if ((kind == 0) && (first_kind == 1) && (first_data != final_data)) begin
          fail($sformatf("%s: CONTROL read %h in the first cycle and %h after", what, first_data, final_data));
        end
        follow_read_back(kind, final_data);
      end
      $display("[%0d] %s: %s cut by %0d hclk cycles of hresetn, %s in the first cycle after it %s", cycle, what,
               access_name(kind), length, first_access_name(first_kind), response_name(first_response));

      // Configuration and counters are untouched
      send_gap_percent = 0;
      settle_and_check({what, " after traffic"});
    end
  endtask

  // Both resets at their minimum lengths in mid-traffic, in random order, from random start states
  task automatic test_reset_both_traffic();
    string what;
    int kind;
    int id;
    int id_first;
    int lead;
    logic ahb_cut;
    logic [31:0] data;
    int response;

    start_reset_test(33'h0_00E0_0000);
    for (int round = 0; round < 4; round++) begin
      what = $sformatf("reset_both_traffic round %0d", round);
      start_traffic_round(round, 4, kind, id);

      // hresetn leads rst_n by up to 2 hclk cycles or follows it by up to 6, so either can be released first
      lead = (round % 2 == 0) ? random_range(-2, 0) : random_range(1, 6);
      ahb_cut = 1'b0;
      id_first = -1;
      fork
        begin
          if (lead <= 0) begin
            u_ahb.schedule_reset(0, AHB_RESET_MIN);
            wait (!hresetn);
            ahb_cut = u_ahb.reset_cut_wait;
            id_first = u_ahb.submit(1'b0, REG_CONTROL, 3'd2, 32'd0, 0);
            repeat (-lead) @(posedge hclk);
          end
          core_reset(CORE_RESET_MIN, random_range(-8, 8), random_range(-8, 8));
        end
        begin
          if (lead > 0) begin
            wait (core_reset_active);
            repeat (lead) @(posedge hclk);
            u_ahb.schedule_reset(0, AHB_RESET_MIN);
            wait (!hresetn);
            id_first = u_ahb.submit(1'b0, REG_CONTROL, 3'd2, 32'd0, 0);
          end
        end
      join
      send_gap_percent = 0;
      queue_first_request(33'h0_00E2_0000 + 33'(round));
      if (lead <= 0) begin
        flight_ahb_wait = ahb_cut;
      end
      check_in_flight(what);

      // Check the cut access and the first access after hresetn, which the monitor judges by the flag
      u_ahb.wait_result(id, data, response);
      if ((response == RESP_OKAY) && (end_edge_after_fall(id) > u_ahb.FLAG_ACT_EDGE)) begin
        fail($sformatf("%s: %s in its wait states answered OKAY through both resets at hclk edge %0d after the rst_n fall, later than edge %0d",
                       what, access_name(kind), end_edge_after_fall(id), u_ahb.FLAG_ACT_EDGE));
      end
      u_ahb.wait_result(id_first, data, response);
      check_first_cycle(id_first, $sformatf("%s first access", what));
      if ((response == RESP_OKAY) && (data != 32'd1)) begin
        fail($sformatf("%s: CONTROL reads %h after both resets, expected 1", what, data));
      end
      $display("[%0d] %s: hresetn %0d hclk cycles after rst_n, %s cut, first access after hresetn %s", cycle, what,
               lead, access_name(kind), response_name(response));

      // Every register holds its reset value, and the crossbar starts on the first credit
      poll_after_reset(REG_CONTROL, 32'd1, {what, " CONTROL"});
      check_first_request(what);
      wait_cycles(random_range(50, 150));
      settle_and_check({what, " after traffic"});
    end
  endtask

  // Longest clk-domain read alone and right behind another one, in hclk cycles. The ports do not show when a
  // handshake returns to zero, so the sweeps run over both reads, which covers one whole four-phase handshake
  task automatic measure_handshake(output int alone, output int behind);
    int first_id;
    int second_id;
    logic [31:0] data;
    int response;
    alone = 0;
    behind = 0;
    for (int i = 0; i < 4; i++) begin
      first_id = u_ahb.submit(1'b0, REG_CONTROL, 3'd2, 32'd0, 0);
      second_id = u_ahb.submit(1'b0, REG_CONTROL, 3'd2, 32'd0, 0);
      u_ahb.wait_result(second_id, data, response);
      if (u_ahb.result_end[first_id] - u_ahb.result_start[first_id] > alone) begin
        alone = int'(u_ahb.result_end[first_id] - u_ahb.result_start[first_id]);
      end
      if (u_ahb.result_end[second_id] - u_ahb.result_start[second_id] > behind) begin
        behind = int'(u_ahb.result_end[second_id] - u_ahb.result_start[second_id]);
      end
      wait_cycles(random_range(3, 17));
    end
  endtask

  // Fail a sweep whose window did not reach both sides of the handshake
  function automatic void check_sweep_span(input string what, input int cut_count, input int completed_count);
    if ((cut_count == 0) || (completed_count == 0)) begin
      fail($sformatf("%s: the sweep saw %0d cut and %0d completed accesses, so it did not span the handshake", what,
                     cut_count, completed_count));
    end
  endfunction

  // Set moderate random stalls for a sweep and measure the handshake to sweep over
  task automatic start_sweep(input logic [32:0] base, output int alone, output int behind);
    set_l2_all(READY_RANDOM, READY_RANDOM, READY_ALWAYS, 2, 10);
    ready_percent = 85;
    return_grant_policy = GRANT_RANDOM;
    return_grant_percent = 70;
    set_traffic(10, 0, 50, 256);
    start_reset_test(base);
    measure_handshake(alone, behind);
  endtask

  // Build a random start state and run traffic on it for a random time
  task automatic start_sweep_step(input int wait_min, input int wait_max, output logic control,
                                  output logic [15:0] illegal);
    random_start_state(control, illegal);
    traffic_on = 1'b1;
    wait_cycles(random_range(wait_min, wait_max));
  endtask

  // Count a swept access as cut or completed, and return 0 for any other response
  function automatic logic count_sweep_response(input int response, input int cut_response, inout int cut,
                                                inout int completed);
    if (response == cut_response) begin
      cut++;
      return 1'b1;
    end
    if (response == RESP_OKAY) begin
      completed++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Check registers, first request and credits after rst_n
  task automatic check_core_reset_state(input string what);
    poll_after_reset(REG_CONTROL, 32'd1, {what, " CONTROL"});
    expect_read(REG_ILLEGAL_OPCODE_COUNT, 32'd0, 32'hFFFFFFFF, {what, " ILLEGAL_OPCODE_COUNT"});
    check_first_request(what);
    check_credit_behaviour(1'b1, what);
  endtask

  // rst_n alone at its minimum length in each clk cycle of one register handshake, from random start states
  task automatic test_reset_core_sweep();
    int alone;
    int behind;
    int window;
    int id;
    int cut [2];
    int completed [2];
    logic control;
    logic [15:0] illegal;
    logic [31:0] data;
    int response;
    string what;

    start_sweep(33'h0_00D0_0000, alone, behind);
    window = 3 * (alone + behind + 2);
    $display("[%0d] reset_core_sweep: a clk-domain read takes %0d hclk cycles alone and %0d behind another, sweeping rst_n over %0d clk cycles",
             cycle, alone, behind, window);

    for (int kind = 0; kind < 2; kind++) begin
      cut[kind] = 0;
      completed[kind] = 0;
      for (int offset = 0; offset < window; offset++) begin
        what = $sformatf("reset_core_sweep %s offset %0d", access_name(kind), offset);
        start_sweep_step(5, 30, control, illegal);

        // CONTROL is written to 0, which the reset must undo whatever the write reached
        id = submit_core_access(kind, 32'd0, 0);
        while (u_ahb.result_start[id] < 0) begin
          @(posedge clk);
        end
        wait_cycles(offset);
        core_reset(CORE_RESET_MIN, random_range(-8, 8), random_range(-8, 8));
        queue_first_request(33'h0_00D2_0000 + 33'(offset));
        u_ahb.wait_result(id, data, response);
        if (!count_sweep_response(response, RESP_ERROR, cut[kind], completed[kind])) begin
          fail($sformatf("%s: access %s with no hresetn", what, response_name(response)));
        end
        if ((kind == 1) && (response == RESP_OKAY) && (data != {16'd0, illegal})) begin
          fail($sformatf("%s: counter read answered OKAY with %h, expected the value before the reset, %h", what, data,
                         illegal));
        end
        $display("[%0d] %s: %s", cycle, what, response_name(response));
        check_core_reset_state(what);
      end
      check_sweep_span($sformatf("reset_core_sweep %s", access_name(kind)), cut[kind], completed[kind]);
    end
    traffic_on = 1'b0;
    drain("traffic after rst_n sweep", 6000);
  endtask

  // hresetn alone at its minimum length in each hclk cycle of one register handshake, from random start states
  task automatic test_reset_ahb_sweep();
    int alone;
    int behind;
    int window;
    int id;
    int id_first;
    int cut [3];
    int completed [3];
    logic control;
    logic [15:0] illegal;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] final_data;
    int response;
    int first_response;
    int final_response;
    string what;

    start_sweep(33'h0_00F0_0000, alone, behind);
    window = alone + behind + 2;
    $display("[%0d] reset_ahb_sweep: a clk-domain read takes %0d hclk cycles alone and %0d behind another, sweeping hresetn over %0d hclk cycles",
             cycle, alone, behind, window);

    for (int kind = 0; kind < 3; kind++) begin
      cut[kind] = 0;
      completed[kind] = 0;
      for (int offset = 1; offset <= window; offset++) begin
        what = $sformatf("reset_ahb_sweep %s offset %0d", access_name(kind), offset);
        start_sweep_step(0, 20, control, illegal);
        address = (kind == 0) ? REG_CONTROL : REG_ILLEGAL_OPCODE_COUNT;
        old_value = (kind == 0) ? {31'd0, control} : {16'd0, illegal};
        new_value = (kind == 0) ? {31'd0, !control} : ((kind == 2) ? 32'd0 : old_value);
        id = u_ahb.submit(kind != 1, address, 3'd2, new_value, offset);

        // Queue a read of the same register for the first cycle after the release
        wait (!hresetn);
        id_first = u_ahb.submit(1'b0, address, 3'd2, 32'd0, 0);
        u_ahb.wait_result(id, data, response);
        if (!count_sweep_response(response, RESP_ABORTED, cut[kind], completed[kind])) begin
          fail($sformatf("%s: access answered ERROR with rst_n high", what));
        end
        if ((kind == 1) && (response == RESP_OKAY) && (data != old_value)) begin
          fail($sformatf("%s: counter read gave %h, expected %h", what, data, old_value));
        end
        u_ahb.wait_result(id_first, first_data, first_response);
        check_first_cycle(id_first, {what, " read-back"});
        reg_read(address, final_data, final_response);

        // Old or new value, never a mix, the same in both read-backs, and new after an OKAY write
        if ((first_response != RESP_OKAY) || (final_response != RESP_OKAY)) begin
          fail($sformatf("%s: read-backs answered %s and %s", what, response_name(first_response),
                         response_name(final_response)));
        end else begin
          if ((final_data != old_value) && (final_data != new_value)) begin
            fail($sformatf("%s: %h reads %h, neither old %h nor new %h", what, address, final_data, old_value,
                           new_value));
          end
          if (first_data != final_data) begin
            fail($sformatf("%s: read-backs of %h disagree (%h, then %h)", what, address, first_data, final_data));
          end
          if ((kind != 1) && (response == RESP_OKAY) && (final_data != new_value)) begin
            fail($sformatf("%s: write of %h answered OKAY but %h reads %h", what, new_value, address, final_data));
          end
        end
        follow_read_back(kind, final_data);
        $display("[%0d] %s: %s, reads back %h", cycle, what, response_name(response), final_data);

        // The register not addressed is untouched
        if (kind == 0) begin
          expect_read(REG_ILLEGAL_OPCODE_COUNT, {16'd0, illegal}, 32'hFFFFFFFF, {what, " ILLEGAL_OPCODE_COUNT"});
        end else begin
          expect_read(REG_CONTROL, {31'd0, control}, 32'hFFFFFFFF, {what, " CONTROL"});
        end
        check_credit_behaviour(expected_credit_enable, what);
      end
      check_sweep_span($sformatf("reset_ahb_sweep %s", access_name(kind)), cut[kind], completed[kind]);
    end
    set_credit_enable(1'b1);
    traffic_on = 1'b0;
    drain("traffic after hresetn sweep", 6000);
  endtask

  // Both resets at their minimum lengths in each hclk cycle of one register handshake, from random start states
  task automatic test_reset_both_sweep();
    int alone;
    int behind;
    int window;
    int id;
    int id_first;
    int cut [2];
    int completed [2];
    logic control;
    logic [15:0] illegal;
    logic [31:0] data;
    int response;
    int first_response;
    string what;

    start_sweep(33'h0_00F8_0000, alone, behind);
    window = alone + behind + 2;
    $display("[%0d] reset_both_sweep: a clk-domain read takes %0d hclk cycles alone and %0d behind another, sweeping both resets over %0d hclk cycles",
             cycle, alone, behind, window);

    for (int kind = 0; kind < 2; kind++) begin
      cut[kind] = 0;
      completed[kind] = 0;
      for (int offset = 1; offset <= window; offset++) begin
        what = $sformatf("reset_both_sweep %s offset %0d", access_name(kind), offset);
        start_sweep_step(0, 20, control, illegal);
        id = submit_core_access(kind, 32'd0, offset);

        // Drop rst_n in the clk cycle after hresetn, so that the read queued behind meets the core-in-reset flag
        wait (!hresetn);
        id_first = u_ahb.submit(1'b0, REG_CONTROL, 3'd2, 32'd0, 0);
        core_reset(CORE_RESET_MIN, random_range(-8, 8), random_range(-8, 8));
        queue_first_request(33'h0_00FA_0000 + 33'(offset));
        u_ahb.wait_result(id, data, response);
        if (!count_sweep_response(response, RESP_ABORTED, cut[kind], completed[kind])) begin
          fail($sformatf("%s: access answered ERROR before either reset", what));
        end
        if ((kind == 1) && (response == RESP_OKAY) && (data != {16'd0, illegal})) begin
          fail($sformatf("%s: counter read gave %h, expected %h", what, data, illegal));
        end
        u_ahb.wait_result(id_first, data, first_response);
        check_first_cycle(id_first, {what, " first access"});
        if (first_response != RESP_ERROR) begin
          fail($sformatf("%s: CONTROL read in the first cycle after hresetn, with rst_n low, answered %s", what,
                         response_name(first_response)));
        end
        $display("[%0d] %s: %s, first access after hresetn %s", cycle, what, response_name(response),
                 response_name(first_response));

        // After both, every register holds its reset value
        check_core_reset_state(what);
      end
      check_sweep_span($sformatf("reset_both_sweep %s", access_name(kind)), cut[kind], completed[kind]);
    end
    traffic_on = 1'b0;
    drain("traffic after both-reset sweep", 6000);
  endtask

  // Random mixed traffic with random stalls on every link
  task automatic test_random();
    int phase_cycles;
    logic [31:0] data;
    int response;

    set_l2_all(READY_RANDOM, READY_RANDOM, READY_RANDOM, 1, 30);
    ready_percent = 70;
    return_grant_policy = GRANT_RANDOM;
    return_grant_percent = 50;
    send_gap_percent = 20;
    idle_noise = 1'b1;
    set_traffic(30, 5, 30, 4096);
    traffic_base = 33'h0_0080_0000 + 33'(random32() & 32'h000FF000);
    hot_base = 33'h0_0090_0000 + 33'(random32() & 32'h0000FF00);
    wait_first_credit(200);
    traffic_on = 1'b1;

    for (int phase = 0; phase < 12; phase++) begin
      phase_cycles = random_range(300, 700);
      case (random_range(0, 5))
        0: begin
          for (int k = 0; k < 4; k++) begin
            latency_min[k] = random_range(1, 10);
            latency_max[k] = latency_min[k] + random_range(0, 40);
          end
        end
        1: begin
          rd_req_ready_mode[random_range(0, 3)] = READY_SPELLS;
          wr_ready_mode[random_range(0, 3)] = READY_SPELLS;
        end
        2: begin
          return_grant_policy = GRANT_HOLD;
          wait_cycles(random_range(50, 250));
          return_grant_policy = GRANT_RANDOM;
        end
        3: begin
          set_credit_enable(1'b0);
          wait_cycles(random_range(20, 150));
          set_credit_enable(1'b1);
        end
        4: begin
          reg_read(REG_STATUS, data, response);
          send_gap_percent = random_range(0, 60);
        end
        default: begin
          set_l2_all(READY_RANDOM, READY_RANDOM, READY_RANDOM, 1, 30);
          ready_percent = random_range(40, 95);
          return_grant_percent = random_range(20, 90);
        end
      endcase
      wait_cycles(phase_cycles);
      $display("[%0d] random: phase %0d, %0d ops accepted, %0d returned", cycle, phase, next_op, returns_total);
    end
    traffic_on = 1'b0;
    set_l2_all(READY_RANDOM, READY_RANDOM, READY_RANDOM, 1, 12);
    return_grant_policy = GRANT_ALWAYS;
    drain("random traffic", 10000);
  endtask

  // Run one test
  initial begin : main
    // Keep the design's assertions off until the power-on reset has reached every register, because
    // registers start at random values and the reset takes four clk edges to arrive
    $assertoff(0, dut);
    rst_n = 1'b0;
    xbar_link_rst_n = 1'b0;
    l2_link_rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_cycle = 0;
    core_fall_ns = 0.0;
    core_rise_ns = 0.0;
    exact_reset_edges = 1'b0;
    traffic_on = 1'b0;
    idle_noise = 1'b0;
    reset_probe = 1'b0;
    send_hold = 1'b0;
    send_gap_percent = 0;
    set_traffic(0, 0, 100, 256);
    traffic_base = 33'h0_0100_0000;
    hot_base = 33'h0_0110_0000;
    #0;
    seed_random(32'(seed) * 32'd7919 + 32'(test_name.len()) * 32'd104729 + 32'(test_name.getc(0)));
    reset_scoreboard();
    set_l2_all(READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, 8, 8);
    return_grant_policy = (test_name == "credits") ? GRANT_HOLD : GRANT_ALWAYS;
    $display("[0] test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, period_ns, hclk_period_ns);
    check_interface_functions();
    check_model_cases();

    // Power-on reset of both domains
    repeat (8) @(posedge clk);
    $asserton(0, dut);
    repeat (12) @(posedge clk);
    #(period_ns * 0.37 * 1ns);
    rst_n = 1'b1;
    xbar_link_rst_n = 1'b1;
    l2_link_rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_cycle = cycle;
    core_rise_ns = $realtime;

    case (test_name)
      "workload":   test_workload();
      "opcodes": begin
        test_opcodes();
        test_fadd_cancel();
      end
      "fadd_cancel": test_fadd_cancel();
      "ordering":   test_ordering();
      "credits":    test_credits();
      "l2_stall":   test_l2_stall();
      "ahb":        test_ahb();
      "reset_core": test_reset_core();
      "reset_ahb":  test_reset_ahb();
      "reset_both": test_reset_both();
      "reset_core_traffic": test_reset_core_traffic();
      "reset_ahb_traffic":  test_reset_ahb_traffic();
      "reset_both_traffic": test_reset_both_traffic();
      "reset_core_sweep":   test_reset_core_sweep();
      "reset_ahb_sweep":    test_reset_ahb_sweep();
      "reset_both_sweep":   test_reset_both_sweep();
      "reset_limits": begin
        test_reset_core_traffic();
        test_reset_ahb_traffic();
        test_reset_both_traffic();
        test_reset_core_sweep();
        test_reset_ahb_sweep();
        test_reset_both_sweep();
      end
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // Final checks: nothing left, every credit back, registers, memory image
    traffic_on = 1'b0;
    drain("final drain", 10000);
    wait_cycles(100);
    if (expected_credit_enable) begin
      check_credits_restored("end of test");
    end
    check_registers("end of test");
    compare_memories();
    $display("[%0d] %s: %0d ops accepted, %0d returned, %0d lost to resets, max op-table window %0d, max credits %0d",
             cycle, test_name, next_op, returns_total, next_op - returns_total, max_span, max_request_credits);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  end

endmodule
