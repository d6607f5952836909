# bad: the input delay counts from a register inside u_slice_0 of flat_timing_top.v
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock [get_clocks {clk}] -reference_pin [get_pins {u_slice_0/stage/CLK}] [get_ports {in}]
set_output_delay -clock clk 100 [get_ports out]
set_load 1 [get_ports out]
