// good: a top of two slices in a chain, with a tap cell that has no Liberty view
module pingo_gse (clk, in, out);
  input clk;
  input in;
  output out;
  wire a;
  wire b;
  wire c;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(in), .QN(a));
  pingo_slice u_slice_0 (.clk(clk), .d(a), .q(b));
  pingo_slice u_slice_1 (.clk(clk), .d(b), .q(c));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(c), .QN(out));
  TAPCELL_ASAP7_75t_L tap ();
endmodule
