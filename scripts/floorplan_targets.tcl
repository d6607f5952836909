# utilization and channels
# Requirements, "Targets": partition starting utilization 54%, plain channels at most 12 um wide.
set targets(pingo_slice,utilization_pct) 54.0
set targets(pingo_slice,utilization_tolerance_pct) 1.0
set targets(channel_max_um) 12.0

# pin sides
# Requirements, "Clocks, interfaces, floorplan", and the plan, "Top-level ports" and "Floorplan".
set targets(pingo_slice,north) {*}
set targets(pingo_slice,west) {}
set targets(pingo_gse,north) {rec_* gat_* sca_* ld_* drn_*}
set targets(pingo_gse,west) {apb_* clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}
# buses whose lanes run west to east, 96 bits a lane
set targets(pingo_gse,lane_buses) {gat_data sca_data}

# macros
# Plan, "Floorplan": eight SRAMs in one row on the slice's south edge in facing pairs, the western one of a pair
# mirrored (MY) and the eastern one R0. At the top, u_slice_0 to 3 stand mirrored (MX) in the upper row and
# u_slice_4 to 7 unmirrored in the lower row, each at a multiple of the M7 strap pitch.
set targets(pingo_slice,macros) 8
set targets(pingo_slice,pair_orients) {MY R0}
set targets(pingo_gse,macros) 8
set targets(pingo_gse,upper_row) {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set targets(pingo_gse,upper_orient) MX
set targets(pingo_gse,lower_row) {u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set targets(pingo_gse,lower_orient) R0

# scan
# Plan, "Timing, Vt and test": 4 chains a slice and 6 at the top, slice s chain c on scan port 4s+c, the pclk flops
# on a chain of their own (port 37), a lockup latch at any other change of clock. Plan review, R9.
set targets(pingo_slice,chains) 4
set targets(pingo_slice,chain_clocks) {}
set targets(pingo_gse,chains) 6
set targets(pingo_gse,slice_chains) 4
# one retiming scan flop on clk beside each west scan port of a slice chain, input and output
set targets(pingo_gse,retiming_flops) 2
set targets(pingo_gse,retiming_clock) clk
set targets(pingo_gse,chain_clocks) {scan_out[37] pclk}
set targets(scan_enable) scan_en
set targets(synchronizer_first) {*u_sync_*.first}

# routing layers
# Requirements, "Clocks, interfaces, floorplan": partitions route on M1 to M6, the top on M1 to M7.
set targets(pingo_slice,signal_layers) {M1 M6}
set targets(pingo_gse,signal_layers) {M1 M7}
