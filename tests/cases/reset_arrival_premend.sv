// sampling points of the RTL before the mend (8cb1f0d), where each synchronizer output entered logic directly
module reset_arrival_tb;
  timeunit 1ns;
  timeprecision 1ps;

  pingo_gse_tb bench ();

  logic [23:0] held_records;
  logic [23:0] held_beats;
  logic [7:0] held_slices;
  bit decoding_start;

  initial bench.arrival_emulated = 1;

  // presetn, the sweep state takes the START while both counters keep their count
  always @(negedge bench.presetn)
    if ((bench.arrival_late & bench.LATE_APB_ALIVE) != 0) begin
      force bench.dut.apb_alive = 1'b1;
      #0.01;
      if (bench.dut.u_sweep.start_take) begin
        held_records = bench.dut.u_scheduler.remaining;
        held_beats = bench.dut.u_scatter.remaining;
        force bench.dut.u_scheduler.remaining = held_records;
        force bench.dut.u_scatter.remaining = held_beats;
      end
      @(posedge bench.clk);
      #0.01;
      release bench.dut.apb_alive;
      release bench.dut.u_scheduler.remaining;
      release bench.dut.u_scatter.remaining;
    end

  // rst_n, start_request takes the START decode while pready_q and apb_pslverr refuse it
  always @(negedge bench.rst_n)
    if ((bench.arrival_late & bench.LATE_CORE_ALIVE) != 0) begin
      decoding_start = bench.apb_psel && !bench.apb_penable && bench.apb_pwrite && bench.apb_paddr == 12'h008
                       && bench.apb_pwdata[0] && !bench.dut.u_apb.pready_q && !bench.dut.u_apb.start_request
                       && bench.dut.u_apb.ready_sync && !bench.dut.u_apb.ack_sync;
      @(posedge bench.pclk);
      #0.01;
      if (decoding_start) begin
        force bench.dut.u_apb.start_request = 1'b1;
        #0.01;
        release bench.dut.u_apb.start_request;
      end
    end

  // rst_n, slice 5's distribution flop takes the fall one edge after the sweep controller
  always @(negedge bench.rst_n)
    if ((bench.arrival_late & bench.LATE_CORE_RESET) != 0) begin
      force bench.dut.slice_rst_n = 8'hff;
      @(posedge bench.clk);
      #0.01;
      held_slices = 8'h20;
      force bench.dut.slice_rst_n = held_slices;
      @(posedge bench.clk);
      #0.01;
      release bench.dut.slice_rst_n;
    end
endmodule
