source flow/pingo_gse/top.tcl
top_load eco_detour {ss ff}
set ::clock_tree_built 1
top_read_sdc
set_propagated_clock [all_clocks]
set out build/pingo_gse

global_connect
check_placement

# A SPEF reader takes the nodes of a net that is named like an instance (clock_trunk_3:2) for that instance's pins,
# so such nets are renamed. The clock stage names its nets apart since the first full pass.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "final: $renamed nets named like an instance renamed"

# views
# The database and DEF are written ahead of extraction, which drops the router's patches.
flow_save pingo_gse final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
exec $::env(PYTHON_EXE) flow/pingo_gse/stream.py $out/final.def $out/final.gds --top pingo_gse --lef $slice_lef \
    --gds build/pingo_slice/final.gds
exec $::env(PYTHON_EXE) flow/pingo_gse/picture.py $out/final.def $out/final.png --lef $slice_lef

# parasitics and timing
# ASAP7 has one set of extraction rules, so a single SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/final.spef
}
top_report final
report_clock_skew > $out/reports/final_clock_skew.txt
