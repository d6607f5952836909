source flow/lib/flow.tcl
set corner $::env(CORNER)
# Early views for the top can be written from the placed or clock-tree database (ABSTRACT_STAGE), on estimated
# wires. Their clock latency is some tens of ps off the routed block's.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
flow_load pingo_slice $stage $corner
set ::clock_tree_built 1

# The views take the SDC without its driving cells, because write_timing_model would count the clock port's driver
# into every arc.
set channel [open constraints/pingo_slice.func.sdc]
set text [read $channel]
close $channel
file mkdir build/pingo_slice/abstract
set channel [open build/pingo_slice/abstract/abstract.sdc w]
puts $channel [regsub -all -line {^set_driving_cell.*$} $text {}]
close $channel
read_sdc build/pingo_slice/abstract/abstract.sdc
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    read_spef build/pingo_slice/final.spef
} else {
    estimate_parasitics -placement
}

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers build/pingo_slice/abstract/pingo_slice.lef
}
# models at both ends of the input slew
# The top's slice clock buffers drive clk at about 23 ps at SS. The data inputs are written at 0 ps for the hold
# checks and at the top's slew limit (top_read_sdc) for the setup checks; abstract_merge.py joins the two. A limit
# of 150 ps at the slice pins made the top's placement insert 4,219 buffers and add 30% of wire (pd-top-27).
set clock_slew 25
set input_slew_limit 250
set data_inputs [all_inputs -no_clocks]
set_input_transition $clock_slew [get_ports clk]
set_input_transition 0 $data_inputs
set model build/pingo_slice/abstract/models/pingo_slice_$corner
file mkdir [file dirname $model]
write_timing_model -library_name pingo_slice_$corner ${model}_hold.lib
set_input_transition $input_slew_limit $data_inputs
write_timing_model -library_name pingo_slice_$corner ${model}_setup.lib
exec python3 flow/pingo_slice/abstract_merge.py --setup ${model}_setup.lib --hold ${model}_hold.lib \
    --slew $input_slew_limit --derate 0.05 --out build/pingo_slice/abstract/pingo_slice_$corner.lib >@ stdout
