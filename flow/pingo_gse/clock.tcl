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
    if {[llength $sinks] <= 16} {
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

set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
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

# register trees of clk and pclk
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 -distance_between_buffers 150 \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slice trunk
# Buffers about 70 um apart run east along the middle of the spine from the clk pin, one of them under each column of
# slices at the x of their clock pins. Each slice's clock pin, at the middle of its pin edge, is driven from its
# column's trunk net by a short chain of buffers on the spine row next to the pin, whose length sets the slice's
# arrival.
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

set columns {}
foreach iterm $slice_clocks {
    set box [$iterm getBBox]
    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
}
set trunk_points {}
set previous_x 0
foreach x [lsort -integer [dict keys $columns]] {
    set steps [expr {max(1, round(($x - $previous_x) / (70.0 * $dbu)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        lappend trunk_points [expr {$previous_x + ($x - $previous_x) * $step / $steps}]
    }
    set previous_x $x
}
set source $clock_net
set taps {}
set index 0
foreach x $trunk_points {
    set source [clock_buffer "clock_trunk_$index" BUFx12_ASAP7_75t_L $source $x $spine_middle]
    if {[dict exists $columns $x]} {
        foreach iterm [dict get $columns $x] {
            dict set taps $iterm [list $source "clock_trunk_$index" $x]
        }
    }
    incr index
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
# A slice's registers are clocked this long after its clock pin: the latest clock tree path of the pin in its SS
# view. The earliest path is the SRAM clocks, which lead the registers on purpose, so it is not used.
set channel [open $slice_libs(ss)]
set text [read $channel]
close $channel
if {![regexp {pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} \
        $text -> slice_insertion]} {
    error "clock: no clock tree path on the clk pin of $slice_libs(ss)"
}
puts [format "clock: slice insertion delay %.1f ps at SS" $slice_insertion]

# balance
# A slice's registers lag its pin by the insertion delay, so its pin is due at the mean arrival of the top's
# registers less that delay. The trunk alone reaches the east slices later than that, so the registers' own tree is
# first moved later by a chain of buffers at its root, enough for the latest slice on a chain of one buffer. Each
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
set root_stages [expr {$early >= 15 ? 0 : int(ceil((15 - $early) / 22.0))}]
puts [format "clock: the latest slice is %.1f ps early on one buffer, %d buffers at the register tree's root" \
    $early $root_stages]
if {$root_stages} {
    set root_loads {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk_0"} {
            lappend root_loads $iterm
        }
    }
    lassign [[[lindex $root_loads 0] getInst] getLocation] root_x root_y
    set source $clock_net
    for {set stage 0} {$stage < $root_stages} {incr stage} {
        set source [clock_buffer "clock_root_$stage" BUFx12_ASAP7_75t_L $source $root_x $root_y]
    }
    foreach iterm $root_loads {
        $iterm disconnect
        $iterm connect $source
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
# A hold repair that runs out of buffers stops with an error; the stage still reports and saves what it reached.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 20} message]} {
    puts "clock: functional hold repair stopped: $message"
}

# The chains' hops are timed only in shift, where the scan enable selects SI, so hold is repaired there as well.
top_read_sdc shift
set_propagated_clock [all_clocks]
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
