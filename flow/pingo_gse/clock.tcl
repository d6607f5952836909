source flow/pingo_gse/top.tcl
top_load place {ss ff}
top_read_sdc
set_dont_use $kit_dont_use
top_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slice clock pins leave the net until the register trees are built
set clock_net [[$block findBTerm clk] getNet]
set slice_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend slice_clocks $iterm
    }
}
if {[llength $slice_clocks] != 8} {
    error "clock: [llength $slice_clocks] slice clock pins on clk, 8 expected"
}
foreach iterm $slice_clocks {
    $iterm disconnect
}

# clock gate splitting
# A gate's registers spread over up to 340 um of the spine, which gave each gated branch its own deep tree, up to
# 300 ps, that the tree builder balanced only coarsely and that clocked the gate far ahead of its enable's launch.
# Each gate is therefore cloned once for every cluster of at most 16 of its registers, by halving the registers
# along the longer side of their box, and each copy stands at its cluster and drives it alone.
proc gate_clusters {sinks} {
    if {[llength $sinks] <= 1} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    if {[llength $sinks] <= 12 && $span <= $::gate_cluster_span} {
        return [list $sinks]
    }
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach sink $sinks {
        lappend keyed [list $sink [lindex [[$sink getInst] getLocation] $index]]
    }
    set sorted {}
    foreach item [lsort -integer -index 1 $keyed] {
        lappend sorted [lindex $item 0]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [gate_clusters [lrange $sorted 0 [expr {$half - 1}]]] [gate_clusters [lrange $sorted $half end]]]
}

# A cluster is also split while its registers span more than 20 um. Clusters of 16 registers over 50 um reached 130
# to 170 ps of clock pin slew at TT on routed run pd-top-6 (60 ps allowed), where the leaf wire dominates.
set gate_cluster_span [expr {round(20.0 * $dbu)}]

# Each copy drives its registers itself, without a tree of its own below it, so it is a size up from ICGx3.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set name [$gate getName]
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    $gate swapMaster $gate_master
    set part 0
    foreach cluster [gate_clusters $sinks] {
        if {$part == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master "${name}_part_$part"]
            set net [odb::dbNet_create $block "[$gated_net getName]_part_$part"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $cluster {
                $sink disconnect
                $sink connect $net
            }
            incr copies
        }
        set x 0
        set y 0
        foreach sink $cluster {
            lassign [[$sink getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
        $copy setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
        $copy setPlacementStatus PLACED
        incr part
    }
}
detailed_placement
global_connect
puts "clock: [llength $gates] clock gates split into [expr {[llength $gates] + $copies}]"

# H-tree along the spine
# The clock runs from the pin to the middle of the spine and then splits four times into 16 taps, each in the middle
# of a column 35 um wide, with a buffer at most 100 um from the one before it. Every tap has the same buffers and wire
# lengths behind it, so the taps agree at every corner. The tree builder then makes a tree of its own from each tap
# for the registers and clock gates of its column. The stock tree of run pd-top-3b was wire-dominated (stages of 60
# to 130 ps), so that against the slices' cell-dominated chains it was balanced at SS only: flat timing and global
# route put the top's registers 300 ps after a slice's at FF.
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach iterm $slice_clocks {
    set box [[$iterm getInst] getBBox]
    if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
}
set spine_rows {}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y > $spine_bottom && $y < $spine_top} {
        lappend spine_rows $y
    }
}
set spine_rows [lsort -integer -unique $spine_rows]
set spine_middle [lindex $spine_rows [expr {[llength $spine_rows] / 2}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc clock_place {inst x y} {
    set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
    $inst setLocation [expr {max(0, $x - $x % $::site_width)}] $y
    $inst setPlacementStatus PLACED
}

proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    clock_place $inst $x $y
    return $net
}


proc clock_line {prefix source x0 x1} {
    set steps [expr {max(1, int(ceil(abs($x1 - $x0) / (100.0 * $::dbu))))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
        set source [clock_buffer "${prefix}_$step" BUFx16f_ASAP7_75t_L $source $x $::spine_middle]
    }
    return $source
}

# Returns the taps below a node as {net x} pairs, and notes each node of a level in ::tree_nodes.
proc clock_split {prefix source x half depth} {
    lappend ::tree_nodes($depth) [list $source $x]
    if {$depth == 0} {
        return [list [list $source $x]]
    }
    set taps {}
    foreach side {w e} sign {-1 1} {
        set child_x [expr {$x + $sign * $half}]
        set child [clock_line "${prefix}$side" $source $x $child_x]
        lappend taps {*}[clock_split "${prefix}$side" $child $child_x [expr {$half / 2}] [expr {$depth - 1}]]
    }
    return $taps
}

set die_width [expr {[$die xMax] - [$die xMin]}]
set middle_x [expr {[$die xMin] + $die_width / 2}]
set pin_box [[$block findBTerm clk] getBBox]
set root_net [clock_line clock_h $clock_net [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $middle_x]
set tree_taps [clock_split clock_h_ $root_net $middle_x [expr {$die_width / 4}] 4]
puts "clock: [llength $tree_taps] taps of the H-tree"

# each register and clock gate on clk to the tap of its column
set tap_nets {}
foreach tap $tree_taps {
    lappend tap_nets [lindex $tap 0]
}
set moved 0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [string match clock_h_* [[$iterm getInst] getName]]} {
        continue
    }
    set x [lindex [[$iterm getInst] getLocation] 0]
    set best [lindex $tree_taps 0]
    foreach tap $tree_taps {
        if {abs([lindex $tap 1] - $x) < abs([lindex $best 1] - $x)} {
            set best $tap
        }
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    incr moved
}
puts "clock: $moved clock pins moved to the taps"
detailed_placement

# column trees, the gated nets' trees and the pclk tree
set cts_nets {}
foreach net $tap_nets {
    lappend cts_nets [$net getName]
}
lappend cts_nets [[[$block findBTerm pclk] getNet] getName]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 -distance_between_buffers 70 \
    -clk_nets [join $cts_nets " "]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated and ungated registers of a column
# The tree builder puts a column's clock gates on one tree and its other registers on another, both from the tap,
# and balances them only coarsely: on run pd-top-4's clock tree the gated registers came about 70 ps after the others
# at SS (857 against 786 ps on average), the cause of most of the hold misses between neighbouring registers.
# Columns also differ: on pd-top-7's clock tree a column without clock gates had two levels below its tap and one
# with them four, and the drain's registers came 161 ps before the mean arrival that the port budgets count from.
# Every tree below a tap is therefore moved later by buffers ahead of its root until it is within a buffer's delay
# of the latest tree of all the taps.
set roots {}
set latest 0.0
set tap_index 0
foreach tap $tree_taps {
    set net [lindex $tap 0]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set mean [clock_mean [clock_sinks_below [$iterm getInst]] ss]
            if {$mean ne ""} {
                lappend roots [list $tap_index $net $iterm $mean]
                set latest [expr {max($latest, $mean)}]
            }
        }
    }
    incr tap_index
}
set column_buffers 0
foreach root $roots {
    lassign $root tap_index net iterm mean
    set stages [expr {int(round(($latest - $mean) / 22.0))}]
    if {$stages < 1} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    set source $net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set source [clock_buffer "clock_column_${tap_index}_[incr column_buffers]" BUFx12_ASAP7_75t_L $source $x $y]
    }
    $iterm connect $source
    puts [format "clock: tap %d: a tree %.1f ps ahead of the latest gets %d buffers" $tap_index \
        [expr {$latest - $mean}] $stages]
}
detailed_placement
estimate_parasitics -placement

# slices from the nodes of the second level
# The nodes of depth 2 stand about 70, 210, 351 and 491 um from the west edge, within a few microns of each column's
# slice clock pins.
set taps {}
foreach iterm $slice_clocks {
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set best [lindex $::tree_nodes(2) 0]
    foreach node $::tree_nodes(2) {
        if {abs([lindex $node 1] - $x) < abs([lindex $best 1] - $x)} {
            set best $node
        }
    }
    set net [lindex $best 0]
    foreach driver_iterm [$net getITerms] {
        if {[$driver_iterm isOutputSignal]} {
            dict set taps $iterm [list $net [[$driver_iterm getInst] getName] $x]
        }
    }
}

# a slice's chain of count buffers from its trunk net, the last one at the pin
proc slice_chain {iterm tap count} {
    lassign $tap source driver x
    set block [ord::get_db_block]
    set name [string map {u_ {}} [[$iterm getInst] getName]]
    $iterm disconnect
    for {set stage 0} {[set inst [$block findInst "clock_${name}_$stage"]] ne "NULL"} {incr stage} {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set y [expr {[[[$iterm getInst] getBBox] yMin] >= $::spine_top ? [lindex $::spine_rows end] \
        : [lindex $::spine_rows 0]}]
    for {set stage 0} {$stage < $count} {incr stage} {
        set source [clock_buffer "clock_${name}_$stage" BUFx4_ASAP7_75t_L $source \
            [expr {$x - ($count - 1 - $stage) * 1000}] $y]
    }
    $iterm connect $source
}

# slice insertion delay
set slice_insertion [top_slice_insertion]
puts [format "clock: slice insertion delay %.1f ps at SS" $slice_insertion]

# balance
# A slice's registers lag its pin by the insertion delay, so its pin is due at the mean arrival of the top's
# registers less that delay. Every tap gets one buffer ahead of its column tree, and more if a slice is late on a
# chain of one buffer, so that the global route stage finds a chain to lengthen at each tap and each slice. Each
# chain's length is then set from the measured delay a buffer until every slice is within 15 ps.
set counts {}
foreach iterm $slice_clocks {
    slice_chain $iterm [dict get $taps $iterm] 1
    dict set counts $iterm 1
}
detailed_placement
estimate_parasitics -placement
set early 1e9
foreach iterm $slice_clocks {
    set pin_arrival [flow_arrival "[[$iterm getInst] getName]/clk" ss]
    set early [expr {min($early, [mean_clock_arrival clk ss] - $slice_insertion - $pin_arrival)}]
}
set root_stages [expr {max(1, int(ceil((15 - $early) / 22.0)))}]
puts [format "clock: the latest slice is %.1f ps early on one buffer, %d buffers at each tap" $early $root_stages]
if {$root_stages} {
    set index 0
    foreach tap $tree_taps {
        lassign $tap net x
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set source $net
        for {set stage 0} {$stage < $root_stages} {incr stage} {
            set source [clock_buffer "clock_tap_${index}_$stage" BUFx12_ASAP7_75t_L $source $x $spine_middle]
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $source
        }
        incr index
    }
    detailed_placement
    estimate_parasitics -placement
}

for {set round 0} {$round < 6} {incr round} {
    set register_arrival [mean_clock_arrival clk ss]
    set changed 0
    set worst 0.0
    foreach iterm $slice_clocks {
        lassign [dict get $taps $iterm] trunk driver
        set pin_name "[[$iterm getInst] getName]/clk"
        set count [dict get $counts $iterm]
        set pin_arrival [flow_arrival $pin_name ss]
        set lag [expr {$pin_arrival + $slice_insertion - $register_arrival}]
        set worst [expr {max($worst, abs($lag))}]
        puts [format "clock: %s %+.1f ps from the registers' %.1f ps, %d buffers from %s" $pin_name $lag \
            $register_arrival $count $driver]
        set stage [expr {max(10.0, ($pin_arrival - [flow_arrival $driver/Y ss]) / $count)}]
        set wanted [expr {max(1, $count - round($lag / $stage))}]
        if {abs($lag) > 15 && $wanted != $count} {
            slice_chain $iterm [dict get $taps $iterm] $wanted
            dict set counts $iterm $wanted
            incr changed
        }
    }
    if {!$changed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
if {$worst > 15} {
    puts [format "clock: a slice's registers are %.1f ps from the top's mean" $worst]
}

# timing with the tree
# Port budgets count from the mean register arrival, so the constraints are read again now that it exists.
set ::clock_tree_built 1
top_read_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The balanced tree is held while repair runs. Repair had buffered the long net from the root chain to the register
# tree (three wire buffers, about 200 ps) after the slices were balanced against it, and flat timing of that netlist
# on estimated wires put the slices' registers about 200 ps ahead of the top's.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getName] in {clk pclk}} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
# hold misses before repair, counted by the module or port of their start and end, with the worst of each pair
proc hold_group {pin} {
    set name [get_full_name $pin]
    if {[regexp {^u_slice_\d} $name]} {
        return slice
    }
    regexp {^([A-Za-z_]+)} $name -> name
    return $name
}
set hold_pairs {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set key "[hold_group [get_property $end startpoint]] -> [hold_group [get_property $end endpoint]]"
    set slack [get_property $end slack]
    if {[dict exists $hold_pairs $key]} {
        lassign [dict get $hold_pairs $key] count worst
        dict set hold_pairs $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set hold_pairs $key [list 1 $slack]
    }
}
foreach {key value} $hold_pairs {
    lassign $value count worst
    puts [format "clock: hold before repair: %-40s %6d endpoints, worst %.1f ps" $key $count $worst]
}

# A hold repair that runs out of buffers stops with an error; the stage still reports and saves what it reached.
# The margin covers the routed wires: run pd-top-6 lost 50 to 70 ps of hold from this stage to the routed layout.
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 20} message]} {
    puts "clock: functional hold repair stopped: $message"
}

# The chains' hops are timed only in shift, where the scan enable selects SI, so hold is repaired there as well.
top_read_sdc shift
set_propagated_clock [all_clocks]
# The gate copies put their SE pins on the scan_en tree, which the functional mode holds constant, so its slew is
# repaired here, where only the scan flops' own SE pins are held. Run pd-top-4 had the gates' SE pins at 1.71 ns.
repair_design
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 20} message]} {
    puts "clock: shift hold repair stopped: $message"
}
top_read_sdc
set_propagated_clock [all_clocks]

foreach net $clock_nets {
    $net setDoNotTouch 0
}
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

file mkdir build/pingo_gse/reports
report_clock_skew > build/pingo_gse/reports/clock_skew.txt
top_report cts
flow_save pingo_gse cts
