source flow/pingo_gse/top.tcl

# Round 1 (stage eco) starts from the routed layout and round 2 (stage eco2) from round 1's, each with the
# extraction of the layout that it starts from.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source [lindex {route eco} [expr {$round - 1}]]
set stage [lindex {eco eco2} [expr {$round - 1}]]
set out build/pingo_gse
top_load $source {ss ff}

# a stage that leaves the layout as it is, with its parasitics for the next round
proc eco_keep {} {
    global out source stage
    flow_save pingo_gse $stage
    file copy -force $out/$source.spef $out/$stage.spef
    exit
}

# A pass that takes the routed layout as it stands (ECO_SKIP=1) saves it unchanged.
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP)} {
    puts "$stage: skipped, the routed layout is saved as it is"
    eco_keep
}

set ::clock_tree_built 1
top_read_sdc
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
top_routing_layers
set block [ord::get_db_block]

# parasitics of the routed layout, extracted at the end of routing
# Extraction in this session would drop the router's patches from the database that is saved below.
foreach corner {ss ff} {
    read_spef -corner $corner $out/$source.spef
}
top_report ${stage}_start

set clean 1
foreach {corner min_max} {ss max ss min ff min} {
    if {[sta::worst_slack_scene $corner $min_max] < 0} {
        set clean 0
    }
}
# slew over the limit that the repair below works to
set_max_transition 300 [current_design]
set slew_pins [sta::max_slew_violation_count]
puts "${stage}_start: $slew_pins pins over 300 ps of slew"
if {$slew_pins > 0} {
    set clean 0
}
if {$clean} {
    puts "$stage: no setup, hold or slew miss on the routed layout, nothing to repair"
    eco_keep
}

# A cell's footprint: its master without the Vt flavour. The kit's flavours of a cell share its layout and pins, so
# a swap between them leaves every wire in place.
proc eco_footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {_ASAP7_75t} footprint
    return $footprint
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
                [eco_footprint [[$inst getMaster] getName]]"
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
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getBBox]
}
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $out/$source.spef
}
# The flow's own slew limit of 250 ps (see top_read_sdc) let design repair insert 257 buffers on pd-top-25's routed
# layout, where sign-off found 26 pins over its 320 ps, and legalizing that many cells in full spine rows moved
# them by up to 102 um. The routed layout is repaired to 300 ps, the sign-off limit less a margin.
set_max_transition 300 [current_design]
# test_mode is held by case analysis in every mode, so design repair left its net from the port to the eight
# slices' pins alone (374.5 ps of slew in pd-top-26's sign-off). Its case analysis is lifted for this repair. Five
# buffers placed by hand on trial D, one at the port and one by each column of slices, left the port buffer's net
# across the die at 1.73 ns.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
top_report ${stage}_design

# repair_design inserts no buffer on a net that has extracted parasitics: on pd-top-29's second round it found 10
# nets over the limit and changed none, and sign-off read 421 ps on a placement buffer 92 um from its driver and up
# to 278 ps on slice pins (limit 250 ps) of the same scatter data nets. Each net that still has a pin over its limit
# gets one buffer halfway from its driver to its loads beyond 60 um, which then drives those loads alone. This runs
# before timing repair, which then sees the buffers. Placed after the shift repair below (which stopped there with
# RSZ-0074), with the extraction read again, the same report found none of these nets on pd-top-29's second-round
# database; the cause was not found.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $slew_report] {
    set name [[top_find net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]] getName]
    if {$name ni $slew_nets} {
        lappend slew_nets $name
    }
}
proc eco_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
foreach name $slew_nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} {
        puts "$stage: $name is over the slew limit and has no driving instance pin; left as it is"
        continue
    }
    lassign [eco_pin_centre $driver] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    set ranked {}
    foreach iterm $loads {
        lassign [eco_pin_centre $iterm] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        lappend ranked [list $distance $iterm $x $y]
        if {$distance > 60 * $dbu} {
            lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {[llength $far]} {
        set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
        set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
        set reach "beyond 60 um"
    } elseif {[llength $loads] >= 2} {
        # With every load within 60 um the wire's resistance makes the slew: pd-top-31's net50957 (a BUFx16f,
        # 49 clock gate scan enables within 60 um, 167.8 um of wire) read 329.6 ps at sign-off. The farther half
        # of the loads gets a buffer at its own centre.
        set ranked [lsort -real -decreasing -index 0 $ranked]
        foreach item [lrange $ranked 0 [expr {([llength $ranked] + 1) / 2 - 1}]] {
            lassign $item distance iterm x y
            lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / double([llength $far]) / $dbu}]
        set y [expr {$sum_y / double([llength $far]) / $dbu}]
        set reach "the farther half, all within 60 um"
    } else {
        puts "$stage: $name is over the slew limit with one load within 60 um; left as it is"
        continue
    }
    incr slew_buffers
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets $name] -load_pins $far -location [list $x $y] \
        -buffer_name ${stage}_slew_$slew_buffers -net_name ${stage}_slew_net_$slew_buffers
    puts [format "%s: %s: a buffer at (%.1f, %.1f) um drives its %d loads, %s" $stage $name $x $y [llength $far] \
        $reach]
}
puts "$stage: [llength $slew_nets] nets over the slew limit after design repair, $slew_buffers buffered"

# The worst setup paths start at gat_ready, which no sizing reaches (see the run records), and repair kept trying
# them, so each endpoint has a bounded number of passes.
# Paths into the slices take the margin of the global route stage (top_slice_setup_uncertainty).
set_clock_uncertainty -setup $top_slice_setup_uncertainty [get_pins u_slice_*/clk]
# Vt swaps come first, because they change no wire; the passes after them may size and buffer what is left.
# Repair times each net that it touches on a placement estimate from then on, and on pd-top-26 one pass of swaps
# read setup met where the final extraction found -52.4 ps (the crossbar's lane select into the gather heads). A
# swap leaves the extracted wires exact, so they are read again before every pass.
for {set pass 1} {$pass <= 6} {incr pass} {
    read_spef -corner ss $out/$source.spef
    set wns [sta::worst_slack_scene ss max]
    puts [format "%s: Vt swap pass %d starts at %.1f ps of setup slack at SS" $stage $pass [expr {$wns * 1e12}]]
    if {$wns >= 0} {
        break
    }
    if {[catch {repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100 -max_passes 50} message]} {
        puts "$stage: setup repair by Vt swaps stopped: $message"
    }
}
read_spef -corner ss $out/$source.spef
top_report ${stage}_vt_swap
if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 50 -skip_buffer_removal} message]} {
    puts "$stage: setup repair stopped: $message"
}
unset_clock_uncertainty -setup [get_pins u_slice_*/clk]
foreach corner {ss ff} {
    read_spef -corner $corner $out/$source.spef
}
top_report ${stage}_setup
# The flow's timer read hold at FF within 0.1 ps of the sign-off run on pd-top-25 (-13.7 against -13.8 ps), once
# the routed parasitics are read for each corner. At a 15 ps margin, repair inserted 1,067 hold buffers there for 24
# failing endpoints, and the reroute of 2,909 nets did not converge within a session, so the margin is 3 ps.
# The slices' clock-to-output takes an early derate of 0.90 for this repair alone. Their FF view is written with the
# clock pin at 25 ps of slew, where the top drives it at about 12 ps at FF, and trial D's flat timing read
# u_slice_6's ret_data[51] into u_return 9.4 ps earlier than that view did (-0.7 against +8.7 ps of hold). The
# extra 5% of the view's 200 ps arcs put 4 endpoints of trial D under the margin.
set_timing_derate -early -cell_delay 0.90 [get_cells u_slice_*]
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 15} message]} {
    puts "$stage: functional hold repair stopped: $message"
}
# The scan_en tree is constant in the functional mode, so its slew is repaired under the shift constraints.
top_read_sdc shift
set_propagated_clock [all_clocks]
set_max_transition 300 [current_design]
if {[catch {repair_design} message]} {
    puts "$stage: shift design repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 15} message]} {
    puts "$stage: shift hold repair stopped: $message"
}
set_timing_derate -early -cell_delay 0.95 [get_cells u_slice_*]
top_read_sdc
set_propagated_clock [all_clocks]

top_report ${stage}_repaired

# Only the cells that repair added or gave another footprint are legalized. When legalizing moved the others as well (by up to
# 105 um in trial K4), a moved register's pin under the routed wires had no access point (DRT-1231).
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]
            && [eco_footprint [dict get $masters $name]] eq [eco_footprint [[$inst getMaster] getName]]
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
puts "$stage: $rerouted nets to route again"

# The detailed router chooses the access points of a row of abutting cells together. Where repair added, resized or
# moved a cell, the other cells of its row cluster (at its new place and at its old one) can get other access points,
# and a kept wire that ends on an access point that is no longer chosen stops detailed routing with DRT-1231 (pd-top-26's
# ECO stage, three times, on registers that repair did not touch). The wires of every net of those clusters are taken
# off as well, so that they are routed to the new access points.
proc eco_box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set changed_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [eco_box_list [$inst getBBox]]
    if {![dict exists $masters $name]
            || [eco_footprint [dict get $masters $name]] ne [eco_footprint [[$inst getMaster] getName]]} {
        lappend changed_boxes $box
    } elseif {[eco_box_list [dict get $places $name]] ne $box} {
        lappend changed_boxes $box [eco_box_list [dict get $places $name]]
    }
}
foreach name [dict keys $places] {
    if {[$block findInst $name] eq "NULL"} {
        lappend changed_boxes [eco_box_list [dict get $places $name]]
    }
}
# standard cells by row, west to east
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [eco_box_list [$inst getBBox]]
    dict lappend rows [lindex $box 1] [list [lindex $box 0] [lindex $box 2] $inst]
}
set touched_rows {}
foreach box $changed_boxes {
    dict lappend touched_rows [lindex $box 1] $box
}
set cluster_insts 0
set cluster_nets 0
dict for {y boxes} $touched_rows {
    if {![dict exists $rows $y]} {
        continue
    }
    set cells [lsort -integer -index 0 [dict get $rows $y]]
    # clusters of abutting cells
    set clusters {}
    set cluster {}
    set edge ""
    foreach cell $cells {
        lassign $cell xlo xhi inst
        if {$edge ne "" && $xlo > $edge} {
            lappend clusters $cluster
            set cluster {}
        }
        lappend cluster $cell
        set edge [expr {$edge eq "" ? $xhi : max($edge, $xhi)}]
    }
    if {[llength $cluster]} {
        lappend clusters $cluster
    }
    foreach cluster $clusters {
        set west [lindex $cluster 0 0]
        set east [lindex $cluster end 1]
        set hit 0
        foreach box $boxes {
            if {[lindex $box 0] <= $east && [lindex $box 2] >= $west} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            continue
        }
        foreach cell $cluster {
            incr cluster_insts
            foreach iterm [[lindex $cell 2] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cluster_nets
                }
            }
        }
    }
}
puts "$stage: wires of $cluster_nets more nets of $cluster_insts cells in the changed cells' row clusters taken off"

# The nets of the violations that detailed routing left are routed again too, with the short signal nets (a
# half-perimeter of 20 um at most) of every standard cell within 2 um of each violation. Rerouting a violation's own nets alone left pd-top-29's M3 spacing violation between
# _26312_ and a VDD via stack at (333.18, 127.17) um in place through both rounds.
set drc_nets 0
set drc_markers {}
set drc_report $out/reports/${source}_drc.rpt
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach item [split [string trim $sources] " "] {
                if {[regexp {^net:(.+)$} $item -> name]} {
                    set net [top_find net $name null]
                    if {$net eq "NULL"} {
                        # a net that repair took out goes with its wires
                        if {![dict exists $before $name] && ![dict exists $before [top_db_name $name]]} {
                            error "$stage: $name in $drc_report is not a net of the database before repair"
                        }
                    } elseif {![$net isSpecial] && [$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                        incr drc_nets
                    }
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend drc_markers [list [expr {round(($x0 - 2) * $dbu)}] [expr {round(($y0 - 2) * $dbu)}] \
                [expr {round(($x1 + 2) * $dbu)}] [expr {round(($y1 + 2) * $dbu)}]]
        }
    }
    close $channel
}
# Only short signal nets around a violation are taken off. With every net of those cells (151 nets of 53 cells
# for pd-top-29's violation, by hand on its second-round database, trial F) the route ended with 0 violations, but
# the H-tree and tap nets beside the strap and the crossbar's long select nets were routed anew: hold fell to
# -42.2 ps at FF, the worst clock pin slew rose from 67.3 to 135.4 ps and 154 pins went over 300 ps of slew.
proc eco_net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        return 1e12
    }
    if {![llength $xs]} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set drc_insts 0
if {[llength $drc_markers]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        lassign [eco_box_list [$inst getBBox]] xlo ylo xhi yhi
        foreach marker $drc_markers {
            lassign $marker mxlo mylo mxhi myhi
            if {$xlo <= $mxhi && $xhi >= $mxlo && $ylo <= $myhi && $yhi >= $mylo} {
                incr drc_insts
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"
                            && [$net getSigType] ne "CLOCK" && [eco_net_span $net] <= 20 * $dbu} {
                        odb::dbWire_destroy [$net getWire]
                        incr drc_nets
                    }
                }
                break
            }
        }
    }
}
puts "$stage: wires of $drc_nets more nets of the routed layout's [llength $drc_markers] violations and of $drc_insts cells\
    within 2 um of them taken off"

# The global router takes every other net's route back from its guides and routes the changed ones, with the route
# stage's layer adjustments (flow/pingo_gse/route.tcl). At 0.15 on M2 to M7, pd-top-31's rounds found M7 full over
# the slices, where it is the only layer, and moved 149 signal nets from M6 and M7 to M2 and M3 (one gather output
# to -67.6 ps).
set_routing_layers -signal M2-M8 -clock M5-M8
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M7 0.0
global_route -congestion_iterations 10 -allow_congestion -resistance_aware -verbose \
    -congestion_report_file $out/reports/congestion_$stage.rpt
top_routing_layers
top_guides_to_m7
# Detailed routing runs in sessions of its own (flow/pingo_gse/eco_route.tcl), each from this database, because a
# session whose detailed route stopped on DRT-1231 started its next route from the stopped one's state (pd-top-26).
flow_save pingo_gse ${stage}_repaired
