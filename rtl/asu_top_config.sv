// Configuration and counters

module asu_top_config (
  input  logic        clk,
  input  logic        rst_n,

  // Handshake from the bridge, held data stable while request is high, CONTROL bit 0 the only writable bit
  input  logic        request,
  input  logic [2:0]  request_index,
  input  logic        request_write,
  input  logic        request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,

  // Events and status
  input  logic        illegal_opcode,
  input  logic        request_credit_error,
  input  logic        response_credit_error,
  input  logic [7:0]  ops_in_table,
  input  logic [6:0]  credits_outstanding,
  input  logic [3:0]  return_credits_held,

  // Configuration
  output logic        credit_enable
);

  localparam logic [2:0] INDEX_CONTROL = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_ILLEGAL_OPCODE = 3'd4;
  localparam logic [2:0] INDEX_REQ_CREDIT_ERRORS = 3'd5;
  localparam logic [2:0] INDEX_RSP_CREDIT_ERRORS = 3'd6;

  logic        request_seen;
  logic        access;
  logic        write_access;
  logic [15:0] illegal_count;
  logic [15:0] request_error_count;
  logic [15:0] response_error_count;
  logic [31:0] read_value;

  asu_sync u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_seen)
  );

  // Act once per request, then follow it low
  assign access = request_seen && !acknowledge;
  assign write_access = access && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Read value
  always_comb begin
    case (request_index)
      INDEX_CONTROL: read_value = {31'd0, credit_enable};
      INDEX_STATUS: read_value = {12'd0, return_credits_held, 1'b0, credits_outstanding, ops_in_table};
      INDEX_ILLEGAL_OPCODE: read_value = {16'd0, illegal_count};
      INDEX_REQ_CREDIT_ERRORS: read_value = {16'd0, request_error_count};
      INDEX_RSP_CREDIT_ERRORS: read_value = {16'd0, response_error_count};
      default: read_value = '0;
    endcase
  end

  // Response data is held for the bridge and has no reset, so no reset can tear it. It also stays still
  // during reset, since the bridge can still take it for an acknowledge that it sees before the flag.
  always_ff @(posedge clk) begin
    if (access && rst_n) begin
      response_data <= read_value;
    end
  end

  // Control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_enable <= 1'b1;
    end else if (write_access && request_index == INDEX_CONTROL) begin
      credit_enable <= request_data;
    end
  end

  // Saturating counters, cleared by any write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      illegal_count <= '0;
      request_error_count <= '0;
      response_error_count <= '0;
    end else begin
      if (write_access && request_index == INDEX_ILLEGAL_OPCODE) begin
        illegal_count <= '0;
      end else if (illegal_opcode && illegal_count != 16'hffff) begin
        illegal_count <= illegal_count + 1'b1;
      end
      if (write_access && request_index == INDEX_REQ_CREDIT_ERRORS) begin
        request_error_count <= '0;
      end else if (request_credit_error && request_error_count != 16'hffff) begin
        request_error_count <= request_error_count + 1'b1;
      end
      if (write_access && request_index == INDEX_RSP_CREDIT_ERRORS) begin
        response_error_count <= '0;
      end else if (response_credit_error && response_error_count != 16'hffff) begin
        response_error_count <= response_error_count + 1'b1;
      end
    end
  end

endmodule
