source flow/pingo_gse/top.tcl
top_load cts {ss ff}
top_scale_layer_rc
# The signal wire of the placement estimate, on which this stage repairs hold, takes the same scale. Unscaled,
# pd-top-28's hold repair put four hold buffers on sca_data[321] that the scaled global route estimate then read
# at -58.2 ps of setup.
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} [exec cat $kit_rc_script] \
        -> route_wire_resistance route_wire_capacitance]} {
    error "route: no signal wire RC in $kit_rc_script"
}
set_wire_rc -signal -resistance [expr {$route_wire_resistance * 1.185}] \
    -capacitance [expr {$route_wire_capacitance * 1.185}]
set ::clock_tree_built 1
top_read_sdc
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
top_routing_layers
file mkdir build/pingo_gse/reports

# The clock tree's nets carry a double-spacing rule. With them the global router kept finding overflow in the spine
# and took the rule off one clock net at a time (GRT-0273), each time routing again, for over 30 minutes. The rule is
# taken off every net here, and the adjustment lowered from 0.25 to 0.10 so that the spine keeps more of its tracks.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "route: non-default rule taken off $ndr_nets nets"
set_global_routing_layer_adjustment M2-M7 0.10

# The global router blocks the top routing layer over a macro whose obstructions reach the layer below it, so with
# M7 on top it found no M7 over the slices (overflow 211,015, all over the upper slice row). It is given M8 with no
# capacity, which leaves M7 open over the slices, and the range goes back to M7 ahead of detailed routing.
# Clock nets keep to M5 and above here too, as top_routing_layers says.
set_routing_layers -signal M2-M8 -clock M5-M8
set_global_routing_layer_adjustment M8 1.0
# Over the slices M7 is the only layer, and the north pins' nets cross the upper slice row on it at about the
# pins' own density, so it keeps all its tracks.
set_global_routing_layer_adjustment M7 0.0

# global route and its overflow
# The router assigns layers by resistance for the nets of the worst paths. Without it, long spine nets stayed on M2
# to M4 at 36 to 46 ohm/um, 0.8 to 1 ps/um with their repeaters, and the same clock tree database of pd-top-13 lost
# setup from -163.3 ps at the clock tree to -576.2 ps; with it -240.8 ps (SS), -57.9 against -385.9 ps at FF, in
# 17 minutes against 13.
# The router is allowed to finish with congestion so that the overflow can be reported; the run stops below
# before any detailed routing if some is left.
proc top_global_route {args} {
    utl::teeStringBegin
    global_route -congestion_iterations 10 -allow_congestion -resistance_aware -verbose {*}$args
    set log [utl::teeStringEnd]
    set overflow ""
    foreach line [split $log "\n"] {
        if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        error "route: no congestion report in the global router's output"
    }
    return $overflow
}

set overflow [top_global_route -congestion_report_file build/pingo_gse/reports/congestion.rpt]
estimate_parasitics -global_routing
puts "route: global route overflow $overflow"
# A few hundred overflowing edges are left to the detailed router, which moves wires by a track or two. Above
# 1,000 the stage stops before repair. With layers assigned by resistance, pd-top-18 overflowed by 769 edges, all
# on the horizontal layers across the middle of the spine, where the west and east halves' nets cross.
set route_overflow_limit 1000
if {$overflow > $route_overflow_limit} {
    top_report global_route
    flow_save pingo_gse global_route
    error "route: $overflow overflow after global route, so detailed routing is not started"
}

# clock balance and repair on global route parasitics
# Run pd-top-4 was routed as the clock stage left it, and lost 300 ps of setup from the clock stage to the global
# route (trial D: -56 to -350 ps at SS). On trial D's global route the taps of the H-tree had spread from 18 to 78 ps,
# latest in the middle of the spine, and the registers had moved 150 ps later against the slices. The clock nets are
# held while repair runs, as in the clock stage.
top_report global_route_unrepaired
source flow/pingo_gse/clock_balance.tcl
balance_clock [top_slice_insertion]
balance_trees
balance_clock [top_slice_insertion]
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getName] in {clk pclk}} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}
# Edits made outside the resizer leave their nets on the estimator's list of stale nets, which an estimate from the
# global route does not clear, and repair then refuses to start (EST-0104). An estimate from placement clears it.
estimate_parasitics -placement
estimate_parasitics -global_routing

# Repair reroutes the nets that it changes by itself; the placement that follows each step goes between the
# router's incremental calls.
proc route_legalize {args} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -resistance_aware {*}$args
    estimate_parasitics -global_routing
}
# A repair that stops is reported and the stage goes on, so that the layout is routed as it stands.
if {[catch {repair_design} message]} {
    puts "route: design repair stopped: $message"
}
# The functional mode holds scan_en constant, so its tree's slew is repaired under the shift constraints, where only
# the scan flops' own SE pins are held: pd-top-22's sign-off found 120 pins over the slew limit at SS on that tree
# (the SE pins of lane 3's clock gate copies at 487 ps), which the clock stage had repaired on placement estimates.
top_read_sdc shift
set_propagated_clock [all_clocks]
if {[catch {repair_design} message]} {
    puts "route: shift design repair stopped: $message"
}
top_read_sdc
set_propagated_clock [all_clocks]
route_legalize

# timing repair on the global route
# Detailed routing starts only with hold repaired and setup close, so the routed ECO makes small changes alone.
# Setup repair is bounded by passes: on trial E, before the resistance-aware layers, it gained 5 ps in 20 minutes.
top_report global_route_design
# The estimate takes the routing layers' scale (top_scale_layer_rc), and the margin covers the spread of the route's
# loss around it: the worst endpoint lost 65.7 ps in the measurement where the median lost 1.8 ps.
set_clock_uncertainty -setup $top_slice_setup_uncertainty [get_pins u_slice_*/clk]
if {[catch {repair_timing -setup -setup_margin 20 -repair_tns 50 -max_passes 5 -skip_buffer_removal} message]} {
    puts "route: setup repair stopped: $message"
}
unset_clock_uncertainty -setup [get_pins u_slice_*/clk]
route_legalize
top_report global_route_setup
# Hold repair works on placement estimates. On global route parasitics it reran the router for every buffer that it
# tried and had not finished its first pass after 30 minutes on pd-top-20, with 1,639 endpoints to repair. The
# placement estimate gives the wires less delay than the route, so the repair it makes errs on the safe side. It
# runs inside the router's incremental pass, which must see the nets that it adds: started after it, the
# legalizer's first move stopped pd-top-21 with a segmentation fault in the router's callback.
global_route -start_incremental
estimate_parasitics -placement
# The core inputs get 15 ps more hold margin than the rest, as an earlier minimum delay for this repair alone. The
# routed clock reaches the port registers later against the mean register arrival than the estimate does: on
# pd-top-25, sca_data into u_scatter.port_data met hold at FF to -1.8 ps at global route and missed by 13.8 ps in
# sign-off, where the input's minimum delay of 0 counts from a register at the mean arrival and the port register
# was clocked 65 ps after it. The margin was 35 ps while flat timing counted port delays from the slices' registers
# too (see scripts/flat_sdc.tcl).
set route_core_inputs [get_ports {rec_data[*] rec_valid gat_ready sca_data[*] sca_index[*] sca_valid ld_data[*] \
    ld_index[*] ld_valid drn_ready}]
set_input_delay {*}[at_mean_arrival clk] -min -15 $route_core_inputs
# A buffer on a net that lies wholly in the north strip is legalized in the spine, since the strip's rows are full,
# and the net then crosses the upper slices twice (ld_index[10] to u_load.port_index[10] at -127.7 ps on pd-top-31's
# global route, with two such buffers). Those nets are held, so that the repair buffers the net that leaves the strip.
set block [ord::get_db_block]
set strip_bottom [expr {[[$block getDieArea] yMax] - round($floorplan_strip_height * [$block getDbUnitsPerMicron])}]
set strip_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] == 0} {
        continue
    }
    set inside 1
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getBBox] yMin] < $strip_bottom} {
            set inside 0
            break
        }
    }
    if {$inside} {
        $net setDoNotTouch 1
        lappend strip_nets $net
    }
}
puts "route: [llength $strip_nets] nets inside the north strip held through hold repair"
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10} message]} {
    puts "route: hold repair stopped: $message"
}
foreach net $strip_nets {
    $net setDoNotTouch 0
}
top_read_sdc
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware
estimate_parasitics -global_routing

foreach net $clock_nets {
    $net setDoNotTouch 0
}
route_legalize -congestion_report_file build/pingo_gse/reports/congestion_repair.rpt
global_connect
check_placement

top_routing_layers
top_report global_route
flow_save pingo_gse global_route

# Setup usually gains a few tens of ps from global to detailed routing, not more, so a run that is further off than
# the floor stops here instead of spending the detailed route on it. The first full pass routes whatever its slack, so
# that sign-off reports exist to close from.
set route_setup_floor_ps -1000
set setup_ps [expr {[sta::worst_slack_scene ss max] * 1e12}]
puts [format "route: setup slack %.1f ps at SS after global route" $setup_ps]
if {$setup_ps < $route_setup_floor_ps} {
    error [format "route: setup slack %.1f ps at SS after global route, under the floor of %.0f ps, so detailed\
        routing is not started" $setup_ps $route_setup_floor_ps]
}

# ASAP7's LEF has no antenna rules, so this finds nothing today. It stays so that a kit with rules is repaired.
repair_antennas
