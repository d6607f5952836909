# bad: a 20 ps clock, which no path through the slices of flat_timing_top.v meets
create_clock -name clk -period 20 [get_ports clk]
set_input_delay -clock clk 5 [get_ports in]
set_output_delay -clock clk 5 [get_ports out]
set_load 1 [get_ports out]
