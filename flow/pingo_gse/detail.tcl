source flow/pingo_gse/top.tcl
top_load global_route {ss ff}
set_dont_use $kit_dont_use
# The global route's guides are in the database, and detailed routing keeps to M2 to M7.
top_routing_layers

# The north pins' access guides that the global router left on M8 are moved to M7, the pins' own layer, because
# detailed routing stops on a guide outside its range (DRT-0155).
set m7 [[ord::get_db_tech] findLayer M7]
set moved 0
foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "M8"} {
            odb::dbGuide_create $net $m7 $m7 [$guide getBox] [$guide isCongested]
            odb::dbGuide_destroy $guide
            incr moved
        }
    }
}
puts "route: $moved guides moved from M8 to M7"

# fill ahead of detailed routing
# Decap cells placed into a routed layout can break spacing to its wires, so the rows are filled first.
filler_placement $kit_fill_cells
global_connect
check_placement

# detailed route
# ROUTE_END_ITER bounds the router's iterations for a first dirty layout; the full count is the default. A
# violation report is written after every iteration, so that where the violations lie can be read during the run.
set end_iter 64
if {[info exists ::env(ROUTE_END_ITER)]} {
    set end_iter $::env(ROUTE_END_ITER)
}
puts "route: detailed routing up to iteration $end_iter"
detailed_route -output_drc build/pingo_gse/reports/route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $end_iter -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
global_connect
flow_save pingo_gse route

# parasitics and timing of the routed layout
# The database is saved first, because extraction drops the router's patches.
set ::clock_tree_built 1
top_read_sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef build/pingo_gse/route.spef
foreach corner {ss ff} {
    read_spef -corner $corner build/pingo_gse/route.spef
}
top_report route
