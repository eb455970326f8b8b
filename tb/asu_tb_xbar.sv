// Crossbar end of the request and return links

module asu_tb_xbar
  import asu_tb_env::*;
(
  input  logic          clk,
  input  logic          link_rst_n,
  input  logic          unit_rst_n,

  output logic          req_valid,
  output logic [1023:0] req_data,
  output logic [31:0]   req_mask,
  output logic [32:0]   req_addr,
  output logic [3:0]    req_opcode,
  output logic [15:0]   req_tag,
  input  logic          req_credit,

  input  logic          rsp_valid,
  input  logic [1023:0] rsp_data,
  input  logic [1:0]    rsp_status,
  input  logic [15:0]   rsp_tag,
  output logic          rsp_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  logic grant;
  logic send;
  request_t request;
  logic [15:0] tag;

  initial begin
    req_valid = 1'b0;
    req_data = '0;
    req_mask = '0;
    req_addr = '0;
    req_opcode = '0;
    req_tag = '0;
    rsp_credit = 1'b0;
  end

  always @(posedge clk) begin
    if (!link_rst_n) begin
      req_valid <= 1'b0;
      rsp_credit <= 1'b0;

      // The unit must not hand credits or returns to a crossbar end still in reset
      if (unit_rst_n && !core_reset_active && req_credit) begin
        fail("request credit pulsed while the crossbar end is still in reset (credit lost)");
      end
      if (unit_rst_n && !core_reset_active && rsp_valid) begin
        fail("return sent while the crossbar end is still in reset");
      end
    end else begin

      // Take returns first, then credits
      if (rsp_valid) begin
        if (core_reset_active) begin
          if (reset_reached_outputs()) begin
            fail("return sent while rst_n holds the unit in reset");
          end
        end else begin
          check_return(rsp_tag, rsp_data, rsp_status);
          return_credits_owed--;
          if (return_credits_owed < 0) begin
            fail("return sent without a return credit");
            return_credits_owed = 0;
          end
        end
      end
      if (req_credit) begin
        if (core_reset_active) begin
          if (reset_reached_outputs()) begin
            fail("request credit pulsed while rst_n holds the unit in reset");
          end
        end else begin
          // Check the first credit exactly; the pulse set at edge 21 is seen here at edge 22
          if (!first_credit_seen) begin
            first_credit_seen = 1'b1;
            first_credit_cycle = cycle;
            if (cycle != core_release_cycle + FIRST_CREDIT_EDGE + 1) begin
              fail($sformatf("first request credit seen %0d cycles after the rst_n release, expected %0d (high from edge %0d)",
                             cycle - core_release_cycle, FIRST_CREDIT_EDGE + 1, FIRST_CREDIT_EDGE));
            end
          end
          request_credits++;
          request_credits_total++;
        end
      end
      check_credit_bounds();

      // Grant return credits only after the first request credit
      grant = 1'b0;
      if (first_credit_seen && !core_reset_active) begin
        if (forced_return_grants > 0) begin
          grant = 1'b1;
          forced_return_grants--;
        end else if (return_credits_owed < 15) begin
          case (return_grant_policy)
            GRANT_ALWAYS: grant = 1'b1;
            GRANT_RANDOM: grant = chance(return_grant_percent);
            default: grant = 1'b0;
          endcase
        end
      end
      if (grant) begin
        return_credits_owed++;
      end
      rsp_credit <= grant;

      // Send at most one request a cycle, each on a credit
      send = 1'b0;
      if (!core_reset_active && !send_hold && (send_queue.size() > 0) && !chance(send_gap_percent)) begin
        request = send_queue[0];
        if (request.without_credit) begin
          send = (request_credits == 0);
        end else begin
          send = (request_credits > 0);
        end
      end
      if (send) begin
        void'(send_queue.pop_front());
        tag = allocate_tag();
        if (request.without_credit) begin
          requests_without_credit++;
          expected_request_credit_errors = saturating_increment(expected_request_credit_errors);
        end else begin
          request_credits--;
          accept_request(request, tag);
          if (!first_request_sent) begin
            first_request_sent = 1'b1;
            first_request_cycle = cycle;
          end
        end
        req_valid <= 1'b1;
        req_data <= request.data;
        req_mask <= request.mask;
        req_addr <= request.addr;
        req_opcode <= request.opcode;
        req_tag <= tag;
      end else begin
        req_valid <= 1'b0;

        // Drive requests into a reset, or noise on the idle link, when asked
        if (reset_probe && (core_reset_active || (cycle < core_release_cycle + RESET_PROBE_LAST_EDGE))) begin
          req_valid <= 1'b1;
          req_data <= {32{random32()}};
          req_mask <= random32();
          req_addr <= {1'b0, random32()};
          req_opcode <= 4'(random32());
          req_tag <= 16'(random32());
          reset_probes_sent++;
        end else if (idle_noise) begin
          req_data <= {32{random32()}};
          req_mask <= random32();
          req_addr <= {1'b0, random32()};
          req_opcode <= 4'(random32());
          req_tag <= 16'(random32());
        end
      end
    end
  end

endmodule
