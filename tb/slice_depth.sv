// A defparam with more than one dot and a parameter in a config use clause are both unsupported in Verilator
// 5.046, and -G reaches only the top. This module therefore stands in for each slice instance through the config
// below, so that the frozen RTL is simulated at another SCATTER_QUEUE_DEPTH with no override in pingo_gse.
module pingo_slice_depth #(
  parameter SCATTER_QUEUE_DEPTH = `SLICE_QUEUE_DEPTH
) (
  input clk,
  input rst_n,
  input [2:0] slice_id,
  input scan_en,
  input test_mode,
  input [3:0] scan_in,
  output [3:0] scan_out,
  input bank_sel,
  input gi_valid,
  input [7:0] gi_lanes,
  input [87:0] gi_index,
  input dr_valid,
  input [7:0] dr_addr,
  output ret_valid,
  output [95:0] ret_data,
  input sc_valid,
  output sc_ready,
  input [87:0] sc_index,
  input [767:0] sc_data,
  input ld_valid,
  input [10:0] ld_index,
  input [127:0] ld_data,
  output idle
);

  pingo_slice #(
    .SCATTER_QUEUE_DEPTH(SCATTER_QUEUE_DEPTH)
  ) u_slice (.*);

  // depth as elaborated, read from the queue itself
  initial begin
    $display("%m: SCATTER_QUEUE_DEPTH %0d, scatter queue DEPTH %0d", u_slice.SCATTER_QUEUE_DEPTH,
             u_slice.u_scatter_queue.DEPTH);
    pingo_gse_tb.report_queue_depth(u_slice.u_scatter_queue.DEPTH);
  end
endmodule

config pingo_gse_depth;
  design work.pingo_gse_tb;
  instance pingo_gse_tb.dut.u_slice_0 use work.pingo_slice_depth;
  instance pingo_gse_tb.dut.u_slice_1 use work.pingo_slice_depth;
  instance pingo_gse_tb.dut.u_slice_2 use work.pingo_slice_depth;
  instance pingo_gse_tb.dut.u_slice_3 use work.pingo_slice_depth;
  instance pingo_gse_tb.dut.u_slice_4 use work.pingo_slice_depth;
  instance pingo_gse_tb.dut.u_slice_5 use work.pingo_slice_depth;
  instance pingo_gse_tb.dut.u_slice_6 use work.pingo_slice_depth;
  instance pingo_gse_tb.dut.u_slice_7 use work.pingo_slice_depth;
endconfig
