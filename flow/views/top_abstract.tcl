source flow/lib/flow.tcl
set_thread_count [flow_threads]
file mkdir build/views/pingo_gse

read_db build/pingo_gse/final.odb
write_abstract_lef -bloat_occupied_layers build/views/pingo_gse/pingo_gse.lef
