// AHB-Lite master and fabric reset

module asu_tb_ahb
  import asu_tb_env::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_PENDING = 3;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ADDRESS = 1;
  localparam int STATE_DATA = 2;
  localparam int STATE_RESET = 3;

  localparam int MAX_COMMANDS = 4096;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    int          reset_offset;
  } command_t;

  command_t command_queue [$];
  int command_id_queue [$];
  int result_response [MAX_COMMANDS];
  logic [31:0] result_data [MAX_COMMANDS];
  longint result_start [MAX_COMMANDS];
  longint result_end [MAX_COMMANDS];
  int next_id;

  int state;
  int active_id;
  command_t active;
  logic error_first;
  int waits;
  longint reset_start;
  int reset_length;
  int reset_left;
  logic data_phase;
  longint release_cycle;
  logic reset_cut_wait;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'd0;
    hmastlock = 1'b0;
    hwdata = '0;
    state = STATE_RESET;
    reset_left = 4;
    reset_start = -1;
    next_id = 0;
    data_phase = 1'b0;
    reset_cut_wait = 1'b0;
  end

  // Queue a transfer; reset_offset > 0 asserts hresetn that many cycles after its address phase starts
  function automatic int submit(input logic write, input logic [11:0] address, input logic [2:0] size,
                                input logic [31:0] data, input int reset_offset);
    command_t command;
    int id;
    command.write = write;
    command.address = address;
    command.size = size;
    command.data = data;
    command.reset_offset = reset_offset;
    id = next_id % MAX_COMMANDS;
    next_id++;
    result_response[id] = RESP_PENDING;
    result_start[id] = -1;
    result_end[id] = -1;
    command_queue.push_back(command);
    command_id_queue.push_back(id);
    return id;
  endfunction

  // Assert hresetn for a number of cycles, starting delay cycles from now
  function automatic void schedule_reset(input int delay, input int length);
    reset_start = hclk_cycle + longint'(delay);
    reset_length = length;
  endfunction

  function automatic logic in_wait_state();
    return (state == STATE_DATA) && !hreadyout;
  endfunction

  function automatic logic reset_pending();
    return (reset_start >= 0) || (state == STATE_RESET);
  endfunction

  task automatic wait_result(input int id, output logic [31:0] data, output int response);
    while (result_response[id] == RESP_PENDING) begin
      @(posedge hclk);
    end
    data = result_data[id];
    response = result_response[id];
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data, output int response);
    int id;
    id = submit(write, address, size, write_data, 0);
    wait_result(id, read_data, response);
  endtask

  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    haddr <= 12'(random32());
    hsize <= 3'd2;
  endtask

  task automatic drive_address();
    active = command_queue.pop_front();
    active_id = command_id_queue.pop_front();
    result_start[active_id] = hclk_cycle;
    if (active.reset_offset > 0) begin
      reset_start = hclk_cycle + longint'(active.reset_offset);
      reset_length = 1;
    end
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= active.address;
    hwrite <= active.write;
    hsize <= active.size;
    hburst <= 3'(random32());
    hprot <= 4'(random32());
    hmastlock <= 1'b0;
    error_first = 1'b0;
    waits = 0;
    state = STATE_ADDRESS;
  endtask

  function automatic void finish_active(input int response);
    result_data[active_id] = hrdata;
    result_response[active_id] = response;
    result_end[active_id] = hclk_cycle;
  endfunction

  // One process drives every master output and hresetn, so a reset can cut a transfer at any cycle
  always @(posedge hclk) begin

    // Check that the bridge is ready outside data phases
    if (state != STATE_RESET && hresetn && !data_phase && (!hreadyout || hresp)) begin
      fail($sformatf("AHB bridge shows hreadyout %b hresp %b outside a data phase", hreadyout, hresp));
    end
    if (!hresetn) begin
      data_phase <= 1'b0;
    end else if (hreadyout) begin
      data_phase <= hsel && htrans[1];
    end

    if ((reset_start >= 0) && (hclk_cycle >= reset_start)) begin

      // Keep the response of a data phase that ends at this edge, and cut only a transfer still waiting
      reset_cut_wait = (state == STATE_DATA) && !hreadyout;
      if ((state == STATE_DATA) && hreadyout) begin
        finish_active(hresp ? RESP_ERROR : RESP_OKAY);
      end else if ((state == STATE_ADDRESS) || (state == STATE_DATA)) begin
        finish_active(RESP_ABORTED);
      end
      reset_start = -1;
      reset_left = reset_length;
      hresetn <= 1'b0;
      drive_idle();
      state = STATE_RESET;
    end else begin
      case (state)
        STATE_RESET: begin
          reset_left--;
          if (reset_left <= 0) begin
            hresetn <= 1'b1;
            release_cycle = hclk_cycle;
            state = STATE_IDLE;
            if (command_queue.size() > 0) begin
              drive_address();
            end else begin
              drive_idle();
            end
          end
        end
        STATE_IDLE: begin
          if (command_queue.size() > 0) begin
            drive_address();
          end else begin
            drive_idle();
          end
        end
        STATE_ADDRESS: begin
          if (hreadyout) begin
            hsel <= 1'b0;
            htrans <= 2'b00;
            hwdata <= active.write ? active.data : random32();
            state = STATE_DATA;
          end
        end
        default: begin
          if (hreadyout) begin
            if (hresp && !error_first) begin
              fail($sformatf("AHB ERROR at %h without its first wait cycle", active.address));
            end
            if (!hresp && error_first) begin
              fail($sformatf("AHB ERROR at %h started but ended as OKAY", active.address));
            end
            finish_active(hresp ? RESP_ERROR : RESP_OKAY);
            state = STATE_IDLE;
            if (command_queue.size() > 0) begin
              drive_address();
            end else begin
              drive_idle();
            end
          end else begin
            if (hresp) begin
              error_first = 1'b1;
            end else if (error_first) begin
              fail($sformatf("AHB ERROR at %h: first cycle not followed by the second", active.address));
            end
            waits++;
            if (waits == 4000) begin
              fail($sformatf("AHB transfer at %h held in wait states for 4000 hclk cycles", active.address));
            end
          end
        end
      endcase
    end
  end

  // Judge every transfer at the ports against the core-in-reset rules. rst_n counts as low at an edge only when
  // it fell at least EDGE_MARGIN_NS before it, because the bench can drop it on the edge itself.
  localparam real EDGE_MARGIN_NS = 0.05;
  localparam int WAIT_LIMIT = 16;

  // The bridge acts on the flag at edge 3 after the rst_n fall, or at edge 4 when the first flop of its
  // synchronizer resolves late. An access that ends before edge 4 may still answer OKAY.
  localparam int FLAG_ACT_EDGE = 4;

  int core_release_edges;
  int core_fall_edges;
  logic hresetn_seen_low;
  logic watch_active;
  logic watch_core;
  logic watch_id;
  logic watch_must_error;
  logic watch_must_answer;
  logic watch_core_high;
  logic [11:0] watch_address;
  int watch_release_edge;
  int watch_waits;
  logic core_low;

  initial begin
    core_release_edges = 0;
    core_fall_edges = 0;
    hresetn_seen_low = 1'b0;
    watch_active = 1'b0;
  end

  function automatic logic is_core_register(input logic [11:0] address, input logic write);
    case (address)
      12'h004, 12'h010, 12'h014, 12'h018: return 1'b1;
      12'h008: return !write;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge hclk) begin
    core_low = core_reset_active && ($realtime - core_fall_ns >= EDGE_MARGIN_NS);

    // Count hclk edges that see rst_n low, the first of them being edge 1
    if (!core_low) begin
      core_fall_edges = 0;
    end else if (core_fall_edges < 1000000) begin
      core_fall_edges++;
    end

    // Count hclk edges since the rst_n release, the first edge after it being edge 1
    if (core_reset_active || ($realtime - core_rise_ns < EDGE_MARGIN_NS)) begin
      core_release_edges = 0;
    end else if (core_release_edges < 1000000) begin
      core_release_edges++;
    end

    // Check the bridge outputs in the cycle after an edge that saw hresetn low
    if (hresetn_seen_low && (!hreadyout || hresp)) begin
      fail($sformatf("AHB bridge shows hreadyout %b hresp %b during hresetn or in the first cycle after it",
                     hreadyout, hresp));
    end
    hresetn_seen_low = !hresetn;

    // Follow the data phase of the transfer taken last
    if (watch_active) begin
      if (!hresetn) begin
        watch_active = 1'b0;
      end else if (hreadyout) begin
        if (watch_must_error && !hresp) begin
          fail($sformatf("AHB access to %h answered OKAY with its address phase or a wait state at hclk edge %0d or later after the rst_n fall",
                         watch_address, FLAG_ACT_EDGE));
        end
        if (watch_must_answer && watch_core_high && hresp) begin
          fail($sformatf("AHB access to %h answered ERROR with its address phase %0d hclk edges after the rst_n release, where the core-in-reset flag must be clear within %0d",
                         watch_address, watch_release_edge, FLAG_CLEAR_EDGES));
        end
        if (watch_id && (hresp || (watch_waits != 0))) begin
          fail($sformatf("ID read answered %s after %0d wait states", hresp ? "ERROR" : "OKAY", watch_waits));
        end
        watch_active = 1'b0;
      end else begin
        if (!hresp && (core_fall_edges >= FLAG_ACT_EDGE)) begin
          watch_must_error = 1'b1;
        end
        watch_waits++;
        if (watch_core_high && (watch_waits == WAIT_LIMIT + 1)) begin
          fail($sformatf("AHB access to %h waits more than %0d hclk cycles with rst_n high", watch_address,
                         WAIT_LIMIT));
        end
      end
      if (core_reset_active) begin
        watch_core_high = 1'b0;
      end
    end

    // Classify a transfer taken at this edge
    if (hresetn && hsel && htrans[1] && hreadyout) begin
      watch_active = 1'b1;
      watch_address = haddr;
      watch_core = (hsize == 3'd2) && (haddr[1:0] == 2'd0) && is_core_register(haddr, hwrite);
      watch_id = (hsize == 3'd2) && (haddr == 12'h000) && !hwrite;
      watch_must_error = watch_core && (core_fall_edges >= FLAG_ACT_EDGE);
      watch_must_answer = watch_core && !core_reset_active && (core_release_edges > FLAG_CLEAR_EDGES);
      watch_core_high = !core_reset_active;
      watch_release_edge = core_release_edges;
      watch_waits = 0;
    end
  end

endmodule
