source flow/lib/flow.tcl
source flow/pingo_gse/setup.tcl

proc top_read_libraries {corners} {
    flow_read_libraries $corners
    foreach corner $corners {
        read_liberty -corner $corner $::slice_libs($corner)
    }
}

proc top_load {stage {corners ss}} {
    set_thread_count [flow_threads]
    top_read_libraries $corners
    read_db build/pingo_gse/$stage.odb
    source $::kit_rc_script
}

# A name with its brackets escaped, the form in which the database keeps most bracketed names (the slice's register
# ret_data_reg\[0\] and its port net f_addr\[0\]; the top's port nets, such as rec_data[115], are kept plain),
# where the timer prints them plain (ret_data_reg[0]).
proc top_db_name {name} {
    return [string map {\[ \\[ \] \\]} [string map {\\[ [ \\] ]} $name]]
}

# A net or instance of the loaded database by its name as the timer or a router report prints it: the name as it
# stands, then with its brackets escaped. A name found in neither form is an error, or with missing "null" gives NULL.
proc top_find {kind name {missing error}} {
    set method [dict get {net findNet inst findInst} $kind]
    set block [ord::get_db_block]
    set object [$block $method $name]
    if {$object eq "NULL"} {
        set object [$block $method [top_db_name $name]]
    }
    if {$object eq "NULL" && $missing ne "null"} {
        error "top_find: $name is not a $kind of [$block getName]"
    }
    return $object
}

# The top's long nets extract at 1.185 times the wire capacitance of the global route's estimate (pd-top-26, make
# top-rc-correlation), against 1.054 on the slice. Scaling the routing layers' resistance and capacitance by that
# moved the median slack change from estimate to extraction from -45.8 to -1.8 ps in the same measurement. The
# global route stage and the correlation take the scale; the clock stage keeps the kit's values, against which
# the tree's taps were balanced.
proc top_scale_layer_rc {{scale 1.185}} {
    set channel [open $::kit_rc_script]
    set text [read $channel]
    close $channel
    set scaled 0
    foreach {line layer resistance capacitance} [regexp -all -inline -line \
            {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)$} $text] {
        set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] \
            -capacitance [expr {$capacitance * $scale}]
        incr scaled
    }
    if {$scaled != 6} {
        error "top_scale_layer_rc: $scaled of the routing layers M2 to M7 found in $::kit_rc_script"
    }
}

# The flow times the functional mode. Its scan_en tree would not close at the core period, so the chains' hold is
# repaired in a separate pass under the shift constraints after the clock tree is built.
# A second read_sdc in a session only adds to the first, so the case analysis of the mode before is taken off. Clocks
# and port delays of the same names are replaced by the new read.
proc top_read_sdc {{mode func}} {
    if {[info exists ::top_sdc_mode]} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        if {$::top_sdc_mode eq "shift"} {
            unset_case_analysis [top_scan_enable_pins]
        }
    }
    read_sdc constraints/pingo_gse.$mode.sdc
    set ::top_sdc_mode $mode
    # The slice's timing view puts no slew limit on its pins, and a broadcast net that spans four slices reached
    # them at 550 ps, so repair works to a limit of its own.
    set_max_transition 250 [current_design]
}

# A slice's registers are clocked this long after its clock pin: the latest clock tree path of the pin in its SS
# view. The earliest path is the SRAM clocks, which lead the registers on purpose, so it is not used.
proc top_slice_insertion {} {
    set channel [open $::slice_libs(ss)]
    set text [read $channel]
    close $channel
    if {![regexp {pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} \
            $text -> insertion]} {
        error "no clock tree path on the clk pin of $::slice_libs(ss)"
    }
    return $insertion
}

# Paths into the slices are repaired with this setup uncertainty on the slices' clock pins, 10 ps over the SDC's.
# The slice's timing view holds its checks at the input slew limit and with the derates inside the slice, and the
# 10 ps cover the rest of the difference to flat timing.
set top_slice_setup_uncertainty 40

proc top_scan_enable_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && name == SE"]
}

# Clock nets keep to M5 and above, whose resistance (12 to 19 ohm/um) is close to the M5 wire that the clock stage
# builds the tree against, and whose horizontal layer, M6, is less crowded in the spine than M4. On M2 and M3 (36 to
# 46 ohm/um) the global route of run pd-top-3b put the gated and the ungated trees 260 ps apart at SS. On the same
# clock tree of pd-top-11, M5 to M7 left the H-tree's taps 74 ps apart after global route against 96 ps with M4 to
# M7, and setup at -308.8 ps against -442.9 ps before repair, but -323.5 ps against -280.8 ps after it (trial R), so
# the choice is judged again on the next global route.
proc top_routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M5-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}

# The north pins' access guides that the global router left on M8 are moved to M7, the pins' own layer, because
# detailed routing stops on a guide outside its range (DRT-0155).
proc top_guides_to_m7 {} {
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
}

# Run pd-top-5 came down to 2 violations at the seventh iteration and stayed there, so later iterations are left
# to the ECO stage's repair. ROUTE_END_ITER changes the bound.
set route_end_iter 20
if {[info exists ::env(ROUTE_END_ITER)]} {
    set route_end_iter $::env(ROUTE_END_ITER)
}

# clock pins below a clock tree node, through buffers and clock gates
proc clock_sinks_below {inst} {
    set pins {}
    set stack [list $inst]
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set output [$inst findITerm GCLK]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            lappend pins "[$inst getName]/CLK"
            continue
        } else {
            set output [$inst findITerm Y]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend stack [$iterm getInst]
            }
        }
    }
    return $pins
}


# mean SS arrival of a list of pins
proc clock_mean {pins corner} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [flow_arrival $pin $corner]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : ""}]
}

# clock pins of the registers at the north ports, the ones that the port skew limit judges, found through the gates
# and buffers between a port and its first registers
proc top_port_register_clocks {} {
    set clocks {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^(rec|gat|sca|ld|drn)_} [$bterm getName]] || [set net [$bterm getNet]] eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list $net]
        set seen [dict create [$net getName] 1]
        for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$forward != [$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [string match ICG* [$master getName]]} {
                        continue
                    }
                    if {[$inst findITerm CLK] ne "NULL"} {
                        dict set clocks "[$inst getName]/CLK" 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set other_net [$other getNet]
                        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}
                                || $forward != [$other isOutputSignal] || [dict exists $seen [$other_net getName]]} {
                            continue
                        }
                        dict set seen [$other_net getName] 1
                        lappend next $other_net
                    }
                }
            }
            set nets $next
        }
    }
    return [dict keys $clocks]
}

proc top_report {stage} {
    set path build/pingo_gse/reports/$stage.txt
    file mkdir [file dirname $path]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}
                && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr cells
        }
    }
    set channel [open $path w]
    puts $channel "$stage: $cells cells"
    foreach scene [sta::scenes] {
        foreach {check min_max} {setup max hold min} {
            puts $channel [format "%s: %s %s wns %.1f tns %.1f ps" $stage $scene $check \
                [expr {min(0, [sta::worst_slack_scene $scene $min_max]) * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]]
        }
    }
    # clock insertion at SS, planned at 0.60 ns of mean register arrival (see the plan, Clocking)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        puts $channel [format "%s: clk mean register arrival %.1f ps at SS" $stage [mean_clock_arrival clk ss]]
        set early ""
        set late ""
        foreach pin [top_port_register_clocks] {
            set arrival [flow_arrival $pin ss]
            if {$arrival ne ""} {
                set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
                set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
            }
        }
        if {$early ne ""} {
            puts $channel [format "%s: north port registers clocked from %.1f to %.1f ps at SS" $stage $early $late]
        }
        # Sign-off holds clock pins to 60 ps at TT, which the flow does not load; SS is the upper bound here.
        set worst 0.0
        set worst_pin ""
        foreach pin [get_pins -quiet -hierarchical */CLK] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts $channel [format "%s: worst clock pin slew %.1f ps at SS (%s)" $stage $worst $worst_pin]
    }
    close $channel
    report_worst_slack -max -digits 1 >> $path
    if {[catch {report_clock_latency -clocks clk -scenes ss -digits 1 >> $path} message]} {
        puts "$stage: no clock latency report: $message"
    }
    report_worst_slack -min -digits 1 >> $path
    report_design_area >> $path
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $path
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
    puts [exec grep "^$stage:" $path]
}
