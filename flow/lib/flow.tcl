set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/kit/kit.tcl
source $flow_dir/lib/grid.tcl

proc flow_threads {} {
    if {[info exists ::env(FLOW_THREADS)]} {
        return $::env(FLOW_THREADS)
    }
    return 8
}

proc flow_read_libraries {corners} {
    source $::kit_platform/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::kit_libs($corner) $::kit_macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc flow_read_lefs {} {
    read_lef $::kit_tech_lef
    foreach lef [concat $::kit_cell_lefs $::kit_macro_lefs] {
        read_lef $lef
    }
}

# database of a stage, with libraries, parasitics estimate and the block's own settings
proc flow_load {block stage {corners ss}} {
    set_thread_count [flow_threads]
    uplevel #0 [list source $::flow_dir/$block/setup.tcl]
    flow_read_libraries $corners
    read_db build/$block/$stage.odb
    source $::kit_rc_script
}

proc flow_save {block stage} {
    write_db build/$block/$stage.odb.new
    file rename -force build/$block/$stage.odb.new build/$block/$stage.odb
}

# The flow times shift and function together: scan_en is left free, so that the hops of every chain get hold
# repair. Sign-off holds it by case analysis in each mode. Its delays count from the mean register clock arrival
# like those of the other inputs, or hold repair would delay the whole scan_en tree by the clock insertion. Its
# setup is left out, because scan_en only changes between shift cycles of the 100 MHz test clock.
proc flow_read_sdc {block} {
    read_sdc constraints/$block.func.sdc
    unset_case_analysis [get_ports scan_en]
    set core [at_mean_arrival clk]
    set_input_delay {*}$core -max 450 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

proc flow_report {block stage} {
    set path build/$block/reports/$stage.txt
    file mkdir [file dirname $path]
    report_tns > $path
    report_wns >> $path
    report_worst_slack -max >> $path
    report_worst_slack -min >> $path
    report_design_area >> $path
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $path
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
    puts [exec head -6 $path]
}

# Scan flops and clock gates may be resized by repair, unlike in synthesis.
proc flow_dont_use {} {
    foreach pattern $::kit_dont_use {
        if {$pattern in {SDF* ICG*}} {
            continue
        }
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

proc flow_routing_layers {} {
    set_routing_layers -signal M2-M6 -clock M2-M6
    set_global_routing_layer_adjustment M2-M6 0.25
}

# latest arrival of a rising edge at a pin, in ps, at one corner
proc flow_arrival {pin_name corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $corner} {
            set arrival [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    return $arrival
}
