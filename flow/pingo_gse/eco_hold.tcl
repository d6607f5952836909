# Hold after the detour stage, by Vt swaps to slower flavours, timed on the stage's extraction (build/pingo_gse/
# eco_detour.spef), in a session of its own.
# An ECO round's hold repair works on placement estimates for the nets that it adds, and its route can move the
# hold paths again: in the run of 11b8928 the second round's routed change read -8.3 ps of hold at FF on an input
# (sca_data[476] to u_scatter.port_data[476]), which a third round would have repaired only with another route. A
# swap between flavours changes no wire, so the extraction stays valid and the layout needs no routing afterwards.
# Each pass takes the worst hold path of every endpoint under the target, at SS and FF, and gives each of its data
# cells with room for setup the next slower flavour (SLVT to LVT, LVT to RVT); registers, clock gates, the slices,
# the clock tree and the cells that the kit's don't-use list names keep theirs.
source flow/pingo_gse/top.tcl
set stage eco_detour
set out build/pingo_gse
top_load $stage {ss ff}
set ::clock_tree_built 1
top_read_sdc
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
# Without the routing layers set, the global router's callback stopped a session at its first swap (eco_vt.tcl).
top_routing_layers
foreach corner {ss ff} {
    read_spef -corner $corner $out/$stage.spef
}
top_report eco_hold_start

# The target is the ECO rounds' hold margin (flow/pingo_gse/eco.tcl). A cell is swapped only where every path
# through it has this much setup slack at SS, more than a flavour step of any one cell costs there, and its output
# slew at SS stays well under the ECO's 300 ps limit, since the slower flavour drives more weakly.
set hold_target 3.0
set setup_guard 25.0
set slew_guard 150.0
set_max_transition 300 [current_design]
set slew_pins_before [sta::max_slew_violation_count]

# the next slower flavour of a cell, or the cell itself
proc eco_hold_slower {master} {
    foreach {from to} {SL L L R} {
        if {[regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" slow]} {
            if {[llength [get_lib_cells -quiet */$slow]]} {
                return $slow
            }
            return $master
        }
    }
    return $master
}

proc eco_hold_pass {} {
    set swapped 0
    set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $::hold_target]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_property $pin direction} direction] || $direction ne "output"
                    || [catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} {
                continue
            }
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {[regexp {^(SDF|DFF|ICG|pingo_slice|fakeram|fakeregfile)} $master]
                    || [regexp {xp|x1p} $master] || [regexp {^(clock_|clkbuf_)} $name]} {
                continue
            }
            set slow [eco_hold_slower $master]
            if {$slow eq $master} {
                continue
            }
            set setup [get_property $pin slack_max]
            set slew [get_property $pin slew_max]
            if {![string is double -strict $setup] || ![string is double -strict $slew]} {
                error "eco_hold: slack or slew of [get_full_name $pin] reads '$setup', '$slew'"
            }
            if {$setup < $::setup_guard || $slew > $::slew_guard} {
                continue
            }
            replace_cell $cell [lindex [get_lib_cells */$slow] 0]
            incr swapped
        }
    }
    return [list [llength $paths] $swapped]
}

set_clock_uncertainty -setup $top_slice_setup_uncertainty [get_pins u_slice_*/clk]
for {set pass 1} {$pass <= 6} {incr pass} {
    set wns [expr {min([sta::worst_slack_scene ss min], [sta::worst_slack_scene ff min]) * 1e12}]
    if {$wns >= $hold_target} {
        puts [format "eco_hold: pass %d finds %.1f ps of hold slack at SS and FF" $pass $wns]
        break
    }
    lassign [eco_hold_pass] endpoints swapped
    puts [format "eco_hold: pass %d starts at %.1f ps of hold slack, %d endpoints under %.1f ps, swaps %d cells" \
        $pass $wns $endpoints $hold_target $swapped]
    if {$swapped == 0} {
        break
    }
}
unset_clock_uncertainty -setup [get_pins u_slice_*/clk]
foreach corner {ss ff} {
    read_spef -corner $corner $out/$stage.spef
}
set_max_transition 300 [current_design]
puts "eco_hold: [sta::max_slew_violation_count] pins over 300 ps of slew ($slew_pins_before before the swaps)"
top_report eco_hold
flow_save pingo_gse $stage
