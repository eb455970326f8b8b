// AHB-Lite bridge that takes the core-in-reset flag unsynchronized
// AHB-Lite bridge

module asu_top_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_in_reset,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Handshake to the clk domain
  output logic        request,
  output logic [2:0]  request_index,
  output logic        request_write,
  output logic        request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID_VALUE = 32'h4153_5501;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND,
    STATE_WAIT_START,
    STATE_WAIT_ACK
  } state_t;

  state_t      state;
  logic        acknowledge_seen;
  logic        address_phase;
  logic        word_access;
  logic [2:0]  index;
  logic        index_in_map;
  logic        read_only;
  logic        id_read;
  logic        access_error;
  logic [2:0]  access_index;
  logic        access_write;
  logic        start;
  logic        unused_inputs;

  asu_sync u_acknowledge_sync (
    .clk     (hclk),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  // Counters clear on any write, so CONTROL bit 0 is the only data bit that crosses
  assign unused_inputs = ^{htrans[0], hwdata[31:1]};

  // Decode the address phase
  assign address_phase = hsel && htrans[1] && hready && hreadyout;
  assign word_access = (hsize == 3'd2) && (haddr[1:0] == 2'd0) && (haddr[11:5] == 7'd0);
  assign index = haddr[4:2];
  assign index_in_map = (index != 3'd3) && (index != 3'd7);
  assign read_only = (index == 3'd0) || (index == 3'd2);
  assign id_read = (index == 3'd0) && !hwrite;
  assign access_error = !word_access || !index_in_map || (hwrite && read_only) || (!id_read && core_in_reset);

  // Start a handshake once the previous one has fully closed
  assign start = (state == STATE_WAIT_START) && !core_in_reset && !request && !acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      access_index <= '0;
      access_write <= 1'b0;
    end else begin
      unique case (state)
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        STATE_WAIT_START: begin
          if (core_in_reset) begin
            state <= STATE_ERROR_FIRST;
            hresp <= 1'b1;
          end else if (start) begin
            state <= STATE_WAIT_ACK;
          end
        end
        STATE_WAIT_ACK: begin
          if (core_in_reset) begin
            state <= STATE_ERROR_FIRST;
            hresp <= 1'b1;
          end else if (acknowledge_seen) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            hrdata <= response_data;
          end
        end
        default: begin
          if (address_phase && access_error) begin
            state <= STATE_ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (address_phase && id_read) begin
            state <= STATE_IDLE;
            hresp <= 1'b0;
            hrdata <= ID_VALUE;
          end else if (address_phase) begin
            state <= STATE_WAIT_START;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
            access_index <= index;
            access_write <= hwrite;
          end else begin
            state <= STATE_IDLE;
            hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // The request follows the clk side rather than hresetn, so a bridge reset lets a started transfer complete.
  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Held data has no reset, so no reset can tear it.
  always_ff @(posedge hclk) begin
    if (start) begin
      request_index <= access_index;
      request_write <= access_write;
      request_data <= hwdata[0];
    end
  end

endmodule
