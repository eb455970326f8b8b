// Bridge split-sampling test

`timescale 1ns / 1ps

module bridge_reset_tb;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [2:0]  CONTROL_INDEX = 3'd1;
  localparam logic [31:0] READ_VALUE = 32'h5A3C_C3A5;
  localparam int ACK_DELAY = 2;
  localparam int RESPONSE_LIMIT = 16;
  localparam int FLAG_HOLD_EDGES = 4;
  localparam int FLAG_SETTLE_EDGES = 3;
  localparam int NO_SPLIT = -100;
  localparam int REPORT_PER_EDGE = 2;
  localparam int DATA_PATTERNS = 4;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_NONE = 2;

  // State bits, hreadyout, hresp, request, access_write, request_write, both acknowledge stages, both flag stages
`ifdef BRIDGE_WITHOUT_FLAG_SYNC
  localparam int CONTROL_BITS = 10;
`else
  localparam int CONTROL_BITS = 12;
`endif

  logic        hclk;
  logic        hresetn;
  logic        flag_a;
  logic        flag_b;
  logic        flag_dut;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        request;
  logic [2:0]  request_index;
  logic        request_write;
  logic        request_data;
  logic        acknowledge;
  logic [31:0] response_data;

  int   acknowledge_count;
  logic acknowledged;
  logic expect_write;
  logic trial_failed;
  string trial_reason;
  string phase_name [-1:RESPONSE_LIMIT + 1];
  int trials;
  int failures;
  int edge_failures;
  int edge_okay;
  int edge_error;

  initial begin
    hclk = 1'b0;
    forever #5 hclk = !hclk;
  end

  // Two copies that take the rising flag on either side of the split edge
  asu_top_ahb copy_a (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .core_in_reset(flag_a),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'd2),
    .hready       (hreadyout),
    .hwdata       (hwdata),
    .hreadyout    (),
    .hresp        (),
    .hrdata       (),
    .request      (),
    .request_index(),
    .request_write(),
    .request_data (),
    .acknowledge  (acknowledge),
    .response_data(response_data)
  );

  asu_top_ahb copy_b (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .core_in_reset(flag_b),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'd2),
    .hready       (hreadyout),
    .hwdata       (hwdata),
    .hreadyout    (),
    .hresp        (),
    .hrdata       (),
    .request      (),
    .request_index(),
    .request_write(),
    .request_data (),
    .acknowledge  (acknowledge),
    .response_data(response_data)
  );

  asu_top_ahb dut (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .core_in_reset(flag_dut),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'd2),
    .hready       (hreadyout),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .request      (request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data (request_data),
    .acknowledge  (acknowledge),
    .response_data(response_data)
  );

  function automatic string kind_name(input logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic void note_failure(input string reason);
    if (!trial_failed) begin
      trial_reason = reason;
    end
    trial_failed = 1'b1;
  endfunction

  // Clk side: acknowledge a few cycles after request, follow it low, and hold off while in reset
  initial begin
    acknowledge = 1'b0;
    acknowledge_count = 0;
    response_data = READ_VALUE;
  end

  always @(posedge hclk) begin
    if (flag_dut) begin
      acknowledge <= 1'b0;
      acknowledge_count = 0;
    end else if (request && !acknowledge) begin
      if (acknowledge_count < ACK_DELAY) begin
        acknowledge_count++;
      end else begin
        if ((request_index != CONTROL_INDEX) || (request_write !== expect_write)
            || (expect_write && (request_data !== 1'b1))) begin
          note_failure($sformatf("clk side took index %0d write %b data %b", request_index, request_write,
                                 request_data));
        end
        acknowledge <= 1'b1;
        acknowledge_count = 0;
        acknowledged = 1'b1;
      end
    end else if (!request) begin
      acknowledge <= 1'b0;
      acknowledge_count = 0;
    end
  end

  task automatic step();
    @(posedge hclk);
    #1;
  endtask

  function automatic logic [31:0] choose(input logic [31:0] from_a, input logic [31:0] from_b,
                                         input logic [31:0] mask);
    return (from_a & ~mask) | (from_b & mask);
  endfunction

  // Load the device under test from copy A or copy B, bit by bit
  task automatic mix_registers(input logic [CONTROL_BITS-1:0] control_mask, input logic [31:0] data_mask);
    logic [2:0] state_a;
    logic [2:0] state_b;
    logic [2:0] state_mixed;

    // Split the control bits
    state_a = copy_a.state[2:0];
    state_b = copy_b.state[2:0];
    state_mixed = (state_a & ~control_mask[2:0]) | (state_b & control_mask[2:0]);

    // Write the state bit by bit, since Icarus asks for an enum cast on a whole-vector write from a task
    {dut.state[2], dut.state[1], dut.state[0]} = state_mixed;
    dut.hreadyout = control_mask[3] ? copy_b.hreadyout : copy_a.hreadyout;
    dut.hresp = control_mask[4] ? copy_b.hresp : copy_a.hresp;
    dut.request = control_mask[5] ? copy_b.request : copy_a.request;
    dut.access_write = control_mask[6] ? copy_b.access_write : copy_a.access_write;
    dut.request_write = control_mask[7] ? copy_b.request_write : copy_a.request_write;
    dut.u_acknowledge_sync.first_stage = control_mask[8] ? copy_b.u_acknowledge_sync.first_stage
                                                         : copy_a.u_acknowledge_sync.first_stage;
    dut.u_acknowledge_sync.data_out = control_mask[9] ? copy_b.u_acknowledge_sync.data_out
                                                      : copy_a.u_acknowledge_sync.data_out;
`ifndef BRIDGE_WITHOUT_FLAG_SYNC
    dut.u_core_in_reset_sync.first_stage = control_mask[10] ? copy_b.u_core_in_reset_sync.first_stage
                                                            : copy_a.u_core_in_reset_sync.first_stage;
    dut.u_core_in_reset_sync.data_out = control_mask[11] ? copy_b.u_core_in_reset_sync.data_out
                                                         : copy_a.u_core_in_reset_sync.data_out;
`endif

    // Split the data bits
    dut.hrdata = choose(copy_a.hrdata, copy_b.hrdata, data_mask);
    dut.access_index = 3'(choose(32'(copy_a.access_index), 32'(copy_b.access_index), data_mask));
    dut.request_index = 3'(choose(32'(copy_a.request_index), 32'(copy_b.request_index), data_mask));
    dut.request_data = data_mask[0] ? copy_b.request_data : copy_a.request_data;
  endtask

  // Reset all three bridges, and align the registers that no reset reaches
  task automatic reset_bridges();

    // Hold hresetn and the flag
    hresetn = 1'b0;
    flag_a = 1'b1;
    flag_b = 1'b1;
    flag_dut = 1'b1;
    hsel = 1'b0;
    haddr = 12'h000;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h0;
    repeat (3) step();

    // Release hresetn, then clear the flag once the request has dropped
    hresetn = 1'b1;
    step();
    flag_a = 1'b0;
    flag_b = 1'b0;
    flag_dut = 1'b0;
    repeat (FLAG_SETTLE_EDGES) step();

    // Copy the held request of copy A
    copy_b.request_index = copy_a.request_index;
    copy_b.request_write = copy_a.request_write;
    copy_b.request_data = copy_a.request_data;
    dut.request_index = copy_a.request_index;
    dut.request_write = copy_a.request_write;
    dut.request_data = copy_a.request_data;
  endtask

  // Step one edge outside a data phase, where the bridge must be ready with OKAY
  task automatic idle_step(input string what);
    if (!hreadyout || hresp) begin
      note_failure($sformatf("%s: hreadyout %b hresp %b outside a data phase", what, hreadyout, hresp));
    end
    step();
  endtask

  // Run one access to CONTROL with edge 0 as its address phase, splitting the flag at split_edge
  task automatic run_access(input logic write, input int split_edge, input logic [CONTROL_BITS-1:0] control_mask,
                            input logic [31:0] data_mask, input string what, output int response,
                            output int end_edge);
    logic taken;
    logic error_first;
    logic sampled_ready;
    logic sampled_resp;
    logic [31:0] sampled_data;

    response = RESPONSE_NONE;
    end_edge = RESPONSE_LIMIT + 1;
    taken = 1'b0;
    error_first = 1'b0;
    expect_write = write;
    acknowledged = 1'b0;

    for (int edge_index = -1; edge_index <= RESPONSE_LIMIT; edge_index++) begin

      // Drive the address phase from edge 0 until the bridge takes it
      if (edge_index == 0) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = CONTROL_ADDRESS;
        hwrite = write;
      end

      // Raise the flag, late for copy A and early for copy B
      if (edge_index == split_edge) begin
        flag_a = 1'b0;
        flag_b = 1'b1;
        flag_dut = 1'b1;
      end

      // Sample the bus at the edge, then mix the bridge registers right after it
      sampled_ready = hreadyout;
      sampled_resp = hresp;
      sampled_data = hrdata;
      step();
      if (edge_index == split_edge) begin
        mix_registers(control_mask, data_mask);
        flag_a = 1'b1;
      end

      // Judge the sampled response
      if (!taken) begin
        if ((edge_index >= 0) && sampled_ready) begin
          taken = 1'b1;
          hsel = 1'b0;
          htrans = 2'b00;
          hwdata = write ? 32'h0000_0001 : 32'h0;
        end else if ((edge_index < 0) && (!sampled_ready || sampled_resp)) begin
          note_failure($sformatf("%s: hreadyout %b hresp %b before the address phase", what, sampled_ready,
                                 sampled_resp));
        end
      end else if (!sampled_ready && !sampled_resp) begin
        if (error_first) begin
          note_failure($sformatf("%s: ERROR first cycle not followed by the second", what));
        end
      end else if (!sampled_ready) begin
        if (error_first) begin
          note_failure($sformatf("%s: ERROR first cycle repeated", what));
        end
        error_first = 1'b1;
      end else if (!sampled_resp) begin
        if (error_first) begin
          note_failure($sformatf("%s: ERROR first cycle followed by OKAY", what));
        end else if (!acknowledged) begin
          note_failure($sformatf("%s: OKAY at edge %0d without an acknowledge from the clk side", what,
                                 edge_index));
        end else if (!write && (sampled_data !== READ_VALUE)) begin
          note_failure($sformatf("%s: read data %h, expected %h", what, sampled_data, READ_VALUE));
        end
        response = RESPONSE_OKAY;
        end_edge = edge_index;
        return;
      end else begin
        if (!error_first) begin
          note_failure($sformatf("%s: ERROR without its first cycle", what));
        end
        response = RESPONSE_ERROR;
        end_edge = edge_index;
        return;
      end
    end
    note_failure($sformatf("%s: no response within %0d hclk cycles of the address phase", what, RESPONSE_LIMIT));
  endtask

  // Split the flag under one access, then check that the next access runs normally
  task automatic run_trial(input logic write, input int split_edge, input logic [CONTROL_BITS-1:0] control_mask,
                           input int data_pattern);
    logic [31:0] data_mask;
    int response;
    int end_edge;

    case (data_pattern)
      0: data_mask = 32'h0000_0000;
      1: data_mask = 32'hFFFF_FFFF;
      2: data_mask = 32'h5555_5555;
      default: data_mask = 32'hAAAA_AAAA;
    endcase

    trial_failed = 1'b0;
    trial_reason = "";
    reset_bridges();
    run_access(write, split_edge, control_mask, data_mask, kind_name(write), response, end_edge);
    if (response == RESPONSE_OKAY) begin
      edge_okay++;
    end else if (response == RESPONSE_ERROR) begin
      edge_error++;
    end

    // Hold the flag a few edges after the access, then clear it
    repeat (FLAG_HOLD_EDGES) idle_step("flag high");
    flag_a = 1'b0;
    flag_b = 1'b0;
    flag_dut = 1'b0;
    repeat (FLAG_SETTLE_EDGES) idle_step("flag cleared");

    run_access(1'b0, NO_SPLIT, '0, '0, "following read", response, end_edge);
    if (response == RESPONSE_ERROR) begin
      note_failure("following read answered ERROR");
    end

    trials++;
    if (trial_failed) begin
      failures++;
      edge_failures++;
      if (edge_failures <= REPORT_PER_EDGE) begin
        $display("FAIL %s split at edge %0d, control mask %h, data pattern %0d: %s", kind_name(write), split_edge,
                 control_mask, data_pattern, trial_reason);
      end
    end
  endtask

  // Run one access without a split and name the bridge state at each of its edges
  task automatic reference_access(input logic write, output int end_edge);
    int response;
    string what;

    what = {"reference ", kind_name(write)};
    trial_failed = 1'b0;
    trial_reason = "";
    reset_bridges();
    fork
      run_access(write, NO_SPLIT, '0, '0, what, response, end_edge);
      begin
        foreach (phase_name[edge_index]) begin
          phase_name[edge_index] = "";
        end
        phase_name[-1] = "before the address phase";
        phase_name[0] = "address phase";
        for (int edge_index = -1; edge_index <= RESPONSE_LIMIT; edge_index++) begin
          @(negedge hclk);
          if (edge_index > 0) begin
            phase_name[edge_index] = copy_a.state.name();
            if (copy_a.acknowledge_seen) begin
              phase_name[edge_index] = {phase_name[edge_index], ", acknowledge seen"};
            end
          end
        end
      end
    join_any
    disable fork;
    if ((response != RESPONSE_OKAY) && !trial_failed) begin
      note_failure("no OKAY");
    end
    if (trial_failed) begin
      $display("FAIL %s: %s", what, trial_reason);
      $display("FAIL");
      $finish;
    end
    phase_name[end_edge] = "end of the data phase";
    $display("%s: OKAY at edge %0d", what, end_edge);
  endtask

  initial begin
    int end_edge;

    trials = 0;
    failures = 0;
    $display("bridge_reset: %0d control bits, %0d data patterns", CONTROL_BITS, DATA_PATTERNS);

    // Sweep the split edge over a read and a write
    for (int kind = 0; kind < 2; kind++) begin
      reference_access(kind == 1, end_edge);
      for (int split_edge = -1; split_edge <= end_edge; split_edge++) begin
        edge_failures = 0;
        edge_okay = 0;
        edge_error = 0;
        for (int mask = 0; mask < (1 << CONTROL_BITS); mask++) begin
          for (int pattern = 0; pattern < DATA_PATTERNS; pattern++) begin
            run_trial(kind == 1, split_edge, CONTROL_BITS'(mask), pattern);
          end
        end
        $display("%s split at edge %0d (%s): %0d OKAY, %0d ERROR, %0d failed", kind_name(kind == 1), split_edge,
                 phase_name[split_edge], edge_okay, edge_error, edge_failures);
        $fflush();
      end
    end

    $display("bridge_reset: %0d trials, %0d failed", trials, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
