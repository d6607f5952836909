# good: one clock over the two slices of flat_timing_top.v
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 100 [get_ports in]
set_output_delay -clock clk 100 [get_ports out]
set_load 1 [get_ports out]
