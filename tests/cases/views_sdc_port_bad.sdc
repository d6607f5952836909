# bad: views_sdc_good.sdc with the load stream's ld_valid left out of the input delays
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 450 -clock clk -max [get_ports {rst_n slice_id[*] test_mode scan_in[*] bank_sel gi_* dr_* sc_valid sc_index[*] sc_data[*] ld_index[*] ld_data[*]}]
set_input_delay 0 -clock clk -min [get_ports {rst_n slice_id[*] test_mode scan_in[*] bank_sel gi_* dr_* sc_valid sc_index[*] sc_data[*] ld_index[*] ld_data[*]}]
set_output_delay 450 -clock clk -max [get_ports {scan_out[*] ret_* sc_ready idle}]
set_output_delay 0 -clock clk -min [get_ports {scan_out[*] ret_* sc_ready idle}]
set_load 10 [all_outputs]
