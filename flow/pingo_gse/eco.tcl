source flow/pingo_gse/top.tcl
top_load route {ss ff}

# A pass that takes the routed layout as it stands (ECO_SKIP=1) saves it unchanged.
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP)} {
    puts "eco: skipped, the routed layout is saved as it is"
    flow_save pingo_gse eco
    exit
}

set ::clock_tree_built 1
top_read_sdc
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
top_routing_layers
set block [ord::get_db_block]
set out build/pingo_gse


# parasitics of the routed layout, extracted at the end of routing
# Extraction in this session would drop the router's patches from the database that is saved below.
foreach corner {ss ff} {
    read_spef -corner $corner $out/route.spef
}
top_report eco_start

set clean 1
foreach {corner min_max} {ss max ss min ff min} {
    if {[sta::worst_slack_scene $corner $min_max] < 0} {
        set clean 0
    }
}
if {$clean} {
    puts "eco: no setup or hold miss on the routed layout, nothing to repair"
    flow_save pingo_gse eco
    exit
}

# each net as its pins and their places, to find the wires that repair changes
proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# repair
# Fill comes out first so that repair and legalizing find their rows free, and goes back in after routing.
set before [eco_net_pins]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
top_read_sdc shift
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
top_read_sdc
set_propagated_clock [all_clocks]
detailed_placement
global_connect

# The detailed router keeps a net's old wires, so every net whose pins changed or moved loses them first.
set after [eco_net_pins]
set rerouted 0
dict for {name items} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $items} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/congestion_eco.rpt
detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: [drt::detailed_route_num_drvs] violations after detailed routing"
filler_placement $kit_fill_cells
global_connect
check_placement

flow_save pingo_gse eco
