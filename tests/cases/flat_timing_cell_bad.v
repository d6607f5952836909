// bad: the buffer names a cell that no Liberty file of the kit defines
module pingo_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire stage_q;

  DFFHQNx1_ASAP7_75t_R stage (.CLK(clk), .D(d), .QN(stage_q));
  BUFx2_ASAP7_75t_Q drive (.A(stage_q), .Y(q));
endmodule
