# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Scan shift with test mode on, as in scan test. No logic reads test_mode.
set_case_analysis 1 [get_ports test_mode]

# Shift is held on the scan flops' own enable pins and not on scan_en, which also drives the clock gates' test
# enable. The timer passes no clock edge through a gate whose test enable is constant, so every register behind a
# gate would go untimed. Left free there, the gates pass the clock as they do in shift.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && name == SE"]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# core ports
# Chain 37 holds the pclk flops, so its two ports go with the apb ports.
set core_inputs {rec_data[*] rec_valid gat_ready sca_data[*] sca_index[*] sca_valid ld_data[*] ld_index[*] ld_valid
    drn_ready scan_en test_mode}
set core_outputs {rec_ready gat_data[*] gat_index[*] gat_color[*] gat_tag[*] gat_valid sca_ready ld_ready
    drn_data[*] drn_index[*] drn_valid}
for {set chain 0} {$chain < 37} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 5000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

# apb ports and the pclk chain
set apb_inputs {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[37]}
set apb_outputs {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[37]}
set_input_delay {*}$apb -max 5000 [get_ports $apb_inputs]
set_input_delay {*}$apb -min 0 [get_ports $apb_inputs]
set_output_delay {*}$apb -max 5000 [get_ports $apb_outputs]
set_output_delay {*}$apb -min 0 [get_ports $apb_outputs]

# clock domain crossings
# clk and pclk are asynchronous. Every crossing is a two-flop synchronizer or a register that a request and
# acknowledge handshake holds stable while it is read, so the data path is bounded to one core period and has no
# hold relation. No scan chain crosses between them.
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
