# Vt swaps on the routed layout of an ECO round, timed on its own extraction (build/pingo_gse/STAGE.spef)
# Repair inserts and times its new nets on placement estimates, and on pd-top-26 the routed change read 52.4 ps
# worse at SS than the repair's last report. A swap between flavours changes no wire, so every figure here is read
# on extracted parasitics, and the layout needs no routing afterwards.
source flow/pingo_gse/top.tcl
set stage [lindex {eco eco2} [expr {([info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1) - 1}]]
top_load $stage {ss ff}
set ::clock_tree_built 1
top_read_sdc
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
# Without the routing layers set, the global router's callback stopped the session at repair's first swap (signal 11
# in GRouteDbCbk::instItermsDirty, trial D).
top_routing_layers
set out build/pingo_gse

proc eco_vt_read_parasitics {} {
    foreach corner {ss ff} {
        read_spef -corner $corner build/pingo_gse/$::stage.spef
    }
}

# the fastest flavour of a cell, or the cell itself
proc eco_vt_fastest {master} {
    if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast] && [llength [get_lib_cells -quiet */$fast]]} {
        return $fast
    }
    return $master
}

# repair's own estimate for the nets that it touches, overridden by the extraction
estimate_parasitics -placement
eco_vt_read_parasitics
top_report ${stage}_vt_start

# slew
# The driver of each pin over 300 ps, the sign-off limit less a margin, takes its fastest flavour.
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set swapped 0
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set fast [eco_vt_fastest $master]
        if {$fast ne $master} {
            replace_cell $cell [lindex [get_lib_cells */$fast] 0]
            incr swapped
        }
    }
}
puts "${stage}_vt: $swapped drivers of pins over 300 ps of slew swapped to their fastest flavour"

# setup, with the slices' 50 ps as in the ECO stage
# Each pass gives every cell on the worst path of each failing endpoint its fastest flavour. Repair's own Vt swap
# stopped this session in the global router's callback (signal 11 in GRouteDbCbk::instItermsDirty, trial D), so the
# swaps are made here; registers, clock gates and the slices keep theirs.
# The passes work to 5 ps, above the 1.5 ps by which sign-off read trial D's worst input path (ld_data[45] into
# u_load.port_data, -1.2 ps) below the flow's extraction (+0.3 ps).
set vt_margin 5
proc eco_vt_swap_paths {} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $::vt_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_property $pin direction} direction] || $direction ne "output"
                    || [catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} {
                continue
            }
            set master [get_property $cell ref_name]
            if {[regexp {^(SDF|DFF|ICG|pingo_slice|fakeram|fakeregfile)} $master]} {
                continue
            }
            set fast [eco_vt_fastest $master]
            if {$fast ne $master} {
                replace_cell $cell [lindex [get_lib_cells */$fast] 0]
                incr swapped
            }
        }
    }
    return $swapped
}

set_clock_uncertainty -setup $top_slice_setup_uncertainty [get_pins u_slice_*/clk]
for {set pass 1} {$pass <= 10} {incr pass} {
    set wns [sta::worst_slack_scene ss max]
    if {$wns * 1e12 >= $vt_margin} {
        puts [format "${stage}_vt: pass %d finds %.1f ps of setup slack at SS" $pass [expr {$wns * 1e12}]]
        break
    }
    set swapped [eco_vt_swap_paths]
    puts [format "${stage}_vt: pass %d starts at %.1f ps of setup slack at SS and swaps %d cells" $pass \
        [expr {$wns * 1e12}] $swapped]
    if {$swapped == 0} {
        break
    }
}
unset_clock_uncertainty -setup [get_pins u_slice_*/clk]
eco_vt_read_parasitics
set_max_transition 300 [current_design]
puts "${stage}_vt: [sta::max_slew_violation_count] pins over 300 ps of slew"
top_report ${stage}_vt

flow_save pingo_gse $stage
