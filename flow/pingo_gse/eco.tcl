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
# slew over the limit that the repair below works to
set_max_transition 300 [current_design]
set slew_pins [sta::max_slew_violation_count]
puts "eco_start: $slew_pins pins over 300 ps of slew"
if {$slew_pins > 0} {
    set clean 0
}
if {$clean} {
    puts "eco: no setup, hold or slew miss on the routed layout, nothing to repair"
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
            lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]\
                [[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# repair
# Repair times the routed layout on the extracted parasitics, and the nets that it changes on placement estimates.
# A layout loaded from its database has no global routes, and repair on estimates from a global route stopped at the
# first change with RSZ-0074 (run pd-top-5). Fill comes out first so that repair and legalizing find their rows free,
# and goes back in after routing.
set before [eco_net_pins]
remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $out/route.spef
}
# The flow's own slew limit of 250 ps (see top_read_sdc) let design repair insert 257 buffers on pd-top-25's routed
# layout, where sign-off found 26 pins over its 320 ps, and legalizing that many cells in full spine rows moved
# them by up to 102 um. The routed layout is repaired to 300 ps, the sign-off limit less a margin.
set_max_transition 300 [current_design]
repair_design
top_report eco_design

# The worst setup paths start at gat_ready, which no sizing reaches (see the run records), and repair kept trying
# them, so each endpoint has a bounded number of passes.
# Paths into the slices get 50 ps more, as at global route (see flow/pingo_gse/route.tcl).
set_clock_uncertainty -setup 80 [get_pins u_slice_*/clk]
if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 50 -skip_buffer_removal} message]} {
    puts "eco: setup repair stopped: $message"
}
unset_clock_uncertainty -setup [get_pins u_slice_*/clk]
top_report eco_setup
# The flow's timer read hold at FF within 0.1 ps of the sign-off run on pd-top-25 (-13.7 against -13.8 ps), once
# the routed parasitics are read for each corner. At a 15 ps margin, repair inserted 1,067 hold buffers there for 24
# failing endpoints, and the reroute of 2,909 nets did not converge within a session, so the margin is 3 ps.
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 15} message]} {
    puts "eco: functional hold repair stopped: $message"
}
# The scan_en tree is constant in the functional mode, so its slew is repaired under the shift constraints.
top_read_sdc shift
set_propagated_clock [all_clocks]
set_max_transition 300 [current_design]
if {[catch {repair_design} message]} {
    puts "eco: shift design repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 15} message]} {
    puts "eco: shift hold repair stopped: $message"
}
top_read_sdc
set_propagated_clock [all_clocks]
top_report eco_repaired

# Only the cells that repair added or resized are legalized. When legalizing moved the others as well (by up to
# 105 um in trial K4), a moved register's pin under the routed wires had no access point (DRT-1231).
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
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
        $net clearGuides
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"

# The global router takes every other net's route back from its guides and routes the changed ones.
set_routing_layers -signal M2-M8 -clock M5-M8
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M8 1.0
global_route -congestion_iterations 10 -allow_congestion -resistance_aware -verbose \
    -congestion_report_file $out/reports/congestion_eco.rpt
top_routing_layers
top_guides_to_m7
# Detailed routing can stop with DRT-1231, a pin without an access point, on a register that repair did not touch,
# when the wires of its neighbours' nets stay where a new or resized cell now stands (trial K5). The wires of every
# net of that pin's instance are then taken off and routing starts again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $route_end_iter -verbose 1} \
        message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin_name] || $attempt >= 8} {
        error "eco: detailed routing stopped: $message"
    }
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
        error "eco: detailed routing stopped on $pin_name, an instance that the database does not hold"
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: attempt $attempt stopped on $pin_name with no access point, wires of $cleared nets taken off"
}
puts "eco: [drt::detailed_route_num_drvs] violations after detailed routing"
filler_placement $kit_fill_cells
global_connect
check_placement

flow_save pingo_gse eco
