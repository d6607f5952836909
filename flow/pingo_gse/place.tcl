source flow/pingo_gse/top.tcl
source flow/scan/scan.tcl
top_load floorplan
top_read_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $kit_dont_use
top_routing_layers

# The functional SDC holds scan_en at 0, and buffer_ports and repair pass over a constant net, which would leave
# its 13,000 loads on the port. It is freed until repair_design has built its port buffer and fanout tree.
unset_case_analysis [get_ports scan_en]

# port buffers
# Each north port's buffer stands in the strip right under its pin, staggered over four rows because the pins are
# closer than a buffer is wide. They are held there through global placement, and timing repair leaves every
# buffer in place so that each port keeps its own.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set strip_top [expr {[$die yMax] - round($floorplan_halo * $dbu)}]
set strip_top [expr {$strip_top - $strip_top % $row_height}]
set held {}
set index 0
foreach bterm [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$block getBTerms]] {
    if {[[$bterm getBBox] yMax] < [$die yMax] || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set x [expr {[[$bterm getBBox] xMin] - $width / 2}]
        set x [expr {max(0, $x - $x % $site_width)}]
        set y [expr {$strip_top - (1 + $index % 4) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr index
    }
}
puts "place: [llength $held] port buffers under the north pins"

# The north strip's rows are kept for the port buffers. The global placer had put registers there, 125 um from the
# clock tree in the spine, and a leaf net that reached them had 363 ps of clock slew at SS after pd-top-11's global
# route (u_drain.drn_index[7]). A soft blockage keeps the global placer out and leaves legalizing free.
set strip_bottom [expr {[$die yMax] - round($floorplan_strip_height * $dbu)}]
[odb::dbBlockage_create $block [$die xMin] $strip_bottom [$die xMax] [$die yMax]] setSoft

# tie cells
# Synthesis leaves one tie cell of each kind for the whole top. Its net reached every slice's slice_id pins and the
# reset synchronizers' SETN pins across the die, 2.37 ns of slew in run pd-top-5's sign-off, so each load gets a
# tie cell of its own.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 1 $port
}

# core reset synchronizer and the flop that takes its fall
# The flop drives the 40 distribution flops across the whole die within a period, while rst_n reaches the
# synchronizer under a bound of a whole period, so both stand at the middle of the spine rather than beside the west
# pins.
set spine_rows {}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y < [$die yMax] - round($floorplan_strip_height * $dbu)} {
        lappend spine_rows $y
    }
}
set spine_rows [lsort -integer -unique $spine_rows]
set x [expr {[$die xMax] / 2 - ([$die xMax] / 2) % $site_width}]
set y [lindex $spine_rows [expr {[llength $spine_rows] / 2}]]
foreach name {u_reset_core.first u_reset_core.second core_reset_q} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "place: no $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# port reset synchronizers, in the spine's top row under the pins that they gate
foreach {prefix ports} {u_reset_port_centre {rec_ready gat_valid sca_ready} u_reset_port_east {ld_ready drn_valid}} {
    set x 0
    foreach port $ports {
        set box [[$block findBTerm $port] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    }
    set x [expr {$x / [llength $ports]}]
    set x [expr {$x - $x % $site_width}]
    set y [lindex $spine_rows end-1]
    foreach name [list $prefix.first $prefix.second] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "place: no $name"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}

# copies selected by a centre pin
# gat_ready and sca_valid reach a copy of the same control registers in each lane within their 520 ps. Placed by
# their loads, the copies stood in their lanes, up to 250 um from the pins (sca_valid to lane_ready_q[7] at
# -492.8 ps on pd-top-13's global route). Each output FIFO copy stands about two thirds of the way from the centre
# group to its lane's gather pins, so that gat_ready to the copy and the copy through its lane's select to the pins
# each keep part of the wire (at three quarters, gat_ready to lane 0's copy was the tighter of the two, -24.3 ps on
# pd-top-20's global route), and each sca_ready copy stands near the pin, since it drives its lane's port
# registers a cycle later.
proc place_copies {pattern pin interface fraction} {
    global block spine_rows site_width held
    set box [[$block findBTerm $pin] getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set lane_x {}
    for {set lane 0} {$lane < 8} {incr lane} {
        set total 0
        set count 0
        foreach bterm [$block getBTerms] {
            if {[regexp "^${interface}_data\\\[(\\d+)\\\]\$" [$bterm getName] -> bit] && $bit / 96 == $lane} {
                set total [expr {$total + [[$bterm getBBox] xMin]}]
                incr count
            }
        }
        if {$count == 0} {
            error "place: no ${interface}_data pins of lane $lane"
        }
        lappend lane_x [expr {$total / $count}]
    }
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName] -> copy]} {
            dict lappend groups $copy $inst
        }
    }
    set y [lindex $spine_rows end-2]
    set placed 0
    dict for {copy insts} $groups {
        set target [expr {$copy < 8 ? $centre + $fraction * ([lindex $lane_x $copy] - $centre) : $centre}]
        set x [expr {round($target) - round($target) % $site_width}]
        foreach inst $insts {
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend held $inst
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            incr placed
        }
    }
    if {[dict size $groups] == 0} {
        error "place: no instance matches $pattern"
    }
    puts "place: $placed flops of [dict size $groups] copies placed from $pin"
}

place_copies {^u_output_fifo\.g_control\\\[(\d)\\\]\.} gat_ready gat 0.65
place_copies {^u_scatter\.lane_ready_q\\\[(\d)\\\]$} sca_valid sca 0.1

# instances side by side from low to high, row after row down the spine from the given row, held through global
# placement
proc place_in_rows {insts low high row} {
    global spine_rows held
    set x $low
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $high} {
            set x $low
            incr row -1
        }
        $inst setLocation $x [lindex $spine_rows $row]
        $inst setPlacementStatus FIRM
        lappend held $inst
        set x [expr {$x + $width}]
    }
}

# gather head registers
# A lane's two head registers reach its gather pins through the lane's select within 520 ps, while the drain reads
# them over a whole cycle. Placed by their loads, they stood between their pins and the drain at the east end
# (select_q of lane 0 to gat_data[26] at -348.2 ps on the first placement of the two-register head), so each lane's
# stand in the spine's top rows under its gather and scatter pins, and the label's at the centre group. Packed under
# the gather pins alone, 13 rows deep, their nets crossed the upper slice row in the same few columns as the pins'
# own, which overflowed there (1,016 edges on the global route of the first such run).
proc place_under_pins {pattern interface {extend_interface ""} {margin 0}} {
    global block spine_rows held
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName] -> lane]} {
            dict lappend groups $lane $inst
        }
    }
    if {[dict size $groups] == 0} {
        error "place: no instance matches $pattern"
    }
    set placed 0
    dict for {lane insts} $groups {
        set low ""
        set high ""
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$lane < 8 ? [regexp "^(${interface}|${extend_interface})_(data|index)\\\[(\\d+)\\\]\$" $name -> - kind bit]
                    && $bit / ($kind eq "data" ? 96 : 11) == $lane
                    : [regexp "^${interface}_(tag|color)\\\[" $name]} {
                set x [[$bterm getBBox] xMin]
                set low [expr {$low eq "" ? $x : min($low, $x)}]
                set high [expr {$high eq "" ? $x : max($high, $x)}]
            }
        }
        if {$low eq ""} {
            error "place: no ${interface} pins of lane $lane"
        }
        set low [expr {max(0, $low - round($margin * $::dbu))}]
        set high [expr {$high + round($margin * $::dbu)}]
        set row [expr {[llength $spine_rows] - 4}]
        # A and B of each bit side by side, for the select between them
        set ordered {}
        foreach inst $insts {
            regexp {head_([ab])(\\\[(\d+)\\\])?$} [$inst getName] -> register - bit
            lappend ordered [list [expr {$bit eq "" ? 0 : $bit}] $register $inst]
        }
        set insts {}
        foreach entry [lsort -integer -index 0 [lsort -index 1 $ordered]] {
            lappend insts [lindex $entry 2]
        }
        place_in_rows $insts $low $high $row
        incr placed [llength $insts]
    }
    puts "place: $placed head register bits placed under their gather pins"
}

place_under_pins {^u_output_fifo\.g_head\\\[(\d)\\\]\.head_[ab]} gat sca 4

# registers that an input selects at the centre group
# The record and scatter counters, ready registers and free slot take rec_valid or sca_valid as their final
# select, and the sweep's state takes rec_valid. Placed by their other loads, they stood 100 um and more from the
# pins (rec_valid to u_scheduler.remaining[12] at -52.3 ps on pd-top-20's global route), so they stand in the
# spine's top rows under the pin, below the label's head registers.
proc place_near_pin {patterns pin first_row width_um} {
    global block spine_rows site_width held
    set box [[$block findBTerm $pin] getBBox]
    set width [expr {round($width_um * $::dbu)}]
    set low [expr {([$box xMin] + [$box xMax] - $width) / 2}]
    set low [expr {$low - $low % $site_width}]
    set insts {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                lappend insts $inst
                break
            }
        }
    }
    if {[llength $insts] == 0} {
        error "place: nothing matches $patterns"
    }
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
    place_in_rows $insts $low [expr {$low + $width}] [expr {[llength $spine_rows] - $first_row}]
    puts "place: [llength $insts] flops placed under $pin"
}

place_near_pin {{^u_scheduler\.(remaining|free_slot)} {^u_scheduler\.ready_q$} {^u_sweep\.(state|sweep_started|counting)}} \
    rec_valid 12 24
place_near_pin {{^u_scatter\.remaining} {^u_scatter\.(ready_q|port_valid)$}} sca_valid 16 24

# load broadcast register
# It drives every slice's load pins. Placed by its loads it stood beside the load port's stage register at the east
# end (u_load.bc_data[116] to u_slice_4 at -41.7 ps on pd-top-31's global route), so it stands at the middle of the
# spine, half the die from the farthest slice, a few rows above the core reset's flops.
set broadcast {}
foreach inst [$block getInsts] {
    if {[regexp {^u_load\.bc_(valid|index|data)} [$inst getName]]} {
        lappend broadcast $inst
    }
}
if {[llength $broadcast] != 140} {
    error "place: [llength $broadcast] load broadcast flops, 140 expected"
}
set broadcast [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $broadcast]
set low [expr {[$die xMax] / 2 - round(20 * $dbu)}]
set low [expr {$low - $low % $site_width}]
place_in_rows $broadcast $low [expr {$low + round(40 * $dbu)}] [expr {[llength $spine_rows] / 2 + 8}]
puts "place: [llength $broadcast] load broadcast flops placed at the middle of the spine"

# slice chain retiming flops
# The RTL puts one flop on clk at each end of every slice chain. Each is taken out before the top's chains are
# stitched, so that no top chain runs through it, and put back beside its west scan pin with its chain on both D and
# SI, so that it shifts in either mode.
set retime_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^scan_(in|out)_retimed\\\[(\d+)\\\]$} [$inst getName] -> direction chain]} {
        continue
    }
    set nets {}
    foreach pin {CLK D SE QN} {
        lappend nets [[$inst findITerm $pin] getNet]
    }
    lappend retime_flops [list [$inst getName] [$inst getMaster] "scan_$direction\[$chain\]" {*}$nets]
    odb::dbInst_destroy $inst
}
if {[llength $retime_flops] != 64} {
    error "place: [llength $retime_flops] slice chain retiming flops, 64 expected"
}

# first placement and scan chains
# Chains 32 to 36 take the clk flops by location and chain 37 takes every pclk flop.
global_placement -skip_io -density $place_density
set chains {}
for {set chain 32} {$chain < 37} {incr chain} {
    lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}
lappend chains [list "scan_in\[37\]" "scan_out\[37\]" pclk]
scan_stitch $chains

# chain ends at the west pins
# Each clk chain takes a strip of the spine by x, so chains 33 to 36 ended up to 500 um east of their scan_out pins,
# whose half-period budget holds in the functional mode too (u_drain.drn_index[3] to scan_out[36] at -42.2 ps on
# pd-top-20's global route). Each of them takes as its last flop one that chain 32 holds near the pin.
proc scan_chain_flops {scan_in} {
    set block [ord::get_db_block]
    set flops {}
    set net [[$block findBTerm $scan_in] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $flops
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
}
set donors [lrange [scan_chain_flops "scan_in\[32\]"] 0 end-1]
for {set chain 33} {$chain < 37} {incr chain} {
    set flops [scan_chain_flops "scan_in\[$chain\]"]
    set last [lindex $flops end]
    set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set best ""
    foreach flop $donors {
        if {[scan_first_stage $flop clk]} {
            continue
        }
        set box [$flop getBBox]
        set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set donors [lsearch -all -inline -not -exact $donors $best]

    # out of chain 32: the flop after it takes the one before it
    set before [[$best findITerm SI] getNet]
    set after_net [[$best findITerm QN] getNet]
    foreach iterm [$after_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            $iterm connect $before
        }
    }

    # onto the end of this chain, ahead of the output buffer
    set end_net [[$last findITerm QN] getNet]
    set port_loads {}
    foreach iterm [$end_net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]
                && [[[$iterm getInst] findITerm Y] getNet] eq [[$block findBTerm "scan_out\[$chain\]"] getNet]} {
            lappend port_loads $iterm
        }
    }
    if {[llength $port_loads] != 1} {
        error "place: chain $chain ends on [$last getName] with [llength $port_loads] output buffers"
    }
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect $end_net
    set buffer_input [lindex $port_loads 0]
    $buffer_input disconnect
    $buffer_input connect $after_net
    puts "place: chain $chain ends on [$best getName] from chain 32 instead of [$last getName]"
}

set retime_x [expr {[$die xMin] + round(2.0 * $dbu) / $site_width * $site_width}]
foreach flop $retime_flops {
    lassign $flop name master port_name clock_net data_net enable_net output_net
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm D] connect $data_net
    [$inst findITerm SI] connect $data_net
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm QN] connect $output_net
    set pin [[$block findBTerm $port_name] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set y [lindex [lsort -command [list apply {{target a b} {
        expr {abs($a - $target) - abs($b - $target)}}} $y] $spine_rows] 0]
    $inst setLocation $retime_x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
}
puts "place: [llength $retime_flops] slice chain retiming flops at the west pins"

# placement and repair
global_placement -timing_driven -density $place_density
foreach inst $held {
    $inst setPlacementStatus PLACED
}
# The clock nets are left whole for the clock tree stage, which would otherwise inherit repair's wire buffers.
set clock_nets [get_nets {clk pclk}]
set_dont_touch $clock_nets
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
unset_dont_touch $clock_nets
detailed_placement
global_connect

check_placement
estimate_parasitics -placement

top_report place
flow_save pingo_gse place
write_def build/pingo_gse/place.def
exec $::env(PYTHON_EXE) flow/pingo_gse/picture.py build/pingo_gse/place.def build/pingo_gse/place.png \
    --lef $slice_lef
