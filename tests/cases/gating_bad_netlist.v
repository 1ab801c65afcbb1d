// ----------------------------------------------------------------------------
// gating_bad_netlist.v    Netlist with most flops on the free clock
// ----------------------------------------------------------------------------

module gating_bad (clk, tick, valid, data, result, count);
  input clk;
  input tick;
  input valid;
  input [3:0] data;
  output [1:0] result;
  output [1:0] count;

  wire gated_clk;
  wire clock_leaf;
  wire zero;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire mix0;
  wire mix1;
  wire toggle0;
  wire toggle1;

  // Input stage on the free clock
  DFFHQNx1_ASAP7_75t_L u_in0 (.QN(q0), .D(data[0]), .CLK(clk));
  DFFHQNx1_ASAP7_75t_L u_in1 (.QN(q1), .D(data[1]), .CLK(clk));
  DFFHQNx1_ASAP7_75t_L u_in2 (.QN(q2), .D(data[2]), .CLK(clk));
  DFFHQNx1_ASAP7_75t_L u_in3 (.QN(q3), .D(data[3]), .CLK(clk));

  // Result behind the only clock gate
  TIELOx1_ASAP7_75t_R u_zero (.L(zero));
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk), .ENA(valid), .SE(zero), .CLK(clk));
  BUFx2_ASAP7_75t_R u_leaf (.Y(clock_leaf), .A(gated_clk));
  XOR2xp5_ASAP7_75t_R u_mix0 (.Y(mix0), .A(q0), .B(q1));
  XOR2xp5_ASAP7_75t_R u_mix1 (.Y(mix1), .A(q2), .B(q3));
  DFFHQNx1_ASAP7_75t_L u_result0 (.QN(result[0]), .D(mix0), .CLK(clock_leaf));
  DFFHQNx1_ASAP7_75t_L u_result1 (.QN(result[1]), .D(mix1), .CLK(clock_leaf));

  // Free-running pair that follows tick, which never rests
  DFFHQNx1_ASAP7_75t_L u_count0 (.QN(toggle0), .D(tick), .CLK(clk));
  DFFHQNx1_ASAP7_75t_L u_count1 (.QN(toggle1), .D(toggle1), .CLK(clk));
  BUFx2_ASAP7_75t_R u_count_out0 (.Y(count[0]), .A(toggle0));
  BUFx2_ASAP7_75t_R u_count_out1 (.Y(count[1]), .A(toggle1));
endmodule
