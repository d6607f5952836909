# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# records in
set_input_delay {*}$core -max 500 [get_ports {rec_data[*] rec_valid}]
set_input_delay {*}$core -min 0 [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$core -max 500 [get_ports rec_ready]
set_output_delay {*}$core -min 0 [get_ports rec_ready]

# gather out
set_output_delay {*}$core -max 450 [get_ports {gat_data[*] gat_index[*] gat_color[*] gat_tag[*] gat_valid}]
set_output_delay {*}$core -min 0 [get_ports {gat_data[*] gat_index[*] gat_color[*] gat_tag[*] gat_valid}]
set_input_delay {*}$core -max 450 [get_ports gat_ready]
set_input_delay {*}$core -min 0 [get_ports gat_ready]

# scatter in
set_input_delay {*}$core -max 450 [get_ports {sca_data[*] sca_index[*] sca_valid}]
set_input_delay {*}$core -min 0 [get_ports {sca_data[*] sca_index[*] sca_valid}]
set_output_delay {*}$core -max 450 [get_ports sca_ready]
set_output_delay {*}$core -min 0 [get_ports sca_ready]

# load in
set_input_delay {*}$core -max 400 [get_ports {ld_data[*] ld_index[*] ld_valid}]
set_input_delay {*}$core -min 0 [get_ports {ld_data[*] ld_index[*] ld_valid}]
set_output_delay {*}$core -max 400 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# drain out
set_output_delay {*}$core -max 400 [get_ports {drn_data[*] drn_index[*] drn_valid}]
set_output_delay {*}$core -min 0 [get_ports {drn_data[*] drn_index[*] drn_valid}]
set_input_delay {*}$core -max 400 [get_ports drn_ready]
set_input_delay {*}$core -min 0 [get_ports drn_ready]

# apb
set_input_delay {*}$apb -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4500 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# scan access
# Chain 37 holds the pclk flops, so its two ports are timed on pclk and the other chains on clk.
set scan_inputs {scan_en}
set scan_outputs {}
for {set chain 0} {$chain < 37} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports $scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $scan_inputs]
set_output_delay {*}$core -max 500 [get_ports $scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $scan_outputs]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[37]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[37]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[37]}]

# clock domain crossings
# clk and pclk are asynchronous. Every crossing is a two-flop synchronizer or a register that a request and
# acknowledge handshake holds stable while it is read, so the data path is bounded to one core period and has no
# hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# reset inputs
# rst_n and presetn are asynchronous and reach only the reset synchronizers, which assert at once and release on
# their own clock. A synchronizer gates the ready, valid and APB handshake outputs directly, so the path is bounded to
# one core period. Its fall lands anywhere in a cycle and one flop takes it before any logic, so there is no hold
# relation.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
