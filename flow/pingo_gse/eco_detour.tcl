# Nets that the ECO rounds' routes detoured or moved to thinner layers are routed again alone (stage eco_detour, from
# the second round's database), in a session of its own each time, like an ECO round's route (see mk/top.mk).
# pd-top-30's first round took the short signal nets around the routed layout's six violations off and routed them
# again, and the router, repairing around them, took the clock gate net
# u_output_fifo.g_entry[0].g_lane[5].lane_clock_part_3 (one ICGx5 and 12 registers) from 48.7 to 129.6 um of wire,
# 91.8 um of it on M7, so that its registers' clock slew read 118.6 ps at SS and 82.5 ps at TT, where sign-off allows
# 60 ps at TT. On pd-top-31 the second round's route took net37498 (a gather output's buffer to its port buffer)
# from 108 um of M7 to 176 um of M2 and M3, 1.5 to 7.3 kohm, and that output missed setup by 67.6 ps at SS; 149
# signal nets had lost upper layers that way. The rounds' global route gives M7 15% less capacity than the route
# stage does, where over the slices M7 is the only layer (flow/pingo_gse/route.tcl).
# flow/pingo_gse/detours.py lists every net that grew by over 40 um and to over twice its length in the routed
# layout, and every signal net whose wire resistance grew by over 200 ohm and 1.2 times; their wires and guides are
# taken off, the global router gives them new guides with the route stage's layer adjustments and the timing of the
# second round's extraction, and the detailed router routes them. Nothing is placed or resized, so no access point
# changes; an instance that stops detailed routing on a pin without an access point (DRT-1231) is listed in
# build/pingo_gse/eco_detour_access.txt, the session exits with status 3, and the next one takes its nets' wires off
# too.
source flow/pingo_gse/top.tcl
set out build/pingo_gse
set stage eco_detour
top_load eco2 {ss ff}
set block [ord::get_db_block]

# the two lists of flow/pingo_gse/detours.py: net and its length (um) or resistance (ohm) before the ECO and after it
set names {}
foreach list {eco_detour_nets.txt eco_detour_resistance.txt} {
    set channel [open $out/$list]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\S+) ([0-9.]+) ([0-9.]+)$} $line -> name before after]} {
            error "$stage: unparsed line in $out/$list: $line"
        }
        if {$name ni $names} {
            lappend names $name
        }
    }
    close $channel
}

if {![llength $names]} {
    puts "$stage: no net detoured or moved to thinner layers; the second round's layout is kept as it is"
    flow_save pingo_gse $stage
    file copy -force $out/eco2.spef $out/$stage.spef
    exit
}

# timing of the second round's extraction, for the global router's layer assignment by resistance
set ::clock_tree_built 1
top_read_sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $out/eco2.spef
}

# A route that gives a net back its upper layers makes it faster, which helps setup and slew and can break hold: on
# pd-top-31 the first pass of this stage took every listed net and met setup, but an input's net (sca_data[549])
# lost 26 ps and missed hold by 26.3 ps at FF. A signal net is taken only where hold has room, and setup fails
# through it or one of its pins is over the ECO's slew limit: the second pass took nets by setup alone, and sign-off
# found 39 pins over the slew limit, on listed nets such as the scan enables of clock gates, which func mode leaves
# untimed. A net that meets setup is left as it is: a route alone does not always give the upper layers back, and in
# the run of 11b8928 net43678 (27.7 ps of setup slack, 170 um of M2 to M5 after the rounds) came back at 271 um of
# M2 to M5, and its path missed setup by 201.1 ps at SS.
set setup_margin 0.0
set hold_margin 50.0
set slew_limit 300.0
proc detour_net_slacks {net} {
    set setup 1e30
    set hold 1e30
    set slew 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        foreach property {slack_max slack_min slew_max} {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} {
                error "detour_net_slacks: $property of [get_full_name $pin] reads $value"
            }
        }
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return [list $setup $hold $slew]
}
set taken {}
set left 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$stage: $name is not a net of the second round's database"
    }
    if {[$net getSigType] eq "CLOCK"} {
        lappend taken $name
        continue
    }
    lassign [detour_net_slacks $net] setup hold slew
    if {$hold >= $hold_margin && ($setup < $setup_margin || $slew > $slew_limit)} {
        lappend taken $name
        puts [format "%s: %s taken, setup slack %.1f ps, hold slack %.1f ps, slew %.1f ps" $stage $name $setup $hold \
            $slew]
    } else {
        incr left
        if {$slew > $slew_limit} {
            puts [format "%s: %s left with %.1f ps of slew, hold slack %.1f ps" $stage $name $slew $hold]
        }
    }
}
puts "$stage: [llength $taken] of [llength $names] listed nets taken; $left signal nets left as they are, with hold\
    slack under $hold_margin ps, or setup slack of $setup_margin ps or more and no pin over $slew_limit ps of slew"
set names $taken
if {![llength $names]} {
    puts "$stage: no net taken; the second round's layout is kept as it is"
    flow_save pingo_gse $stage
    file copy -force $out/eco2.spef $out/$stage.spef
    exit
}

set cleared 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$stage: $name is not a net of the second round's database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    incr cleared
}
set listed {}
if {[file exists $out/${stage}_access.txt]} {
    set channel [open $out/${stage}_access.txt]
    set listed [split [string trim [read $channel]] "\n"]
    close $channel
}
set access_nets 0
foreach name $listed {
    set inst [top_find inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr access_nets
        }
    }
}
puts "$stage: wires and guides of $cleared detoured nets taken off, and the wires of $access_nets nets of\
    [llength $listed] listed instances"

# guides for the nets without a wire, with the route stage's layer adjustments (flow/pingo_gse/route.tcl), under
# which these nets had their upper layers
set_routing_layers -signal M2-M8 -clock M5-M8
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M7 0.0
global_route -congestion_iterations 10 -allow_congestion -resistance_aware -verbose \
    -congestion_report_file $out/reports/congestion_$stage.rpt
top_routing_layers
top_guides_to_m7

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out/reports/${stage}_drc.rpt -droute_end_iter $route_end_iter -verbose 1} \
    message]
set log [utl::teeStringEnd]
if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
        set name [file dirname $pin_name]
        if {$name in $listed} {
            error "$stage: $pin_name has no access point although its instance's wires were taken off"
        }
        set channel [open $out/${stage}_access.txt a]
        puts $channel $name
        close $channel
        puts "$stage: stopped on $pin_name with no access point; its instance is listed for the next session"
        exit 3
    }
    error "$stage: detailed routing stopped: $message"
}
puts "$stage: [drt::detailed_route_num_drvs] violations after detailed routing"
global_connect
check_placement
flow_save pingo_gse $stage
foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "$stage: $name has no wire after detailed routing"
    }
}

# The database is saved first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/$stage.spef
set ::clock_tree_built 1
top_read_sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $out/$stage.spef
}
top_report $stage
