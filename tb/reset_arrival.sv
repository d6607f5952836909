// A level above the bench, because the bench may not reach inside the design (it also runs on netlists). Each flop
// that takes a reset synchronizer's output is held at 1 across the first edge of its clock after the fall, as when
// the fall arrives just too late for that edge. Only the bench's late passes ask for it.
module reset_arrival_tb;
  timeunit 1ns;
  timeprecision 1ps;

  pingo_gse_tb bench ();

  initial bench.arrival_emulated = 1;

  always @(negedge bench.rst_n)
    if ((bench.arrival_late & bench.LATE_CORE_RESET) != 0) begin
      force bench.dut.core_reset_q = 1'b1;
      @(posedge bench.clk);
      #0.01;
      release bench.dut.core_reset_q;
    end

  always @(negedge bench.rst_n)
    if ((bench.arrival_late & bench.LATE_CORE_ALIVE) != 0) begin
      force bench.dut.core_alive_q = 1'b1;
      @(posedge bench.pclk);
      #0.01;
      release bench.dut.core_alive_q;
    end

  always @(negedge bench.presetn)
    if ((bench.arrival_late & bench.LATE_APB_RESET) != 0) begin
      force bench.dut.apb_reset_q = 1'b1;
      @(posedge bench.pclk);
      #0.01;
      release bench.dut.apb_reset_q;
    end

  always @(negedge bench.presetn)
    if ((bench.arrival_late & bench.LATE_APB_ALIVE) != 0) begin
      force bench.dut.apb_alive_q = 1'b1;
      @(posedge bench.clk);
      #0.01;
      release bench.dut.apb_alive_q;
    end
endmodule
