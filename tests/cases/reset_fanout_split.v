// Flag cleared by the reset and read by a state flop without a synchronizer
module reset_fanout_split (
  input  clk,
  input  rst_n,
  input  start,
  output state_n
);
  wire flag_n;
  wire next_state;

  DFFASRHQNx1_ASAP7_75t_L flag_reg (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(flag_n));
  AND2x2_ASAP7_75t_R next_gate (.A(flag_n), .B(start), .Y(next_state));
  DFFHQNx1_ASAP7_75t_R state_reg (.CLK(clk), .D(next_state), .QN(state_n));
endmodule
