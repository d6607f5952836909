// bad: flop b1 of chain 1 has its SI and D pins swapped, so in shift it takes func_in, which the testbench
// holds at 0, and the rest of chain 1 never sees scan_in[1]
module scan_case (clk, pclk, rst_n, scan_en, test_mode, func_in, scan_in, scan_out, func_out);
  input clk;
  input pclk;
  input rst_n;
  input scan_en;
  input test_mode;
  input func_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output func_out;

  wire clk_0;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  wire clk_5;
  wire clk_6;
  wire clk_7;
  wire clk_gated;
  wire a0_qn;
  wire a0_inverted;
  wire a1_qn;
  wire a2_qn;
  wire b0_qn;
  wire b1_qn;
  wire b1_held;
  wire b2_qn;
  wire hold_qn;
  wire tie_low;

  BUFx2_ASAP7_75t_R clock_0 (.A(clk), .Y(clk_0));
  BUFx2_ASAP7_75t_L clock_1 (.A(clk_0), .Y(clk_1));
  BUFx2_ASAP7_75t_SL clock_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R clock_3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_L clock_4 (.A(clk_3), .Y(clk_4));
  BUFx2_ASAP7_75t_SL clock_5 (.A(clk_4), .Y(clk_5));
  BUFx2_ASAP7_75t_R clock_6 (.A(clk_5), .Y(clk_6));
  BUFx2_ASAP7_75t_L clock_7 (.A(clk_6), .Y(clk_7));
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(tie_low), .SE(scan_en), .GCLK(clk_gated));

  SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(func_in), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
  INVx1_ASAP7_75t_L a0_inverter (.A(a0_qn), .Y(a0_inverted));
  SDFHx1_ASAP7_75t_L a1 (.CLK(clk_7), .D(a0_inverted), .SE(scan_en), .SI(a0_inverted), .QN(a1_qn));
  SDFHx2_ASAP7_75t_SL a2 (.CLK(clk_7), .D(a1_qn), .SE(scan_en), .SI(a1_qn), .QN(a2_qn));
  BUFx2_ASAP7_75t_R a_out (.A(a2_qn), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R b0 (.CLK(clk_gated), .D(func_in), .SE(scan_en), .SI(scan_in[1]), .QN(b0_qn));
  SDFHx1_ASAP7_75t_R b1 (.CLK(clk_gated), .D(b0_qn), .SE(scan_en), .SI(func_in), .QN(b1_qn));
  DLLx1_ASAP7_75t_L b1_lockup (.CLK(clk_gated), .D(b1_qn), .Q(b1_held));
  SDFHx1_ASAP7_75t_R b2 (.CLK(pclk), .D(func_in), .SE(scan_en), .SI(b1_held), .QN(b2_qn));
  BUFx2_ASAP7_75t_R b_out (.A(b2_qn), .Y(scan_out[1]));

  DFFHQNx1_ASAP7_75t_R hold (.CLK(clk), .D(rst_n), .QN(hold_qn));
  INVx1_ASAP7_75t_R func_inverter (.A(hold_qn), .Y(func_out));
endmodule
