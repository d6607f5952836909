# Clock nets that the ECO rounds' routes detoured are routed again alone (stage eco_clock, from the second round's
# database), in a session of its own each time, like an ECO round's route (see mk/top.mk).
# pd-top-30's first round took the short signal nets around the routed layout's six violations off and routed them
# again, and the router, repairing around them, took the clock gate net
# u_output_fifo.g_entry[0].g_lane[5].lane_clock_part_3 (one ICGx5 and 12 registers) from 48.7 to 129.6 um of wire,
# 91.8 um of it on M7, so that its registers' clock slew read 118.6 ps at SS and 82.5 ps at TT, where sign-off allows
# 60 ps at TT. Four more clock gate nets beside it grew from about 18 to 60 to 83 um.
# flow/pingo_gse/clock_detours.py lists every clock net that grew by over 40 um and to over twice its length in the
# routed layout; their wires and guides are taken off, the global router gives them new guides, and the detailed
# router routes them. Nothing is placed or resized, so no access point changes; an instance that stops detailed
# routing on a pin without an access point (DRT-1231) is listed in build/pingo_gse/eco_clock_access.txt, the session
# exits with status 3, and the next one takes its nets' wires off too.
source flow/pingo_gse/top.tcl
set out build/pingo_gse
set stage eco_clock
set detours $out/eco_clock_nets.txt
top_load eco2 {ss ff}
set block [ord::get_db_block]

# DETOURS: net, routed length before the ECO and after it (um)
set names {}
set channel [open $detours]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+) ([0-9.]+) ([0-9.]+)$} $line -> name before after]} {
        error "$stage: unparsed line in $detours: $line"
    }
    lappend names $name
}
close $channel

if {![llength $names]} {
    puts "$stage: no clock net detoured; the second round's layout is kept as it is"
    flow_save pingo_gse $stage
    file copy -force $out/eco2.spef $out/$stage.spef
    exit
}

set cleared 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$stage: $name in $detours is not a net of the second round's database"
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
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$stage: $name in $out/${stage}_access.txt is not an instance of the second round's database"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr access_nets
        }
    }
}
puts "$stage: wires and guides of $cleared detoured clock nets taken off, and the wires of $access_nets nets of\
    [llength $listed] listed instances"

# guides for the nets without a wire, with the ECO rounds' settings (flow/pingo_gse/eco.tcl)
set_routing_layers -signal M2-M8 -clock M5-M8
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M8 1.0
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
