// The top's copied registers as synthesis leaves them when it merges each group into one register.
module pingo_gse (clk, core_rst_n, ready);
  input clk;
  input core_rst_n;
  input ready;
  wire reset_copy;
  wire read_slot;
  wire ready_copy;
  wire first;
  wire second;
  DFFHQNx1_ASAP7_75t_L \slice_rst_n[0]  (.CLK(clk), .D(core_rst_n), .QN(reset_copy));
  DFFHQNx1_ASAP7_75t_L \u_output_fifo.g_control[0].read_slot_q[0]  (.CLK(clk), .D(reset_copy), .QN(read_slot));
  DFFHQNx1_ASAP7_75t_L \u_scatter.lane_ready_q[0]  (.CLK(clk), .D(ready), .QN(ready_copy));
  DFFASRHQNx1_ASAP7_75t_L \u_reset_core.first  (.CLK(clk), .D(ready), .RESETN(core_rst_n), .SETN(ready), .QN(first));
  DFFASRHQNx1_ASAP7_75t_L \u_reset_core.second  (.CLK(clk), .D(first), .RESETN(core_rst_n), .SETN(ready), .QN(second));
endmodule
