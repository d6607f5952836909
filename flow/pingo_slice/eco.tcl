source flow/lib/flow.tcl
flow_load pingo_slice route {ss ff}
flow_dont_use
flow_routing_layers
set block [ord::get_db_block]
file mkdir build/pingo_slice/eco
set report build/pingo_slice/reports/eco_summary.txt
file delete $report

proc eco_extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
    write_spef build/pingo_slice/eco/$name.spef
    eco_read_spef $name
}

proc eco_read_spef {name} {
    foreach corner {ss ff} {
        read_spef -corner $corner build/pingo_slice/eco/$name.spef
    }
}

proc eco_summary {label} {
    set channel [open $::report a]
    foreach corner {ss ff} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $paths {
                set total [expr {$total + [get_property $path slack]}]
            }
            set worst [get_property [find_timing_paths -path_delay $delay -scenes $corner] slack]
            puts $channel [format "%-6s %-2s %-5s wns %7.1f ps  tns %8.1f ps  %d endpoints" \
                $label $corner $check $worst $total [llength $paths]]
        }
    }
    close $channel
}

# timing on the routed wires
# The SPEF is read ahead of the SDC. The port delays count from the register whose clock arrival is nearest the
# mean, and that register is chosen on the wires that are loaded when the SDC is read. It is read again after the
# SDC, because a port load set later is not timed until then.
eco_extract route
set ::clock_tree_built 1
flow_read_sdc pingo_slice
set_propagated_clock [all_clocks]
eco_read_spef route
eco_summary before

# repair
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# A long net of the placement can pass the slew limit at SS by a few ps once extracted.
repair_design -slew_margin 10 -cap_margin 10

# The whole block is routed again below, which took 32 ps from the slack that repair reached here, so the margin is
# wide.
repair_timing -setup -setup_margin 50 -max_utilization 70 -skip_buffer_removal
repair_timing -hold -hold_margin 8 -max_utilization 70 -max_buffer_percent 40

# endpoints that repair left
# Repair can leave a few hold misses (RSZ-0064). Each gets a delay cell ahead of its pin, where its setup slack
# allows one.
set delay_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_R] 0]
unset_dont_use $delay_cell
set index 0
foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 0] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || [get_property $pin slack_max] < 50} {
            puts "eco: [get_full_name $pin] left at [get_property $path slack] ps"
            continue
        }
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$index -net_name eco_hold_$index
        incr index
    }
}
puts "eco: $index delay cells inserted"

# legalize new and resized cells only
set_placement_padding -global -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# The repairs of the earlier stages left cells closer than the padding, so the check runs without it.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# reroute
# The incremental global route of a database read from disk reported the congestion too high (GRT-0232) once every
# wire was gone, so the block is routed again as a whole: every signal wire is removed and a full global route
# gives the guides.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -congestion_iterations 30 -congestion_report_file build/pingo_slice/reports/congestion_eco.rpt
set_thread_count [flow_threads]
detailed_route -output_drc build/pingo_slice/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# fill and supplies
filler_placement $kit_fill_cells
global_connect
check_placement
flow_save pingo_slice eco

# timing after
eco_extract eco
eco_summary after
flow_report pingo_slice eco
puts [exec cat $report]
