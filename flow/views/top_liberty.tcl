source flow/pingo_gse/top.tcl
set corner $::env(CORNER)
set out build/views/pingo_gse
file mkdir $out build/views/work
set_thread_count [flow_threads]

# one corner a session
# With several corners loaded, write_timing_model gives every corner's view the slow corner's clock-to-output.
flow_read_libraries $corner
read_liberty build/pingo_slice/abstract/pingo_slice_$corner.lib
read_db build/pingo_gse/final.odb
read_spef build/pingo_gse/final.spef

# The model takes the SDC without its driving cells, because write_timing_model would count the clock port's driver
# into every arc.
set channel [open constraints/pingo_gse.func.sdc]
set text [read $channel]
close $channel
set channel [open build/views/work/pingo_gse_liberty_$corner.sdc w]
puts $channel [regsub -all -line {^set_driving_cell.*$} $text {}]
close $channel
set ::clock_tree_built 1
read_sdc build/views/work/pingo_gse_liberty_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name pingo_gse_$corner $out/pingo_gse_$corner.lib
