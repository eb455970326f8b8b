// L2 slice end of one partition's ports

module asu_tb_l2_slice
  import asu_tb_env::*;
(
  input  logic         clk,
  input  logic         link_rst_n,
  input  logic [1:0]   slice,

  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [34:0]  rd_req_addr,
  output logic         rd_data_valid,
  input  logic         rd_data_ready,
  output logic [255:0] rd_data_data,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [34:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_strb
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [255:0] data;
    longint       due;
    int           op;
    logic [1:0]   sector;
    int           gap;
  } pending_read_t;

  pending_read_t pending [$];
  pending_read_t entry;
  int spell_left [3];
  logic spell_level [3];
  int index;
  logic holding;
  longint last_data_cycle;

  initial begin
    rd_req_ready = 1'b0;
    rd_data_valid = 1'b0;
    rd_data_data = '0;
    wr_ready = 1'b0;
    last_data_cycle = 0;
    for (int i = 0; i < 3; i++) begin
      spell_left[i] = 0;
      spell_level[i] = 1'b0;
    end
  end

  // Pick the next level of a ready or a data-valid gate
  function automatic logic pick_level(input int signal, input int mode);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return chance(ready_percent);
      READY_SPELLS: begin
        if (spell_left[signal] <= 0) begin
          spell_level[signal] = !spell_level[signal];
          if (spell_level[signal]) begin
            spell_left[signal] = random_range(spell_high_min, spell_high_max);
          end else begin
            spell_left[signal] = random_range(spell_low_min, spell_low_max);
          end
        end
        spell_left[signal]--;
        return spell_level[signal];
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clk) begin
    index = int'(slice);
    if (reset_reached_outputs() && (rd_req_valid || wr_valid)) begin
      fail($sformatf("slice %0d L2 request valid while rst_n holds the unit in reset", index));
    end
    if (!link_rst_n) begin
      rd_req_ready <= 1'b0;
      wr_ready <= 1'b0;
      rd_data_valid <= 1'b0;
      pending.delete();
      data_gap[index].delete();
    end else begin

      // Accept a write before a read of the same cycle
      if (wr_valid && wr_ready) begin
        l2_write(index, wr_addr, wr_data, wr_strb);
        l2_write_sector(wr_addr, wr_data, wr_strb);
      end

      // Queue a read; data return in request order
      if (rd_req_valid && rd_req_ready) begin
        entry.op = l2_read_request(index, rd_req_addr);
        entry.data = l2_read_sector(rd_req_addr);
        entry.due = cycle + longint'(random_range(latency_min[index], latency_max[index]));
        entry.sector = rd_req_addr[1:0];
        entry.gap = (data_gap[index].size() > 0) ? data_gap[index].pop_front() : 0;
        pending.push_back(entry);
      end

      // Hand over read data
      holding = rd_data_valid && !rd_data_ready;
      if (rd_data_valid && rd_data_ready) begin
        if (pending.size() == 0) begin
          fail($sformatf("slice %0d read data handshake with no read pending", index));
        end else begin
          l2_read_data(pending[0].op, int'(pending[0].sector));
          void'(pending.pop_front());
          last_data_cycle = cycle;
        end
      end
      if (!holding) begin
        if ((pending.size() > 0) && (pending[0].due <= cycle + 1) && (cycle + 1 >= last_data_cycle + pending[0].gap)
            && pick_level(2, rd_data_mode[index])) begin
          rd_data_valid <= 1'b1;
          rd_data_data <= pending[0].data;
        end else begin
          rd_data_valid <= 1'b0;
        end
      end

      rd_req_ready <= pick_level(0, rd_req_ready_mode[index]);
      wr_ready <= pick_level(1, wr_ready_mode[index]);
    end
  end

endmodule
